VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hte_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 509 ;
    - chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 3080 1080 ) N ;
    - chain0_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 5080 1080 ) N ;
    - chain0_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - chain0_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 3080 2160 ) N ;
    - chain0_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 5080 2160 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - chain2_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 3080 3240 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 5080 3240 ) N ;
    - fill_logic0 AO32x1_ASAP7_75t_R + PLACED ( 600 2700 ) N ;
    - fill_logic1 AO32x1_ASAP7_75t_R + PLACED ( 980 2700 ) N ;
    - fill_logic2 AO32x1_ASAP7_75t_R + PLACED ( 1360 2700 ) N ;
    - fill_logic3 AO32x1_ASAP7_75t_R + PLACED ( 1740 2700 ) N ;
    - fill_logic4 AO32x1_ASAP7_75t_R + PLACED ( 2120 2700 ) N ;
    - fill_logic5 AO32x1_ASAP7_75t_R + PLACED ( 2500 2700 ) N ;
    - fill_logic6 AO32x1_ASAP7_75t_R + PLACED ( 2880 2700 ) N ;
    - fill_logic7 AO32x1_ASAP7_75t_R + PLACED ( 3260 2700 ) N ;
    - fill_logic8 AO32x1_ASAP7_75t_R + PLACED ( 3640 2700 ) N ;
    - fill_logic9 AO32x1_ASAP7_75t_R + PLACED ( 4020 2700 ) N ;
    - fill_logic10 AO32x1_ASAP7_75t_R + PLACED ( 4400 2700 ) N ;
    - fill_logic11 AO32x1_ASAP7_75t_R + PLACED ( 4780 2700 ) N ;
    - fill_logic12 AO32x1_ASAP7_75t_R + PLACED ( 5160 2700 ) N ;
    - fill_logic13 AO32x1_ASAP7_75t_R + PLACED ( 5540 2700 ) N ;
    - fill_logic14 AO32x1_ASAP7_75t_R + PLACED ( 5920 2700 ) N ;
    - fill_logic15 AO32x1_ASAP7_75t_R + PLACED ( 6300 2700 ) N ;
    - fill_logic16 AO32x1_ASAP7_75t_R + PLACED ( 6680 2700 ) N ;
    - fill_logic17 AO32x1_ASAP7_75t_R + PLACED ( 7060 2700 ) N ;
    - fill_logic18 AO32x1_ASAP7_75t_R + PLACED ( 7440 2700 ) N ;
    - fill_logic19 AO32x1_ASAP7_75t_R + PLACED ( 7820 2700 ) N ;
    - fill_logic20 AO32x1_ASAP7_75t_R + PLACED ( 8200 2700 ) N ;
    - fill_logic21 AO32x1_ASAP7_75t_R + PLACED ( 8580 2700 ) N ;
    - fill_logic22 AO32x1_ASAP7_75t_R + PLACED ( 8960 2700 ) N ;
    - fill_logic23 AO32x1_ASAP7_75t_R + PLACED ( 9340 2700 ) N ;
    - fill_logic24 AO32x1_ASAP7_75t_R + PLACED ( 9720 2700 ) N ;
    - fill_logic25 AO32x1_ASAP7_75t_R + PLACED ( 600 2970 ) N ;
    - fill_logic26 AO32x1_ASAP7_75t_R + PLACED ( 980 2970 ) N ;
    - fill_logic27 AO32x1_ASAP7_75t_R + PLACED ( 1360 2970 ) N ;
    - fill_logic28 AO32x1_ASAP7_75t_R + PLACED ( 1740 2970 ) N ;
    - fill_logic29 AO32x1_ASAP7_75t_R + PLACED ( 2120 2970 ) N ;
    - fill_logic30 AO32x1_ASAP7_75t_R + PLACED ( 2500 2970 ) N ;
    - fill_logic31 AO32x1_ASAP7_75t_R + PLACED ( 2880 2970 ) N ;
    - fill_logic32 AO32x1_ASAP7_75t_R + PLACED ( 3260 2970 ) N ;
    - fill_logic33 AO32x1_ASAP7_75t_R + PLACED ( 3640 2970 ) N ;
    - fill_logic34 AO32x1_ASAP7_75t_R + PLACED ( 4020 2970 ) N ;
    - fill_logic35 AO32x1_ASAP7_75t_R + PLACED ( 4400 2970 ) N ;
    - fill_logic36 AO32x1_ASAP7_75t_R + PLACED ( 4780 2970 ) N ;
    - fill_logic37 AO32x1_ASAP7_75t_R + PLACED ( 5160 2970 ) N ;
    - fill_logic38 AO32x1_ASAP7_75t_R + PLACED ( 5540 2970 ) N ;
    - fill_logic39 AO32x1_ASAP7_75t_R + PLACED ( 5920 2970 ) N ;
    - fill_logic40 AO32x1_ASAP7_75t_R + PLACED ( 6300 2970 ) N ;
    - fill_logic41 AO32x1_ASAP7_75t_R + PLACED ( 6680 2970 ) N ;
    - fill_logic42 AO32x1_ASAP7_75t_R + PLACED ( 7060 2970 ) N ;
    - fill_logic43 AO32x1_ASAP7_75t_R + PLACED ( 7440 2970 ) N ;
    - fill_logic44 AO32x1_ASAP7_75t_R + PLACED ( 7820 2970 ) N ;
    - fill_logic45 AO32x1_ASAP7_75t_R + PLACED ( 8200 2970 ) N ;
    - fill_logic46 AO32x1_ASAP7_75t_R + PLACED ( 8580 2970 ) N ;
    - fill_logic47 AO32x1_ASAP7_75t_R + PLACED ( 8960 2970 ) N ;
    - fill_logic48 AO32x1_ASAP7_75t_R + PLACED ( 9340 2970 ) N ;
    - fill_logic49 AO32x1_ASAP7_75t_R + PLACED ( 9720 2970 ) N ;
    - fill_logic50 AO32x1_ASAP7_75t_R + PLACED ( 600 3240 ) N ;
    - fill_logic51 AO32x1_ASAP7_75t_R + PLACED ( 980 3240 ) N ;
    - fill_logic52 AO32x1_ASAP7_75t_R + PLACED ( 1360 3240 ) N ;
    - fill_logic53 AO32x1_ASAP7_75t_R + PLACED ( 1740 3240 ) N ;
    - fill_logic54 AO32x1_ASAP7_75t_R + PLACED ( 2120 3240 ) N ;
    - fill_logic55 AO32x1_ASAP7_75t_R + PLACED ( 2500 3240 ) N ;
    - fill_logic56 AO32x1_ASAP7_75t_R + PLACED ( 2880 3240 ) N ;
    - fill_logic57 AO32x1_ASAP7_75t_R + PLACED ( 3260 3240 ) N ;
    - fill_logic58 AO32x1_ASAP7_75t_R + PLACED ( 3640 3240 ) N ;
    - fill_logic59 AO32x1_ASAP7_75t_R + PLACED ( 4020 3240 ) N ;
    - fill_logic60 AO32x1_ASAP7_75t_R + PLACED ( 4400 3240 ) N ;
    - fill_logic61 AO32x1_ASAP7_75t_R + PLACED ( 4780 3240 ) N ;
    - fill_logic62 AO32x1_ASAP7_75t_R + PLACED ( 5160 3240 ) N ;
    - fill_logic63 AO32x1_ASAP7_75t_R + PLACED ( 5540 3240 ) N ;
    - fill_logic64 AO32x1_ASAP7_75t_R + PLACED ( 5920 3240 ) N ;
    - fill_logic65 AO32x1_ASAP7_75t_R + PLACED ( 6300 3240 ) N ;
    - fill_logic66 AO32x1_ASAP7_75t_R + PLACED ( 6680 3240 ) N ;
    - fill_logic67 AO32x1_ASAP7_75t_R + PLACED ( 7060 3240 ) N ;
    - fill_logic68 AO32x1_ASAP7_75t_R + PLACED ( 7440 3240 ) N ;
    - fill_logic69 AO32x1_ASAP7_75t_R + PLACED ( 7820 3240 ) N ;
    - fill_logic70 AO32x1_ASAP7_75t_R + PLACED ( 8200 3240 ) N ;
    - fill_logic71 AO32x1_ASAP7_75t_R + PLACED ( 8580 3240 ) N ;
    - fill_logic72 AO32x1_ASAP7_75t_R + PLACED ( 8960 3240 ) N ;
    - fill_logic73 AO32x1_ASAP7_75t_R + PLACED ( 9340 3240 ) N ;
    - fill_logic74 AO32x1_ASAP7_75t_R + PLACED ( 9720 3240 ) N ;
    - fill_logic75 AO32x1_ASAP7_75t_R + PLACED ( 600 3510 ) N ;
    - fill_logic76 AO32x1_ASAP7_75t_R + PLACED ( 980 3510 ) N ;
    - fill_logic77 AO32x1_ASAP7_75t_R + PLACED ( 1360 3510 ) N ;
    - fill_logic78 AO32x1_ASAP7_75t_R + PLACED ( 1740 3510 ) N ;
    - fill_logic79 AO32x1_ASAP7_75t_R + PLACED ( 2120 3510 ) N ;
    - fill_logic80 AO32x1_ASAP7_75t_R + PLACED ( 2500 3510 ) N ;
    - fill_logic81 AO32x1_ASAP7_75t_R + PLACED ( 2880 3510 ) N ;
    - fill_logic82 AO32x1_ASAP7_75t_R + PLACED ( 3260 3510 ) N ;
    - fill_logic83 AO32x1_ASAP7_75t_R + PLACED ( 3640 3510 ) N ;
    - fill_logic84 AO32x1_ASAP7_75t_R + PLACED ( 4020 3510 ) N ;
    - fill_logic85 AO32x1_ASAP7_75t_R + PLACED ( 4400 3510 ) N ;
    - fill_logic86 AO32x1_ASAP7_75t_R + PLACED ( 4780 3510 ) N ;
    - fill_logic87 AO32x1_ASAP7_75t_R + PLACED ( 5160 3510 ) N ;
    - fill_logic88 AO32x1_ASAP7_75t_R + PLACED ( 5540 3510 ) N ;
    - fill_logic89 AO32x1_ASAP7_75t_R + PLACED ( 5920 3510 ) N ;
    - fill_logic90 AO32x1_ASAP7_75t_R + PLACED ( 6300 3510 ) N ;
    - fill_logic91 AO32x1_ASAP7_75t_R + PLACED ( 6680 3510 ) N ;
    - fill_logic92 AO32x1_ASAP7_75t_R + PLACED ( 7060 3510 ) N ;
    - fill_logic93 AO32x1_ASAP7_75t_R + PLACED ( 7440 3510 ) N ;
    - fill_logic94 AO32x1_ASAP7_75t_R + PLACED ( 7820 3510 ) N ;
    - fill_logic95 AO32x1_ASAP7_75t_R + PLACED ( 8200 3510 ) N ;
    - fill_logic96 AO32x1_ASAP7_75t_R + PLACED ( 8580 3510 ) N ;
    - fill_logic97 AO32x1_ASAP7_75t_R + PLACED ( 8960 3510 ) N ;
    - fill_logic98 AO32x1_ASAP7_75t_R + PLACED ( 9340 3510 ) N ;
    - fill_logic99 AO32x1_ASAP7_75t_R + PLACED ( 9720 3510 ) N ;
    - fill_logic100 AO32x1_ASAP7_75t_R + PLACED ( 600 3780 ) N ;
    - fill_logic101 AO32x1_ASAP7_75t_R + PLACED ( 980 3780 ) N ;
    - fill_logic102 AO32x1_ASAP7_75t_R + PLACED ( 1360 3780 ) N ;
    - fill_logic103 AO32x1_ASAP7_75t_R + PLACED ( 1740 3780 ) N ;
    - fill_logic104 AO32x1_ASAP7_75t_R + PLACED ( 2120 3780 ) N ;
    - fill_logic105 AO32x1_ASAP7_75t_R + PLACED ( 2500 3780 ) N ;
    - fill_logic106 AO32x1_ASAP7_75t_R + PLACED ( 2880 3780 ) N ;
    - fill_logic107 AO32x1_ASAP7_75t_R + PLACED ( 3260 3780 ) N ;
    - fill_logic108 AO32x1_ASAP7_75t_R + PLACED ( 3640 3780 ) N ;
    - fill_logic109 AO32x1_ASAP7_75t_R + PLACED ( 4020 3780 ) N ;
    - fill_logic110 AO32x1_ASAP7_75t_R + PLACED ( 4400 3780 ) N ;
    - fill_logic111 AO32x1_ASAP7_75t_R + PLACED ( 4780 3780 ) N ;
    - fill_logic112 AO32x1_ASAP7_75t_R + PLACED ( 5160 3780 ) N ;
    - fill_logic113 AO32x1_ASAP7_75t_R + PLACED ( 5540 3780 ) N ;
    - fill_logic114 AO32x1_ASAP7_75t_R + PLACED ( 5920 3780 ) N ;
    - fill_logic115 AO32x1_ASAP7_75t_R + PLACED ( 6300 3780 ) N ;
    - fill_logic116 AO32x1_ASAP7_75t_R + PLACED ( 6680 3780 ) N ;
    - fill_logic117 AO32x1_ASAP7_75t_R + PLACED ( 7060 3780 ) N ;
    - fill_logic118 AO32x1_ASAP7_75t_R + PLACED ( 7440 3780 ) N ;
    - fill_logic119 AO32x1_ASAP7_75t_R + PLACED ( 7820 3780 ) N ;
    - fill_logic120 AO32x1_ASAP7_75t_R + PLACED ( 8200 3780 ) N ;
    - fill_logic121 AO32x1_ASAP7_75t_R + PLACED ( 8580 3780 ) N ;
    - fill_logic122 AO32x1_ASAP7_75t_R + PLACED ( 8960 3780 ) N ;
    - fill_logic123 AO32x1_ASAP7_75t_R + PLACED ( 9340 3780 ) N ;
    - fill_logic124 AO32x1_ASAP7_75t_R + PLACED ( 9720 3780 ) N ;
    - fill_logic125 AO32x1_ASAP7_75t_R + PLACED ( 600 4050 ) N ;
    - fill_logic126 AO32x1_ASAP7_75t_R + PLACED ( 980 4050 ) N ;
    - fill_logic127 AO32x1_ASAP7_75t_R + PLACED ( 1360 4050 ) N ;
    - fill_logic128 AO32x1_ASAP7_75t_R + PLACED ( 1740 4050 ) N ;
    - fill_logic129 AO32x1_ASAP7_75t_R + PLACED ( 2120 4050 ) N ;
    - fill_logic130 AO32x1_ASAP7_75t_R + PLACED ( 2500 4050 ) N ;
    - fill_logic131 AO32x1_ASAP7_75t_R + PLACED ( 2880 4050 ) N ;
    - fill_logic132 AO32x1_ASAP7_75t_R + PLACED ( 3260 4050 ) N ;
    - fill_logic133 AO32x1_ASAP7_75t_R + PLACED ( 3640 4050 ) N ;
    - fill_logic134 AO32x1_ASAP7_75t_R + PLACED ( 4020 4050 ) N ;
    - fill_logic135 AO32x1_ASAP7_75t_R + PLACED ( 4400 4050 ) N ;
    - fill_logic136 AO32x1_ASAP7_75t_R + PLACED ( 4780 4050 ) N ;
    - fill_logic137 AO32x1_ASAP7_75t_R + PLACED ( 5160 4050 ) N ;
    - fill_logic138 AO32x1_ASAP7_75t_R + PLACED ( 5540 4050 ) N ;
    - fill_logic139 AO32x1_ASAP7_75t_R + PLACED ( 5920 4050 ) N ;
    - fill_logic140 AO32x1_ASAP7_75t_R + PLACED ( 6300 4050 ) N ;
    - fill_logic141 AO32x1_ASAP7_75t_R + PLACED ( 6680 4050 ) N ;
    - fill_logic142 AO32x1_ASAP7_75t_R + PLACED ( 7060 4050 ) N ;
    - fill_logic143 AO32x1_ASAP7_75t_R + PLACED ( 7440 4050 ) N ;
    - fill_logic144 AO32x1_ASAP7_75t_R + PLACED ( 7820 4050 ) N ;
    - fill_logic145 AO32x1_ASAP7_75t_R + PLACED ( 8200 4050 ) N ;
    - fill_logic146 AO32x1_ASAP7_75t_R + PLACED ( 8580 4050 ) N ;
    - fill_logic147 AO32x1_ASAP7_75t_R + PLACED ( 8960 4050 ) N ;
    - fill_logic148 AO32x1_ASAP7_75t_R + PLACED ( 9340 4050 ) N ;
    - fill_logic149 AO32x1_ASAP7_75t_R + PLACED ( 9720 4050 ) N ;
    - fill_logic150 AO32x1_ASAP7_75t_R + PLACED ( 600 4320 ) N ;
    - fill_logic151 AO32x1_ASAP7_75t_R + PLACED ( 980 4320 ) N ;
    - fill_logic152 AO32x1_ASAP7_75t_R + PLACED ( 1360 4320 ) N ;
    - fill_logic153 AO32x1_ASAP7_75t_R + PLACED ( 1740 4320 ) N ;
    - fill_logic154 AO32x1_ASAP7_75t_R + PLACED ( 2120 4320 ) N ;
    - fill_logic155 AO32x1_ASAP7_75t_R + PLACED ( 2500 4320 ) N ;
    - fill_logic156 AO32x1_ASAP7_75t_R + PLACED ( 2880 4320 ) N ;
    - fill_logic157 AO32x1_ASAP7_75t_R + PLACED ( 3260 4320 ) N ;
    - fill_logic158 AO32x1_ASAP7_75t_R + PLACED ( 3640 4320 ) N ;
    - fill_logic159 AO32x1_ASAP7_75t_R + PLACED ( 4020 4320 ) N ;
    - fill_logic160 AO32x1_ASAP7_75t_R + PLACED ( 4400 4320 ) N ;
    - fill_logic161 AO32x1_ASAP7_75t_R + PLACED ( 4780 4320 ) N ;
    - fill_logic162 AO32x1_ASAP7_75t_R + PLACED ( 5160 4320 ) N ;
    - fill_logic163 AO32x1_ASAP7_75t_R + PLACED ( 5540 4320 ) N ;
    - fill_logic164 AO32x1_ASAP7_75t_R + PLACED ( 5920 4320 ) N ;
    - fill_logic165 AO32x1_ASAP7_75t_R + PLACED ( 6300 4320 ) N ;
    - fill_logic166 AO32x1_ASAP7_75t_R + PLACED ( 6680 4320 ) N ;
    - fill_logic167 AO32x1_ASAP7_75t_R + PLACED ( 7060 4320 ) N ;
    - fill_logic168 AO32x1_ASAP7_75t_R + PLACED ( 7440 4320 ) N ;
    - fill_logic169 AO32x1_ASAP7_75t_R + PLACED ( 7820 4320 ) N ;
    - fill_logic170 AO32x1_ASAP7_75t_R + PLACED ( 8200 4320 ) N ;
    - fill_logic171 AO32x1_ASAP7_75t_R + PLACED ( 8580 4320 ) N ;
    - fill_logic172 AO32x1_ASAP7_75t_R + PLACED ( 8960 4320 ) N ;
    - fill_logic173 AO32x1_ASAP7_75t_R + PLACED ( 9340 4320 ) N ;
    - fill_logic174 AO32x1_ASAP7_75t_R + PLACED ( 9720 4320 ) N ;
    - fill_logic175 AO32x1_ASAP7_75t_R + PLACED ( 600 4590 ) N ;
    - fill_logic176 AO32x1_ASAP7_75t_R + PLACED ( 980 4590 ) N ;
    - fill_logic177 AO32x1_ASAP7_75t_R + PLACED ( 1360 4590 ) N ;
    - fill_logic178 AO32x1_ASAP7_75t_R + PLACED ( 1740 4590 ) N ;
    - fill_logic179 AO32x1_ASAP7_75t_R + PLACED ( 2120 4590 ) N ;
    - fill_logic180 AO32x1_ASAP7_75t_R + PLACED ( 2500 4590 ) N ;
    - fill_logic181 AO32x1_ASAP7_75t_R + PLACED ( 2880 4590 ) N ;
    - fill_logic182 AO32x1_ASAP7_75t_R + PLACED ( 3260 4590 ) N ;
    - fill_logic183 AO32x1_ASAP7_75t_R + PLACED ( 3640 4590 ) N ;
    - fill_logic184 AO32x1_ASAP7_75t_R + PLACED ( 4020 4590 ) N ;
    - fill_logic185 AO32x1_ASAP7_75t_R + PLACED ( 4400 4590 ) N ;
    - fill_logic186 AO32x1_ASAP7_75t_R + PLACED ( 4780 4590 ) N ;
    - fill_logic187 AO32x1_ASAP7_75t_R + PLACED ( 5160 4590 ) N ;
    - fill_logic188 AO32x1_ASAP7_75t_R + PLACED ( 5540 4590 ) N ;
    - fill_logic189 AO32x1_ASAP7_75t_R + PLACED ( 5920 4590 ) N ;
    - fill_logic190 AO32x1_ASAP7_75t_R + PLACED ( 6300 4590 ) N ;
    - fill_logic191 AO32x1_ASAP7_75t_R + PLACED ( 6680 4590 ) N ;
    - fill_logic192 AO32x1_ASAP7_75t_R + PLACED ( 7060 4590 ) N ;
    - fill_logic193 AO32x1_ASAP7_75t_R + PLACED ( 7440 4590 ) N ;
    - fill_logic194 AO32x1_ASAP7_75t_R + PLACED ( 7820 4590 ) N ;
    - fill_logic195 AO32x1_ASAP7_75t_R + PLACED ( 8200 4590 ) N ;
    - fill_logic196 AO32x1_ASAP7_75t_R + PLACED ( 8580 4590 ) N ;
    - fill_logic197 AO32x1_ASAP7_75t_R + PLACED ( 8960 4590 ) N ;
    - fill_logic198 AO32x1_ASAP7_75t_R + PLACED ( 9340 4590 ) N ;
    - fill_logic199 AO32x1_ASAP7_75t_R + PLACED ( 9720 4590 ) N ;
    - fill_logic200 AO32x1_ASAP7_75t_R + PLACED ( 600 4860 ) N ;
    - fill_logic201 AO32x1_ASAP7_75t_R + PLACED ( 980 4860 ) N ;
    - fill_logic202 AO32x1_ASAP7_75t_R + PLACED ( 1360 4860 ) N ;
    - fill_logic203 AO32x1_ASAP7_75t_R + PLACED ( 1740 4860 ) N ;
    - fill_logic204 AO32x1_ASAP7_75t_R + PLACED ( 2120 4860 ) N ;
    - fill_logic205 AO32x1_ASAP7_75t_R + PLACED ( 2500 4860 ) N ;
    - fill_logic206 AO32x1_ASAP7_75t_R + PLACED ( 2880 4860 ) N ;
    - fill_logic207 AO32x1_ASAP7_75t_R + PLACED ( 3260 4860 ) N ;
    - fill_logic208 AO32x1_ASAP7_75t_R + PLACED ( 3640 4860 ) N ;
    - fill_logic209 AO32x1_ASAP7_75t_R + PLACED ( 4020 4860 ) N ;
    - fill_logic210 AO32x1_ASAP7_75t_R + PLACED ( 4400 4860 ) N ;
    - fill_logic211 AO32x1_ASAP7_75t_R + PLACED ( 4780 4860 ) N ;
    - fill_logic212 AO32x1_ASAP7_75t_R + PLACED ( 5160 4860 ) N ;
    - fill_logic213 AO32x1_ASAP7_75t_R + PLACED ( 5540 4860 ) N ;
    - fill_logic214 AO32x1_ASAP7_75t_R + PLACED ( 5920 4860 ) N ;
    - fill_logic215 AO32x1_ASAP7_75t_R + PLACED ( 6300 4860 ) N ;
    - fill_logic216 AO32x1_ASAP7_75t_R + PLACED ( 6680 4860 ) N ;
    - fill_logic217 AO32x1_ASAP7_75t_R + PLACED ( 7060 4860 ) N ;
    - fill_logic218 AO32x1_ASAP7_75t_R + PLACED ( 7440 4860 ) N ;
    - fill_logic219 AO32x1_ASAP7_75t_R + PLACED ( 7820 4860 ) N ;
    - fill_logic220 AO32x1_ASAP7_75t_R + PLACED ( 8200 4860 ) N ;
    - fill_logic221 AO32x1_ASAP7_75t_R + PLACED ( 8580 4860 ) N ;
    - fill_logic222 AO32x1_ASAP7_75t_R + PLACED ( 8960 4860 ) N ;
    - fill_logic223 AO32x1_ASAP7_75t_R + PLACED ( 9340 4860 ) N ;
    - fill_logic224 AO32x1_ASAP7_75t_R + PLACED ( 9720 4860 ) N ;
    - fill_logic225 AO32x1_ASAP7_75t_R + PLACED ( 600 5130 ) N ;
    - fill_logic226 AO32x1_ASAP7_75t_R + PLACED ( 980 5130 ) N ;
    - fill_logic227 AO32x1_ASAP7_75t_R + PLACED ( 1360 5130 ) N ;
    - fill_logic228 AO32x1_ASAP7_75t_R + PLACED ( 1740 5130 ) N ;
    - fill_logic229 AO32x1_ASAP7_75t_R + PLACED ( 2120 5130 ) N ;
    - fill_logic230 AO32x1_ASAP7_75t_R + PLACED ( 2500 5130 ) N ;
    - fill_logic231 AO32x1_ASAP7_75t_R + PLACED ( 2880 5130 ) N ;
    - fill_logic232 AO32x1_ASAP7_75t_R + PLACED ( 3260 5130 ) N ;
    - fill_logic233 AO32x1_ASAP7_75t_R + PLACED ( 3640 5130 ) N ;
    - fill_logic234 AO32x1_ASAP7_75t_R + PLACED ( 4020 5130 ) N ;
    - fill_logic235 AO32x1_ASAP7_75t_R + PLACED ( 4400 5130 ) N ;
    - fill_logic236 AO32x1_ASAP7_75t_R + PLACED ( 4780 5130 ) N ;
    - fill_logic237 AO32x1_ASAP7_75t_R + PLACED ( 5160 5130 ) N ;
    - fill_logic238 AO32x1_ASAP7_75t_R + PLACED ( 5540 5130 ) N ;
    - fill_logic239 AO32x1_ASAP7_75t_R + PLACED ( 5920 5130 ) N ;
    - fill_logic240 AO32x1_ASAP7_75t_R + PLACED ( 6300 5130 ) N ;
    - fill_logic241 AO32x1_ASAP7_75t_R + PLACED ( 6680 5130 ) N ;
    - fill_logic242 AO32x1_ASAP7_75t_R + PLACED ( 7060 5130 ) N ;
    - fill_logic243 AO32x1_ASAP7_75t_R + PLACED ( 7440 5130 ) N ;
    - fill_logic244 AO32x1_ASAP7_75t_R + PLACED ( 7820 5130 ) N ;
    - fill_logic245 AO32x1_ASAP7_75t_R + PLACED ( 8200 5130 ) N ;
    - fill_logic246 AO32x1_ASAP7_75t_R + PLACED ( 8580 5130 ) N ;
    - fill_logic247 AO32x1_ASAP7_75t_R + PLACED ( 8960 5130 ) N ;
    - fill_logic248 AO32x1_ASAP7_75t_R + PLACED ( 9340 5130 ) N ;
    - fill_logic249 AO32x1_ASAP7_75t_R + PLACED ( 9720 5130 ) N ;
    - fill_logic250 AO32x1_ASAP7_75t_R + PLACED ( 600 5400 ) N ;
    - fill_logic251 AO32x1_ASAP7_75t_R + PLACED ( 980 5400 ) N ;
    - fill_logic252 AO32x1_ASAP7_75t_R + PLACED ( 1360 5400 ) N ;
    - fill_logic253 AO32x1_ASAP7_75t_R + PLACED ( 1740 5400 ) N ;
    - fill_logic254 AO32x1_ASAP7_75t_R + PLACED ( 2120 5400 ) N ;
    - fill_logic255 AO32x1_ASAP7_75t_R + PLACED ( 2500 5400 ) N ;
    - fill_logic256 AO32x1_ASAP7_75t_R + PLACED ( 2880 5400 ) N ;
    - fill_logic257 AO32x1_ASAP7_75t_R + PLACED ( 3260 5400 ) N ;
    - fill_logic258 AO32x1_ASAP7_75t_R + PLACED ( 3640 5400 ) N ;
    - fill_logic259 AO32x1_ASAP7_75t_R + PLACED ( 4020 5400 ) N ;
    - fill_logic260 AO32x1_ASAP7_75t_R + PLACED ( 4400 5400 ) N ;
    - fill_logic261 AO32x1_ASAP7_75t_R + PLACED ( 4780 5400 ) N ;
    - fill_logic262 AO32x1_ASAP7_75t_R + PLACED ( 5160 5400 ) N ;
    - fill_logic263 AO32x1_ASAP7_75t_R + PLACED ( 5540 5400 ) N ;
    - fill_logic264 AO32x1_ASAP7_75t_R + PLACED ( 5920 5400 ) N ;
    - fill_logic265 AO32x1_ASAP7_75t_R + PLACED ( 6300 5400 ) N ;
    - fill_logic266 AO32x1_ASAP7_75t_R + PLACED ( 6680 5400 ) N ;
    - fill_logic267 AO32x1_ASAP7_75t_R + PLACED ( 7060 5400 ) N ;
    - fill_logic268 AO32x1_ASAP7_75t_R + PLACED ( 7440 5400 ) N ;
    - fill_logic269 AO32x1_ASAP7_75t_R + PLACED ( 7820 5400 ) N ;
    - fill_logic270 AO32x1_ASAP7_75t_R + PLACED ( 8200 5400 ) N ;
    - fill_logic271 AO32x1_ASAP7_75t_R + PLACED ( 8580 5400 ) N ;
    - fill_logic272 AO32x1_ASAP7_75t_R + PLACED ( 8960 5400 ) N ;
    - fill_logic273 AO32x1_ASAP7_75t_R + PLACED ( 9340 5400 ) N ;
    - fill_logic274 AO32x1_ASAP7_75t_R + PLACED ( 9720 5400 ) N ;
    - fill_logic275 AO32x1_ASAP7_75t_R + PLACED ( 600 5670 ) N ;
    - fill_logic276 AO32x1_ASAP7_75t_R + PLACED ( 980 5670 ) N ;
    - fill_logic277 AO32x1_ASAP7_75t_R + PLACED ( 1360 5670 ) N ;
    - fill_logic278 AO32x1_ASAP7_75t_R + PLACED ( 1740 5670 ) N ;
    - fill_logic279 AO32x1_ASAP7_75t_R + PLACED ( 2120 5670 ) N ;
    - fill_logic280 AO32x1_ASAP7_75t_R + PLACED ( 2500 5670 ) N ;
    - fill_logic281 AO32x1_ASAP7_75t_R + PLACED ( 2880 5670 ) N ;
    - fill_logic282 AO32x1_ASAP7_75t_R + PLACED ( 3260 5670 ) N ;
    - fill_logic283 AO32x1_ASAP7_75t_R + PLACED ( 3640 5670 ) N ;
    - fill_logic284 AO32x1_ASAP7_75t_R + PLACED ( 4020 5670 ) N ;
    - fill_logic285 AO32x1_ASAP7_75t_R + PLACED ( 4400 5670 ) N ;
    - fill_logic286 AO32x1_ASAP7_75t_R + PLACED ( 4780 5670 ) N ;
    - fill_logic287 AO32x1_ASAP7_75t_R + PLACED ( 5160 5670 ) N ;
    - fill_logic288 AO32x1_ASAP7_75t_R + PLACED ( 5540 5670 ) N ;
    - fill_logic289 AO32x1_ASAP7_75t_R + PLACED ( 5920 5670 ) N ;
    - fill_logic290 AO32x1_ASAP7_75t_R + PLACED ( 6300 5670 ) N ;
    - fill_logic291 AO32x1_ASAP7_75t_R + PLACED ( 6680 5670 ) N ;
    - fill_logic292 AO32x1_ASAP7_75t_R + PLACED ( 7060 5670 ) N ;
    - fill_logic293 AO32x1_ASAP7_75t_R + PLACED ( 7440 5670 ) N ;
    - fill_logic294 AO32x1_ASAP7_75t_R + PLACED ( 7820 5670 ) N ;
    - fill_logic295 AO32x1_ASAP7_75t_R + PLACED ( 8200 5670 ) N ;
    - fill_logic296 AO32x1_ASAP7_75t_R + PLACED ( 8580 5670 ) N ;
    - fill_logic297 AO32x1_ASAP7_75t_R + PLACED ( 8960 5670 ) N ;
    - fill_logic298 AO32x1_ASAP7_75t_R + PLACED ( 9340 5670 ) N ;
    - fill_logic299 AO32x1_ASAP7_75t_R + PLACED ( 9720 5670 ) N ;
    - fill_logic300 AO32x1_ASAP7_75t_R + PLACED ( 600 5940 ) N ;
    - fill_logic301 AO32x1_ASAP7_75t_R + PLACED ( 980 5940 ) N ;
    - fill_logic302 AO32x1_ASAP7_75t_R + PLACED ( 1360 5940 ) N ;
    - fill_logic303 AO32x1_ASAP7_75t_R + PLACED ( 1740 5940 ) N ;
    - fill_logic304 AO32x1_ASAP7_75t_R + PLACED ( 2120 5940 ) N ;
    - fill_logic305 AO32x1_ASAP7_75t_R + PLACED ( 2500 5940 ) N ;
    - fill_logic306 AO32x1_ASAP7_75t_R + PLACED ( 2880 5940 ) N ;
    - fill_logic307 AO32x1_ASAP7_75t_R + PLACED ( 3260 5940 ) N ;
    - fill_logic308 AO32x1_ASAP7_75t_R + PLACED ( 3640 5940 ) N ;
    - fill_logic309 AO32x1_ASAP7_75t_R + PLACED ( 4020 5940 ) N ;
    - fill_logic310 AO32x1_ASAP7_75t_R + PLACED ( 4400 5940 ) N ;
    - fill_logic311 AO32x1_ASAP7_75t_R + PLACED ( 4780 5940 ) N ;
    - fill_logic312 AO32x1_ASAP7_75t_R + PLACED ( 5160 5940 ) N ;
    - fill_logic313 AO32x1_ASAP7_75t_R + PLACED ( 5540 5940 ) N ;
    - fill_logic314 AO32x1_ASAP7_75t_R + PLACED ( 5920 5940 ) N ;
    - fill_logic315 AO32x1_ASAP7_75t_R + PLACED ( 6300 5940 ) N ;
    - fill_logic316 AO32x1_ASAP7_75t_R + PLACED ( 6680 5940 ) N ;
    - fill_logic317 AO32x1_ASAP7_75t_R + PLACED ( 7060 5940 ) N ;
    - fill_logic318 AO32x1_ASAP7_75t_R + PLACED ( 7440 5940 ) N ;
    - fill_logic319 AO32x1_ASAP7_75t_R + PLACED ( 7820 5940 ) N ;
    - fill_logic320 AO32x1_ASAP7_75t_R + PLACED ( 8200 5940 ) N ;
    - fill_logic321 AO32x1_ASAP7_75t_R + PLACED ( 8580 5940 ) N ;
    - fill_logic322 AO32x1_ASAP7_75t_R + PLACED ( 8960 5940 ) N ;
    - fill_logic323 AO32x1_ASAP7_75t_R + PLACED ( 9340 5940 ) N ;
    - fill_logic324 AO32x1_ASAP7_75t_R + PLACED ( 9720 5940 ) N ;
    - fill_logic325 AO32x1_ASAP7_75t_R + PLACED ( 600 6210 ) N ;
    - fill_logic326 AO32x1_ASAP7_75t_R + PLACED ( 980 6210 ) N ;
    - fill_logic327 AO32x1_ASAP7_75t_R + PLACED ( 1360 6210 ) N ;
    - fill_logic328 AO32x1_ASAP7_75t_R + PLACED ( 1740 6210 ) N ;
    - fill_logic329 AO32x1_ASAP7_75t_R + PLACED ( 2120 6210 ) N ;
    - fill_logic330 AO32x1_ASAP7_75t_R + PLACED ( 2500 6210 ) N ;
    - fill_logic331 AO32x1_ASAP7_75t_R + PLACED ( 2880 6210 ) N ;
    - fill_logic332 AO32x1_ASAP7_75t_R + PLACED ( 3260 6210 ) N ;
    - fill_logic333 AO32x1_ASAP7_75t_R + PLACED ( 3640 6210 ) N ;
    - fill_logic334 AO32x1_ASAP7_75t_R + PLACED ( 4020 6210 ) N ;
    - fill_logic335 AO32x1_ASAP7_75t_R + PLACED ( 4400 6210 ) N ;
    - fill_logic336 AO32x1_ASAP7_75t_R + PLACED ( 4780 6210 ) N ;
    - fill_logic337 AO32x1_ASAP7_75t_R + PLACED ( 5160 6210 ) N ;
    - fill_logic338 AO32x1_ASAP7_75t_R + PLACED ( 5540 6210 ) N ;
    - fill_logic339 AO32x1_ASAP7_75t_R + PLACED ( 5920 6210 ) N ;
    - fill_logic340 AO32x1_ASAP7_75t_R + PLACED ( 6300 6210 ) N ;
    - fill_logic341 AO32x1_ASAP7_75t_R + PLACED ( 6680 6210 ) N ;
    - fill_logic342 AO32x1_ASAP7_75t_R + PLACED ( 7060 6210 ) N ;
    - fill_logic343 AO32x1_ASAP7_75t_R + PLACED ( 7440 6210 ) N ;
    - fill_logic344 AO32x1_ASAP7_75t_R + PLACED ( 7820 6210 ) N ;
    - fill_logic345 AO32x1_ASAP7_75t_R + PLACED ( 8200 6210 ) N ;
    - fill_logic346 AO32x1_ASAP7_75t_R + PLACED ( 8580 6210 ) N ;
    - fill_logic347 AO32x1_ASAP7_75t_R + PLACED ( 8960 6210 ) N ;
    - fill_logic348 AO32x1_ASAP7_75t_R + PLACED ( 9340 6210 ) N ;
    - fill_logic349 AO32x1_ASAP7_75t_R + PLACED ( 9720 6210 ) N ;
    - fill_logic350 AO32x1_ASAP7_75t_R + PLACED ( 600 6480 ) N ;
    - fill_logic351 AO32x1_ASAP7_75t_R + PLACED ( 980 6480 ) N ;
    - fill_logic352 AO32x1_ASAP7_75t_R + PLACED ( 1360 6480 ) N ;
    - fill_logic353 AO32x1_ASAP7_75t_R + PLACED ( 1740 6480 ) N ;
    - fill_logic354 AO32x1_ASAP7_75t_R + PLACED ( 2120 6480 ) N ;
    - fill_logic355 AO32x1_ASAP7_75t_R + PLACED ( 2500 6480 ) N ;
    - fill_logic356 AO32x1_ASAP7_75t_R + PLACED ( 2880 6480 ) N ;
    - fill_logic357 AO32x1_ASAP7_75t_R + PLACED ( 3260 6480 ) N ;
    - fill_logic358 AO32x1_ASAP7_75t_R + PLACED ( 3640 6480 ) N ;
    - fill_logic359 AO32x1_ASAP7_75t_R + PLACED ( 4020 6480 ) N ;
    - fill_logic360 AO32x1_ASAP7_75t_R + PLACED ( 4400 6480 ) N ;
    - fill_logic361 AO32x1_ASAP7_75t_R + PLACED ( 4780 6480 ) N ;
    - fill_logic362 AO32x1_ASAP7_75t_R + PLACED ( 5160 6480 ) N ;
    - fill_logic363 AO32x1_ASAP7_75t_R + PLACED ( 5540 6480 ) N ;
    - fill_logic364 AO32x1_ASAP7_75t_R + PLACED ( 5920 6480 ) N ;
    - fill_logic365 AO32x1_ASAP7_75t_R + PLACED ( 6300 6480 ) N ;
    - fill_logic366 AO32x1_ASAP7_75t_R + PLACED ( 6680 6480 ) N ;
    - fill_logic367 AO32x1_ASAP7_75t_R + PLACED ( 7060 6480 ) N ;
    - fill_logic368 AO32x1_ASAP7_75t_R + PLACED ( 7440 6480 ) N ;
    - fill_logic369 AO32x1_ASAP7_75t_R + PLACED ( 7820 6480 ) N ;
    - fill_logic370 AO32x1_ASAP7_75t_R + PLACED ( 8200 6480 ) N ;
    - fill_logic371 AO32x1_ASAP7_75t_R + PLACED ( 8580 6480 ) N ;
    - fill_logic372 AO32x1_ASAP7_75t_R + PLACED ( 8960 6480 ) N ;
    - fill_logic373 AO32x1_ASAP7_75t_R + PLACED ( 9340 6480 ) N ;
    - fill_logic374 AO32x1_ASAP7_75t_R + PLACED ( 9720 6480 ) N ;
    - fill_logic375 AO32x1_ASAP7_75t_R + PLACED ( 600 6750 ) N ;
    - fill_logic376 AO32x1_ASAP7_75t_R + PLACED ( 980 6750 ) N ;
    - fill_logic377 AO32x1_ASAP7_75t_R + PLACED ( 1360 6750 ) N ;
    - fill_logic378 AO32x1_ASAP7_75t_R + PLACED ( 1740 6750 ) N ;
    - fill_logic379 AO32x1_ASAP7_75t_R + PLACED ( 2120 6750 ) N ;
    - fill_logic380 AO32x1_ASAP7_75t_R + PLACED ( 2500 6750 ) N ;
    - fill_logic381 AO32x1_ASAP7_75t_R + PLACED ( 2880 6750 ) N ;
    - fill_logic382 AO32x1_ASAP7_75t_R + PLACED ( 3260 6750 ) N ;
    - fill_logic383 AO32x1_ASAP7_75t_R + PLACED ( 3640 6750 ) N ;
    - fill_logic384 AO32x1_ASAP7_75t_R + PLACED ( 4020 6750 ) N ;
    - fill_logic385 AO32x1_ASAP7_75t_R + PLACED ( 4400 6750 ) N ;
    - fill_logic386 AO32x1_ASAP7_75t_R + PLACED ( 4780 6750 ) N ;
    - fill_logic387 AO32x1_ASAP7_75t_R + PLACED ( 5160 6750 ) N ;
    - fill_logic388 AO32x1_ASAP7_75t_R + PLACED ( 5540 6750 ) N ;
    - fill_logic389 AO32x1_ASAP7_75t_R + PLACED ( 5920 6750 ) N ;
    - fill_logic390 AO32x1_ASAP7_75t_R + PLACED ( 6300 6750 ) N ;
    - fill_logic391 AO32x1_ASAP7_75t_R + PLACED ( 6680 6750 ) N ;
    - fill_logic392 AO32x1_ASAP7_75t_R + PLACED ( 7060 6750 ) N ;
    - fill_logic393 AO32x1_ASAP7_75t_R + PLACED ( 7440 6750 ) N ;
    - fill_logic394 AO32x1_ASAP7_75t_R + PLACED ( 7820 6750 ) N ;
    - fill_logic395 AO32x1_ASAP7_75t_R + PLACED ( 8200 6750 ) N ;
    - fill_logic396 AO32x1_ASAP7_75t_R + PLACED ( 8580 6750 ) N ;
    - fill_logic397 AO32x1_ASAP7_75t_R + PLACED ( 8960 6750 ) N ;
    - fill_logic398 AO32x1_ASAP7_75t_R + PLACED ( 9340 6750 ) N ;
    - fill_logic399 AO32x1_ASAP7_75t_R + PLACED ( 9720 6750 ) N ;
    - fill_logic400 AO32x1_ASAP7_75t_R + PLACED ( 600 7020 ) N ;
    - fill_logic401 AO32x1_ASAP7_75t_R + PLACED ( 980 7020 ) N ;
    - fill_logic402 AO32x1_ASAP7_75t_R + PLACED ( 1360 7020 ) N ;
    - fill_logic403 AO32x1_ASAP7_75t_R + PLACED ( 1740 7020 ) N ;
    - fill_logic404 AO32x1_ASAP7_75t_R + PLACED ( 2120 7020 ) N ;
    - fill_logic405 AO32x1_ASAP7_75t_R + PLACED ( 2500 7020 ) N ;
    - fill_logic406 AO32x1_ASAP7_75t_R + PLACED ( 2880 7020 ) N ;
    - fill_logic407 AO32x1_ASAP7_75t_R + PLACED ( 3260 7020 ) N ;
    - fill_logic408 AO32x1_ASAP7_75t_R + PLACED ( 3640 7020 ) N ;
    - fill_logic409 AO32x1_ASAP7_75t_R + PLACED ( 4020 7020 ) N ;
    - fill_logic410 AO32x1_ASAP7_75t_R + PLACED ( 4400 7020 ) N ;
    - fill_logic411 AO32x1_ASAP7_75t_R + PLACED ( 4780 7020 ) N ;
    - fill_logic412 AO32x1_ASAP7_75t_R + PLACED ( 5160 7020 ) N ;
    - fill_logic413 AO32x1_ASAP7_75t_R + PLACED ( 5540 7020 ) N ;
    - fill_logic414 AO32x1_ASAP7_75t_R + PLACED ( 5920 7020 ) N ;
    - fill_logic415 AO32x1_ASAP7_75t_R + PLACED ( 6300 7020 ) N ;
    - fill_logic416 AO32x1_ASAP7_75t_R + PLACED ( 6680 7020 ) N ;
    - fill_logic417 AO32x1_ASAP7_75t_R + PLACED ( 7060 7020 ) N ;
    - fill_logic418 AO32x1_ASAP7_75t_R + PLACED ( 7440 7020 ) N ;
    - fill_logic419 AO32x1_ASAP7_75t_R + PLACED ( 7820 7020 ) N ;
    - fill_logic420 AO32x1_ASAP7_75t_R + PLACED ( 8200 7020 ) N ;
    - fill_logic421 AO32x1_ASAP7_75t_R + PLACED ( 8580 7020 ) N ;
    - fill_logic422 AO32x1_ASAP7_75t_R + PLACED ( 8960 7020 ) N ;
    - fill_logic423 AO32x1_ASAP7_75t_R + PLACED ( 9340 7020 ) N ;
    - fill_logic424 AO32x1_ASAP7_75t_R + PLACED ( 9720 7020 ) N ;
    - fill_logic425 AO32x1_ASAP7_75t_R + PLACED ( 600 7290 ) N ;
    - fill_logic426 AO32x1_ASAP7_75t_R + PLACED ( 980 7290 ) N ;
    - fill_logic427 AO32x1_ASAP7_75t_R + PLACED ( 1360 7290 ) N ;
    - fill_logic428 AO32x1_ASAP7_75t_R + PLACED ( 1740 7290 ) N ;
    - fill_logic429 AO32x1_ASAP7_75t_R + PLACED ( 2120 7290 ) N ;
    - fill_logic430 AO32x1_ASAP7_75t_R + PLACED ( 2500 7290 ) N ;
    - fill_logic431 AO32x1_ASAP7_75t_R + PLACED ( 2880 7290 ) N ;
    - fill_logic432 AO32x1_ASAP7_75t_R + PLACED ( 3260 7290 ) N ;
    - fill_logic433 AO32x1_ASAP7_75t_R + PLACED ( 3640 7290 ) N ;
    - fill_logic434 AO32x1_ASAP7_75t_R + PLACED ( 4020 7290 ) N ;
    - fill_logic435 AO32x1_ASAP7_75t_R + PLACED ( 4400 7290 ) N ;
    - fill_logic436 AO32x1_ASAP7_75t_R + PLACED ( 4780 7290 ) N ;
    - fill_logic437 AO32x1_ASAP7_75t_R + PLACED ( 5160 7290 ) N ;
    - fill_logic438 AO32x1_ASAP7_75t_R + PLACED ( 5540 7290 ) N ;
    - fill_logic439 AO32x1_ASAP7_75t_R + PLACED ( 5920 7290 ) N ;
    - fill_logic440 AO32x1_ASAP7_75t_R + PLACED ( 6300 7290 ) N ;
    - fill_logic441 AO32x1_ASAP7_75t_R + PLACED ( 6680 7290 ) N ;
    - fill_logic442 AO32x1_ASAP7_75t_R + PLACED ( 7060 7290 ) N ;
    - fill_logic443 AO32x1_ASAP7_75t_R + PLACED ( 7440 7290 ) N ;
    - fill_logic444 AO32x1_ASAP7_75t_R + PLACED ( 7820 7290 ) N ;
    - fill_logic445 AO32x1_ASAP7_75t_R + PLACED ( 8200 7290 ) N ;
    - fill_logic446 AO32x1_ASAP7_75t_R + PLACED ( 8580 7290 ) N ;
    - fill_logic447 AO32x1_ASAP7_75t_R + PLACED ( 8960 7290 ) N ;
    - fill_logic448 AO32x1_ASAP7_75t_R + PLACED ( 9340 7290 ) N ;
    - fill_logic449 AO32x1_ASAP7_75t_R + PLACED ( 9720 7290 ) N ;
    - fill_logic450 AO32x1_ASAP7_75t_R + PLACED ( 600 7560 ) N ;
    - fill_logic451 AO32x1_ASAP7_75t_R + PLACED ( 980 7560 ) N ;
    - fill_logic452 AO32x1_ASAP7_75t_R + PLACED ( 1360 7560 ) N ;
    - fill_logic453 AO32x1_ASAP7_75t_R + PLACED ( 1740 7560 ) N ;
    - fill_logic454 AO32x1_ASAP7_75t_R + PLACED ( 2120 7560 ) N ;
    - fill_logic455 AO32x1_ASAP7_75t_R + PLACED ( 2500 7560 ) N ;
    - fill_logic456 AO32x1_ASAP7_75t_R + PLACED ( 2880 7560 ) N ;
    - fill_logic457 AO32x1_ASAP7_75t_R + PLACED ( 3260 7560 ) N ;
    - fill_logic458 AO32x1_ASAP7_75t_R + PLACED ( 3640 7560 ) N ;
    - fill_logic459 AO32x1_ASAP7_75t_R + PLACED ( 4020 7560 ) N ;
    - fill_logic460 AO32x1_ASAP7_75t_R + PLACED ( 4400 7560 ) N ;
    - fill_logic461 AO32x1_ASAP7_75t_R + PLACED ( 4780 7560 ) N ;
    - fill_logic462 AO32x1_ASAP7_75t_R + PLACED ( 5160 7560 ) N ;
    - fill_logic463 AO32x1_ASAP7_75t_R + PLACED ( 5540 7560 ) N ;
    - fill_logic464 AO32x1_ASAP7_75t_R + PLACED ( 5920 7560 ) N ;
    - fill_logic465 AO32x1_ASAP7_75t_R + PLACED ( 6300 7560 ) N ;
    - fill_logic466 AO32x1_ASAP7_75t_R + PLACED ( 6680 7560 ) N ;
    - fill_logic467 AO32x1_ASAP7_75t_R + PLACED ( 7060 7560 ) N ;
    - fill_logic468 AO32x1_ASAP7_75t_R + PLACED ( 7440 7560 ) N ;
    - fill_logic469 AO32x1_ASAP7_75t_R + PLACED ( 7820 7560 ) N ;
    - fill_logic470 AO32x1_ASAP7_75t_R + PLACED ( 8200 7560 ) N ;
    - fill_logic471 AO32x1_ASAP7_75t_R + PLACED ( 8580 7560 ) N ;
    - fill_logic472 AO32x1_ASAP7_75t_R + PLACED ( 8960 7560 ) N ;
    - fill_logic473 AO32x1_ASAP7_75t_R + PLACED ( 9340 7560 ) N ;
    - fill_logic474 AO32x1_ASAP7_75t_R + PLACED ( 9720 7560 ) N ;
    - fill_logic475 AO32x1_ASAP7_75t_R + PLACED ( 600 7830 ) N ;
    - fill_logic476 AO32x1_ASAP7_75t_R + PLACED ( 980 7830 ) N ;
    - fill_logic477 AO32x1_ASAP7_75t_R + PLACED ( 1360 7830 ) N ;
    - fill_logic478 AO32x1_ASAP7_75t_R + PLACED ( 1740 7830 ) N ;
    - fill_logic479 AO32x1_ASAP7_75t_R + PLACED ( 2120 7830 ) N ;
    - fill_logic480 AO32x1_ASAP7_75t_R + PLACED ( 2500 7830 ) N ;
    - fill_logic481 AO32x1_ASAP7_75t_R + PLACED ( 2880 7830 ) N ;
    - fill_logic482 AO32x1_ASAP7_75t_R + PLACED ( 3260 7830 ) N ;
    - fill_logic483 AO32x1_ASAP7_75t_R + PLACED ( 3640 7830 ) N ;
    - fill_logic484 AO32x1_ASAP7_75t_R + PLACED ( 4020 7830 ) N ;
    - fill_logic485 AO32x1_ASAP7_75t_R + PLACED ( 4400 7830 ) N ;
    - fill_logic486 AO32x1_ASAP7_75t_R + PLACED ( 4780 7830 ) N ;
    - fill_logic487 AO32x1_ASAP7_75t_R + PLACED ( 5160 7830 ) N ;
    - fill_logic488 AO32x1_ASAP7_75t_R + PLACED ( 5540 7830 ) N ;
    - fill_logic489 AO32x1_ASAP7_75t_R + PLACED ( 5920 7830 ) N ;
    - fill_logic490 AO32x1_ASAP7_75t_R + PLACED ( 6300 7830 ) N ;
    - fill_logic491 AO32x1_ASAP7_75t_R + PLACED ( 6680 7830 ) N ;
    - fill_logic492 AO32x1_ASAP7_75t_R + PLACED ( 7060 7830 ) N ;
    - fill_logic493 AO32x1_ASAP7_75t_R + PLACED ( 7440 7830 ) N ;
    - fill_logic494 AO32x1_ASAP7_75t_R + PLACED ( 7820 7830 ) N ;
    - fill_logic495 AO32x1_ASAP7_75t_R + PLACED ( 8200 7830 ) N ;
    - fill_logic496 AO32x1_ASAP7_75t_R + PLACED ( 8580 7830 ) N ;
    - fill_logic497 AO32x1_ASAP7_75t_R + PLACED ( 8960 7830 ) N ;
    - fill_logic498 AO32x1_ASAP7_75t_R + PLACED ( 9340 7830 ) N ;
    - fill_logic499 AO32x1_ASAP7_75t_R + PLACED ( 9720 7830 ) N ;
END COMPONENTS
PINS 10 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 37 )
        + PLACED ( 0 2000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 37 )
        + PLACED ( 0 6000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 37 )
        + PLACED ( 0 3000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 37 )
        + PLACED ( 0 7000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 37 )
        + PLACED ( 0 4000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 37 )
        + PLACED ( 0 8000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 37 )
        + PLACED ( 0 5000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 37 )
        + PLACED ( 0 9000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 37 )
        + PLACED ( 0 1500 ) N ;
    - qry_valid + NET qry_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 37 )
        + PLACED ( 5000 0 ) N ;
END PINS
NETS 15 ;
    - chain0_net0 ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - chain0_net1 ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - chain0_net2 ( chain0_flop1 QN ) ( chain0_flop2 SI ) + USE SIGNAL ;
    - chain0_net3 ( chain0_flop2 QN ) ( chain0_flop3 SI ) + USE SIGNAL ;
    - chain0_net4 ( chain0_flop3 QN ) ( chain0_flop4 SI ) + USE SIGNAL ;
    - chain0_net5 ( chain0_flop4 QN ) ( chain0_flop5 SI ) + USE SIGNAL ;
    - chain0_net6 ( chain0_flop5 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - chain1_in ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - chain1_out ( chain1_flop0 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - chain2_in ( PIN scan_in[2] ) ( chain2_flop0 SI ) + USE SIGNAL ;
    - chain2_out ( chain2_flop0 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - chain3_in ( PIN scan_in[3] ) ( chain3_flop0 SI ) + USE SIGNAL ;
    - chain3_out ( chain3_flop0 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain0_flop2 SE ) ( chain0_flop3 SE ) ( chain0_flop4 SE ) ( chain0_flop5 SE ) ( chain1_flop0 SE ) ( chain2_flop0 SE ) ( chain3_flop0 SE ) + USE SIGNAL ;
    - qry_valid ( PIN qry_valid ) + USE SIGNAL ;
END NETS
END DESIGN
