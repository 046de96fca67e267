VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 15 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 2700 ) N ;
    - cell_1 BUFx2_ASAP7_75t_SL + PLACED ( 2160 2700 ) N ;
    - cell_2 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 2700 ) N ;
    - cell_3 INVx1_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - cell_4 BUFx2_ASAP7_75t_R + PLACED ( 5400 2700 ) N ;
    - cell_5 NAND2x1_ASAP7_75t_R + PLACED ( 6480 2700 ) N ;
    - cell_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2700 ) N ;
    - cell_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 2700 ) N ;
    - cell_8 INVx1_ASAP7_75t_L + PLACED ( 9720 2700 ) N ;
    - cell_9 BUFx2_ASAP7_75t_L + PLACED ( 10800 2700 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_SL + PLACED ( 0 2700 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_SL + PLACED ( 0 5400 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_SL + PLACED ( 1080 5400 ) N ;
    - decap_1 DECAPx2_ASAP7_75t_SL + PLACED ( 2160 5400 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 3240 5400 ) N ;
END COMPONENTS
END DESIGN
