VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - g1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - g2 INVx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - g3 XOR2xp5_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - spare_000_inv_0 INVx2_ASAP7_75t_L + FIXED ( 3240 1080 ) N ;
    - spare_000_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 3780 1080 ) N ;
    - spare_000_dff SDFHx1_ASAP7_75t_L + FIXED ( 4320 1080 ) N ;
    - spare_000_tie TIELOx1_ASAP7_75t_L + FIXED ( 5940 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
