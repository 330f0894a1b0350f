VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN placed_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - g1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - g2 INVx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - g3 XOR2xp5_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - g4 NOR2xp33_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - g5 BUFx2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - state_reg DFFHQNx1_ASAP7_75t_L
      + PLACED ( 4320 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
END COMPONENTS
END DESIGN
