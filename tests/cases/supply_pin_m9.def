# ==================================================================
# supply_pin_m9.def    Top outline with its supply pins on M9
# ==================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 851472 281340 ) ;
PINS 3 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
      + FIXED ( 0 100000 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -140000 ) ( 800 140000 )
      + FIXED ( 400000 140670 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -140000 ) ( 272 140000 )
      + FIXED ( 410000 140670 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 140000 ) ( 851472 140000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 410000 670 ) ( 410000 280670 ) ;
END SPECIALNETS
NETS 1 ;
    - scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
