# Spare-cell report case: the good case after a metal-only change, in which spare_000_nand2_0
# takes n_a and n_b onto eco_n and spare_000_inv_0 turns it into eco_n_inv for reg_b D
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 36000 ) ;
COMPONENTS 45 ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 19980 5400 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 25920 6480 ) N ;
    - gbuf BUFx2_ASAP7_75t_L + PLACED ( 28080 8100 ) N ;
    - reg_a DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 14040 ) N ;
    - reg_b DFFHQNx1_ASAP7_75t_L + PLACED ( 32400 14040 ) N ;
    - reg_r DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 4320 ) N ;
    - inv_a INVx1_ASAP7_75t_L + PLACED ( 21600 14040 ) N ;
    - inv_r INVx1_ASAP7_75t_L + PLACED ( 6480 4320 ) N ;
    - tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 24840 5400 ) N ;
    - tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 25110 5400 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 9720 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 38880 9720 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 540 34020 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 8100 9720 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_L + PLACED ( 15120 9990 ) FS ;
    - spare_000_inv_0 INVx2_ASAP7_75t_L + PLACED ( 9990 9720 ) N ;
    - spare_000_inv_1 INVx2_ASAP7_75t_L + PLACED ( 10206 9720 ) N ;
    - spare_000_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 10422 9720 ) N ;
    - spare_000_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 10692 9720 ) N ;
    - spare_000_delay HB2xp67_ASAP7_75t_L + PLACED ( 10962 9720 ) N ;
    - spare_000_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 11232 9720 ) N ;
    - spare_000_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 11556 9720 ) N ;
    - spare_000_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 11880 9720 ) N ;
    - spare_000_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 12204 9720 ) N ;
    - spare_000_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 9990 9990 ) FS ;
    - spare_000_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 10530 9990 ) FS ;
    - spare_000_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 11070 9990 ) FS ;
    - spare_000_xor2_1 XOR2x1_ASAP7_75t_L + PLACED ( 11718 9990 ) FS ;
    - spare_000_dff SDFHx1_ASAP7_75t_L + PLACED ( 12366 9990 ) FS ;
    - spare_000_tie TIELOx1_ASAP7_75t_L + PLACED ( 13716 9990 ) FS ;
    - spare_001_inv_0 INVx2_ASAP7_75t_L + PLACED ( 29970 9720 ) N ;
    - spare_001_inv_1 INVx2_ASAP7_75t_L + PLACED ( 30186 9720 ) N ;
    - spare_001_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 30402 9720 ) N ;
    - spare_001_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 30672 9720 ) N ;
    - spare_001_delay HB2xp67_ASAP7_75t_L + PLACED ( 30942 9720 ) N ;
    - spare_001_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 31212 9720 ) N ;
    - spare_001_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 31536 9720 ) N ;
    - spare_001_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 31860 9720 ) N ;
    - spare_001_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 32184 9720 ) N ;
    - spare_001_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 29970 9990 ) FS ;
    - spare_001_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 30510 9990 ) FS ;
    - spare_001_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 31050 9990 ) FS ;
    - spare_001_xor2_1 XOR2x1_ASAP7_75t_L + PLACED ( 31698 9990 ) FS ;
    - spare_001_dff SDFHx1_ASAP7_75t_L + PLACED ( 32346 9990 ) FS ;
    - spare_001_tie TIELOx1_ASAP7_75t_L + PLACED ( 33696 9990 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19980 42 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4968 42 ) N ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_leaf_0 ( clkbuf_0 Y ) ( reg_a CLK ) ( u_gate CLK ) + USE CLOCK ;
    - gclk ( u_gate GCLK ) ( gbuf A ) + USE CLOCK ;
    - gclk_leaf_0 ( gbuf Y ) ( reg_b CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( reg_r CLK ) + USE CLOCK ;
    - n_a ( reg_a QN ) ( inv_a A ) ( spare_000_nand2_0 A ) + USE SIGNAL ;
    - n_ab ( inv_a Y ) + USE SIGNAL ;
    - n_b ( reg_b QN ) ( reg_a D ) ( spare_000_nand2_0 B ) + USE SIGNAL ;
    - n_r ( reg_r QN ) ( inv_r A ) + USE SIGNAL ;
    - n_rr ( inv_r Y ) ( reg_r D ) + USE SIGNAL ;
    - gate_en ( tie_hi H ) ( u_gate ENA ) + USE SIGNAL ;
    - gate_se ( tie_lo L ) ( u_gate SE ) + USE SIGNAL ;
    - eco_n ( spare_000_nand2_0 Y ) ( spare_000_inv_0 A ) + USE SIGNAL ;
    - eco_n_inv ( spare_000_inv_0 Y ) ( reg_b D ) + USE SIGNAL ;
    - spare_000_tie_lo ( spare_000_tie L ) ( spare_000_inv_1 A ) ( spare_000_buf_0 A )
      ( spare_000_buf_1 A ) ( spare_000_delay A )
      ( spare_000_nand2_1 A ) ( spare_000_nand2_1 B ) ( spare_000_nor2_0 A ) ( spare_000_nor2_0 B )
      ( spare_000_nor2_1 A ) ( spare_000_nor2_1 B ) ( spare_000_aoi22 A1 ) ( spare_000_aoi22 A2 )
      ( spare_000_aoi22 B1 ) ( spare_000_aoi22 B2 ) ( spare_000_oai22 A1 ) ( spare_000_oai22 A2 )
      ( spare_000_oai22 B1 ) ( spare_000_oai22 B2 ) ( spare_000_xor2_0 A ) ( spare_000_xor2_0 B )
      ( spare_000_xor2_1 A ) ( spare_000_xor2_1 B ) ( spare_000_dff CLK ) ( spare_000_dff D )
      ( spare_000_dff SE ) ( spare_000_dff SI ) + USE SIGNAL ;
    - spare_001_tie_lo ( spare_001_tie L ) ( spare_001_inv_0 A ) ( spare_001_inv_1 A ) ( spare_001_buf_0 A )
      ( spare_001_buf_1 A ) ( spare_001_delay A ) ( spare_001_nand2_0 A ) ( spare_001_nand2_0 B )
      ( spare_001_nand2_1 A ) ( spare_001_nand2_1 B ) ( spare_001_nor2_0 A ) ( spare_001_nor2_0 B )
      ( spare_001_nor2_1 A ) ( spare_001_nor2_1 B ) ( spare_001_aoi22 A1 ) ( spare_001_aoi22 A2 )
      ( spare_001_aoi22 B1 ) ( spare_001_aoi22 B2 ) ( spare_001_oai22 A1 ) ( spare_001_oai22 A2 )
      ( spare_001_oai22 B1 ) ( spare_001_oai22 B2 ) ( spare_001_xor2_0 A ) ( spare_001_xor2_0 B )
      ( spare_001_xor2_1 A ) ( spare_001_xor2_1 B ) ( spare_001_dff CLK ) ( spare_001_dff D )
      ( spare_001_dff SE ) ( spare_001_dff SI ) + USE SIGNAL ;
END NETS
END DESIGN
