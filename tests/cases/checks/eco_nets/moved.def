VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 20000 20000 ) ( 20000 0 ) ;
ROW ROW_1 asap7sc7p5t 540 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1350 FS DO 300 BY 1 STEP 54 0 ;
TRACKS X 9 DO 555 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 555 STEP 36 LAYER M2 ;
GCELLGRID X 0 DO 36 STEP 570 ;
VIAS 1 ;
    - via8_9_400_400_2_2 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 2 2  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - u_drive INVx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_load BUFx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_core.sum\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1350 ) FS ;
    - spare_000_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 2700 1350 ) FS ;
    - spare_000_tie TIELOx1_ASAP7_75t_L + FIXED ( 3240 1350 ) FS ;
    - clkbuf_0_clk BUFx4f_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9012 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 16740 1350 )
      NEW M8 400 + SHAPE STRIPE ( 5000 500 ) ( 5000 19500 )
      NEW M9 400 + SHAPE STRIPE ( 500 5000 ) ( 19500 5000 )
      NEW M8 0 + SHAPE STRIPE ( 5000 5000 ) via8_9_400_400_2_2 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 16740 1080 )
      NEW M9 400 + SHAPE STRIPE ( 500 15000 ) ( 19500 15000 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M5 ( 9012 42 ) ( * 1212 )
      NEW M4 ( 8757 1212 ) ( 9012 * )
      NEW M3 ( 8757 1188 ) ( * 1212 )
      NEW M4 ( 9012 1212 ) VIA45
      NEW M3 ( 8757 1212 ) VIA34
      NEW M2 ( 8757 1188 ) VIA23
      NEW M1 ( 8757 1188 ) VIA12 ;
    - n_drive ( u_drive Y ) ( u_load A ) ( spare_000_nand2_0 A ) + USE SIGNAL
      + ROUTED M2 ( 1197 1215 ) ( 4437 * )
      NEW M3 ( 2853 1215 ) ( * 1431 )
      NEW M2 ( 2817 1431 ) ( 2853 * )
      NEW M2 ( 2853 1431 ) VIA23
      NEW M2 ( 2853 1215 ) VIA23
      NEW M1 ( 1197 1215 ) VIA12
      NEW M1 ( 2817 1431 ) VIA12
      NEW M1 ( 4437 1215 ) VIA12 ;
    - spare_000_tie_lo ( spare_000_tie L ) ( spare_000_nand2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 3069 1485 ) ( 3357 * )
      NEW M1 ( 3069 1485 ) VIA12
      NEW M1 ( 3357 1485 ) VIA12 ;
    - u_core.sum\[3\] ( u_core.sum\[3\]$_DFF_P_ QN ) ( u_load Y ) + USE SIGNAL
      + ROUTED M2 ( 4653 1269 ) RECT ( 5 -9 23 9 )
      NEW M3 ( 4653 1269 ) ( * 1467 9 )
      NEW M2 ( 4653 1467 ) ( 6597 * )
      NEW M2 ( 4653 1467 ) VIA23
      NEW M2 ( 4653 1269 ) VIA23
      NEW M1 ( 4653 1269 ) VIA12
      NEW M1 ( 6597 1467 ) VIA12 ;
    - eco_spare_out ( spare_000_nand2_0 Y ) ( u_core.sum\[3\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M4 ( 3105 1536 ) ( 6651 * )
      NEW M3 ( 3105 1485 ) ( * 1536 )
      NEW M3 ( 6651 1536 ) ( * 1593 )
      NEW M3 ( 3105 1536 ) VIA34
      NEW M3 ( 6651 1536 ) VIA34
      NEW M2 ( 3105 1485 ) VIA23
      NEW M2 ( 6651 1593 ) VIA23
      NEW M1 ( 3105 1485 ) VIA12
      NEW M1 ( 6651 1593 ) VIA12 ;
END NETS
END DESIGN
