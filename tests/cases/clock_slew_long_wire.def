# ==================================================================
# clock_slew_long_wire.def    Clock buffer 108 um from its register
# ==================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_slew_long_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 20000 ) ;
COMPONENTS 2 ;
    - u_clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 2160 9720 ) N ;
    - u_register DFFHQNx1_ASAP7_75t_L + PLACED ( 110160 9720 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 140 )
      + FIXED ( 1008 0 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_clock_buffer A ) + USE CLOCK ;
    - clk_leaf ( u_clock_buffer Y ) ( u_register CLK ) + USE CLOCK ;
END NETS
END DESIGN
