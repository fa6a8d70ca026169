VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 3 ;
    - g_bank\[0\].u_memory.u_macro fakeram7_256x32 + FIXED ( 2000 10000 ) N ;
    - u_lanes.word_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11000 12000 ) N ;
    - _10_ BUFx2_ASAP7_75t_R + PLACED ( 30000 2000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 20004 240 ) N ;
    - cin_data[0] + NET cin_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 30012 240 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 10020 59760 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + FIXED ( 25020 240 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 2000 + SHAPE STRIPE ( 0 5000 ) ( 40000 5000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_lanes.word_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( _10_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
