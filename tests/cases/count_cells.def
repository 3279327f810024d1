VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - port_buffer_1 BUFx4f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 756 540 ) N ;
    - _1_ BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1296 540 ) N ;
    - r_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1512 540 ) N ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2700 540 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - a ( PIN a ) ( port_buffer_1 A ) + USE SIGNAL ;
    - n0 ( port_buffer_1 Y ) ( _1_ A ) + USE SIGNAL ;
    - n1 ( _1_ Y ) ( hold1 A ) + USE SIGNAL ;
    - n2 ( hold1 Y ) ( r_q$_DFF_P_ D ) + USE SIGNAL ;
    - y ( r_q$_DFF_P_ QN ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
