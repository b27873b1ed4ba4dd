# ==================================================================
# keepout_cell.def    Top outline with one cell in the keep-out
# ==================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 732000 244000 ) ;
COMPONENTS 2 ;
    - u_sensor_probe BUFx2_ASAP7_75t_L + PLACED ( 256000 121960 ) N ;
    - u_spine_buffer BUFx2_ASAP7_75t_L + PLACED ( 400000 121960 ) N ;
END COMPONENTS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 241200 107000 ) ( 271200 137000 ) ;
    - LAYER M2 RECT ( 241200 107000 ) ( 271200 137000 ) ;
    - LAYER M3 RECT ( 241200 107000 ) ( 271200 137000 ) ;
    - LAYER M4 RECT ( 241200 107000 ) ( 271200 137000 ) ;
    - PLACEMENT RECT ( 241200 107000 ) ( 271200 137000 ) ;
END BLOCKAGES
PINS 1 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
      + FIXED ( 0 100000 ) E ;
END PINS
NETS 1 ;
    - scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
