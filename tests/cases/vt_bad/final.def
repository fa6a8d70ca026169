VERSION 5.8 ;
DESIGN cfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 15 ;
    - u_slice_0 cfe_slice + FIXED ( 0 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 16200 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1000 16200 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1200 16200 ) N ;
    - FILLER_0_3 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1500 16200 ) N ;
    - u_sorter.key_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 16200 ) N ;
    - u_sorter.key_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 16200 ) N ;
    - _1201_ NAND2xp5_ASAP7_75t_R + PLACED ( 4000 16200 ) N ;
    - _1202_ AO21x1_ASAP7_75t_L + PLACED ( 5000 16200 ) N ;
    - _1203_ XOR2xp5_ASAP7_75t_L + PLACED ( 6000 16200 ) N ;
    - _1204_ INVx2_ASAP7_75t_L + PLACED ( 7000 16200 ) N ;
    - rebuffer17 BUFx4f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 8000 16200 ) N ;
    - rebuffer18 BUFx4f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 9000 16200 ) N ;
    - sizing_1205 OAI21xp5_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 10000 16200 ) N ;
    - sizing_1206 NOR2xp33_ASAP7_75t_SL + SOURCE TIMING
      + PLACED ( 11000 16200 ) N ;
END COMPONENTS
END DESIGN
