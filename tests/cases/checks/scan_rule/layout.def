VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - a0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - a1 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - a2 SDFHx1_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - a3 SDFHx1_ASAP7_75t_L + PLACED ( 4000 1000 ) N ;
    - b0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 5000 ) N ;
    - b1 SDFHx1_ASAP7_75t_L + PLACED ( 2000 5000 ) N ;
    - b2 SDFHx1_ASAP7_75t_L + PLACED ( 3000 5000 ) N ;
    - b3 SDFHx1_ASAP7_75t_L + PLACED ( 4000 5000 ) N ;
    - spare_000_dff SDFHx1_ASAP7_75t_L + FIXED ( 9000 9000 ) N ;
END COMPONENTS
NETS 3 ;
    - leaf_a ( a0 CLK ) ( a1 CLK ) ( b1 CLK ) ( b2 CLK ) ;
    - leaf_b ( a2 CLK ) ( a3 CLK ) ( b0 CLK ) ( b3 CLK ) ;
    - spare_000_tie_lo ( spare_000_dff CLK ) ;
END NETS
END DESIGN
