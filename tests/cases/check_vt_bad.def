VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_vt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - u_sram fakeram7_256x32 + PLACED ( 10000 10000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 1500 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1800 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2100 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2400 1080 ) N ;
    - u_and AND2x2_ASAP7_75t_L + PLACED ( 1500 1350 ) FS ;
    - u_fast_0 INVx2_ASAP7_75t_SL + PLACED ( 1800 1350 ) FS ;
    - u_fast_1 NOR2xp33_ASAP7_75t_SL + PLACED ( 2100 1350 ) FS ;
    - u_fast_2 BUFx4_ASAP7_75t_SL + PLACED ( 2400 1350 ) FS ;
END COMPONENTS
END DESIGN
