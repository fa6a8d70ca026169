VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 760320 299160 ) ;
COMPONENTS 10 ;
    - u_slice_0 cfe_slice + FIXED ( 6480 179280 ) N ;
    - u_slice_1 cfe_slice + FIXED ( 195696 179280 ) N ;
    - u_slice_2 cfe_slice + FIXED ( 388976 179280 ) N ;
    - u_slice_3 cfe_slice + FIXED ( 578192 179280 ) N ;
    - u_slice_4 cfe_slice + FIXED ( 6480 6480 ) FS ;
    - u_slice_5 cfe_slice + FIXED ( 195696 6480 ) FS ;
    - u_slice_6 cfe_slice + FIXED ( 384912 6480 ) FS ;
    - u_slice_7 cfe_slice + FIXED ( 574128 6480 ) FS ;
    - u_band_flop SDFHx1_ASAP7_75t_R + PLACED ( 300024 149580 ) N ;
    - u_bridge_flop SDFHx1_ASAP7_75t_R + PLACED ( 420012 149580 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1000 + SHAPE STRIPE ( 0 150000 ) ( 760320 150000 )
      NEW M9 1000 + SHAPE STRIPE ( 380000 0 ) ( 380000 299160 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1000 + SHAPE STRIPE ( 0 155400 ) ( 760320 155400 )
      NEW M9 1000 + SHAPE STRIPE ( 385400 0 ) ( 385400 299160 ) ;
END SPECIALNETS
NETS 44 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice_0 scan_in[0] ) + USE SIGNAL ;
    - u_slice_0_scan_0 ( u_slice_0 scan_out[0] ) ( u_slice_1 scan_in[0] ) + USE SIGNAL ;
    - u_slice_1_scan_0 ( u_slice_1 scan_out[0] ) ( u_slice_2 scan_in[0] ) + USE SIGNAL ;
    - u_slice_2_scan_0 ( u_slice_2 scan_out[0] ) ( u_slice_3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_slice_3 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_slice_0 scan_in[1] ) + USE SIGNAL ;
    - u_slice_0_scan_1 ( u_slice_0 scan_out[1] ) ( u_slice_1 scan_in[1] ) + USE SIGNAL ;
    - u_slice_1_scan_1 ( u_slice_1 scan_out[1] ) ( u_slice_2 scan_in[1] ) + USE SIGNAL ;
    - u_slice_2_scan_1 ( u_slice_2 scan_out[1] ) ( u_slice_3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_slice_3 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_slice_0 scan_in[2] ) + USE SIGNAL ;
    - u_slice_0_scan_2 ( u_slice_0 scan_out[2] ) ( u_slice_1 scan_in[2] ) + USE SIGNAL ;
    - u_slice_1_scan_2 ( u_slice_1 scan_out[2] ) ( u_slice_2 scan_in[2] ) + USE SIGNAL ;
    - u_slice_2_scan_2 ( u_slice_2 scan_out[2] ) ( u_slice_3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( u_slice_3 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_slice_0 scan_in[3] ) + USE SIGNAL ;
    - u_slice_0_scan_3 ( u_slice_0 scan_out[3] ) ( u_slice_1 scan_in[3] ) + USE SIGNAL ;
    - u_slice_1_scan_3 ( u_slice_1 scan_out[3] ) ( u_slice_2 scan_in[3] ) + USE SIGNAL ;
    - u_slice_2_scan_3 ( u_slice_2 scan_out[3] ) ( u_slice_3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( u_slice_3 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_slice_4 scan_in[0] ) + USE SIGNAL ;
    - u_slice_4_scan_0 ( u_slice_4 scan_out[0] ) ( u_slice_5 scan_in[0] ) + USE SIGNAL ;
    - u_slice_5_scan_0 ( u_slice_5 scan_out[0] ) ( u_slice_6 scan_in[0] ) + USE SIGNAL ;
    - u_slice_6_scan_0 ( u_slice_6 scan_out[0] ) ( u_slice_7 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( u_slice_7 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_slice_4 scan_in[1] ) + USE SIGNAL ;
    - u_slice_4_scan_1 ( u_slice_4 scan_out[1] ) ( u_slice_5 scan_in[1] ) + USE SIGNAL ;
    - u_slice_5_scan_1 ( u_slice_5 scan_out[1] ) ( u_slice_6 scan_in[1] ) + USE SIGNAL ;
    - u_slice_6_scan_1 ( u_slice_6 scan_out[1] ) ( u_slice_7 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( u_slice_7 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_slice_4 scan_in[2] ) + USE SIGNAL ;
    - u_slice_4_scan_2 ( u_slice_4 scan_out[2] ) ( u_slice_5 scan_in[2] ) + USE SIGNAL ;
    - u_slice_5_scan_2 ( u_slice_5 scan_out[2] ) ( u_slice_6 scan_in[2] ) + USE SIGNAL ;
    - u_slice_6_scan_2 ( u_slice_6 scan_out[2] ) ( u_slice_7 scan_in[2] ) + USE SIGNAL ;
    - scan_out[6] ( u_slice_7 scan_out[2] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_slice_4 scan_in[3] ) + USE SIGNAL ;
    - u_slice_4_scan_3 ( u_slice_4 scan_out[3] ) ( u_slice_5 scan_in[3] ) + USE SIGNAL ;
    - u_slice_5_scan_3 ( u_slice_5 scan_out[3] ) ( u_slice_6 scan_in[3] ) + USE SIGNAL ;
    - u_slice_6_scan_3 ( u_slice_6 scan_out[3] ) ( u_slice_7 scan_in[3] ) + USE SIGNAL ;
    - scan_out[7] ( u_slice_7 scan_out[3] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_band_flop SI ) + USE SIGNAL ;
    - scan_out[8] ( u_band_flop QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_bridge_flop SI ) + USE SIGNAL ;
    - scan_out[9] ( u_bridge_flop QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
END NETS
END DESIGN
