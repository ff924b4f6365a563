VERSION 5.8 ;
# Deliberately wrong: 4 of the 9 placed logic cells are SLVT (44.4%), over the 35% limit.
# The SLVT tap, filler and decap, the unplaced SLVT buffer and the SRAM must not be counted.
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1296 1080 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1350 1080 ) N ;
    - u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - u_xor XOR2x2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_flop SDFHx1_ASAP7_75t_SL
      + PLACED ( 1080 1350 ) FS ;
    - u_and AND2x2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_nor NOR2x1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - u_ao AO21x1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - u_maj MAJx2_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - u_spare BUFx2_ASAP7_75t_SL ;
    - u_sram fakeram7_256x32 + FIXED ( 10000 5000 ) N ;
END COMPONENTS
END DESIGN
