VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN census_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - clkbuf_0_clk sg13g2_buf_4 + PLACED ( 4800 3780 ) N ;
    - u_core.state_reg sg13g2_sdfrbpq_1 + PLACED ( 14400 3780 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 33600 3780 ) N ;
    - tie_L_HI_0 sg13g2_tiehi + PLACED ( 43200 3780 ) N ;
    - eco_patch_1 sg13g2_buf_1 + PLACED ( 52800 3780 ) N ;
    - stray_latch sg13g2_dllrq_1 + PLACED ( 4800 7560 ) FS ;
    - rebuffer7 sg13g2_buf_2 + PLACED ( 24000 7560 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 62400 3780 ) N ;
    - spare_g0_nand2 sg13g2_nor2_1 + PLACED ( 72000 3780 ) N ;
    - spare_g0_nand3 sg13g2_nand3_1 + PLACED ( 81600 3780 ) N ;
    - spare_g1_inv sg13g2_inv_1 + PLACED ( 91200 3780 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 2400 300 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 7200 300 ) N ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 12000 300 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ;
    - clk_leaf ( clkbuf_0_clk X ) ( u_core.state_reg CLK ) ( stray_latch GATE_N ) ;
    - data ( PIN data ) ( rebuffer7 A ) ;
    - data_buffered ( rebuffer7 X ) ( _101_ A ) ;
    - high ( tie_L_HI_0 L_HI ) ( _101_ B ) ( u_core.state_reg RESET_B ) ( stray_latch RESET_B ) ;
    - patched ( _101_ Y ) ( eco_patch_1 A ) ;
    - state_next ( eco_patch_1 X ) ( u_core.state_reg D ) ( stray_latch D ) ;
    - result ( PIN result ) ( u_core.state_reg Q ) ;
END NETS
END DESIGN
