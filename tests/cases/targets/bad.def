VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfi_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 1000000 ) ;
ROW ROW_0 CoreSite 20160 20160 N DO 6166 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 977760 FS DO 6166 BY 1 STEP 480 0 ;
TRACKS Y 210 DO 2380 STEP 420 LAYER Metal5 ;
COMPONENTS 16 ;
- u_pmat2.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 862380 ) N ;
- u_pmat3.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2197120 862380 ) FS ;
- u_pmat0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 643600 ) N ;
- u_pmat1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2197120 643600 ) N ;
- u_hist0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 238940 ) FS ;
- u_wgt0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2197120 238940 ) FS ;
- u_hist1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 20160 ) FS ;
- u_ahb_bridge.held_word_reg sg13g2_sdfrbp_1 + PLACED ( 1400000 500000 ) N ;
- u_ahb_bridge.u_request_sync.stage1_reg sg13g2_sdfrbp_1 + PLACED ( 1420000 500000 ) N ;
- u_core.flag_reg sg13g2_sdfrbp_1 + PLACED ( 1440000 500000 ) N ;
- u_core.count_reg sg13g2_sdfrbp_1 + PLACED ( 1460000 500000 ) N ;
- u_core.state_reg sg13g2_dfrbp_1 + PLACED ( 1480000 500000 ) N ;
- u_core.spare_reg sg13g2_sdfrbp_1 + PLACED ( 1500000 500000 ) N ;
- clk_buf sg13g2_buf_8 + PLACED ( 1400000 520000 ) N ;
- hclk_buf sg13g2_buf_8 + PLACED ( 1420000 520000 ) N ;
- scan_buf sg13g2_buf_2 + PLACED ( 1440000 520000 ) N ;
END COMPONENTS
PINS 12 ;
- beam_valid + NET beam_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 600000 0 ) N ;
- beamlet_in[0] + NET beamlet_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( 0 -100 ) ( 300 100 ) + FIXED ( 0 100000 ) N ;
- clean_valid + NET clean_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -300 -100 ) ( 0 100 ) + FIXED ( 3000000 500000 ) N ;
- epoch + NET epoch + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -300 ) ( 100 0 ) + FIXED ( 1500000 1000000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -100 0 ) ( 100 300 ) + FIXED ( 1500000 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1502000 0 ) N ;
- hclk + NET hclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1504000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1506000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1508000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1510000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1512000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal1 ( 0 0 ) ( 1000 1000 ) + FIXED ( 100000 100000 ) N ;
END PINS
BLOCKAGES 1 ;
- LAYER Metal5 RECT ( 20160 1050 ) ( 1000000 1450 ) ;
END BLOCKAGES
NETS 11 ;
- clk ( PIN clk ) ( clk_buf A ) ;
- clk_tree ( clk_buf X ) ( u_core.flag_reg CLK ) ( u_core.count_reg CLK ) ( u_core.state_reg CLK ) ( u_core.spare_reg CLK ) ;
- hclk ( PIN hclk ) ( hclk_buf A ) ;
- hclk_tree ( hclk_buf X ) ( u_ahb_bridge.held_word_reg CLK ) ( u_ahb_bridge.u_request_sync.stage1_reg CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_ahb_bridge.held_word_reg SCD ) ;
- chain0_1 ( u_ahb_bridge.held_word_reg Q ) ( u_core.flag_reg SCD ) ( u_core.state_reg D ) ;
- chain0_2 ( u_core.flag_reg Q ) ( scan_buf A ) ;
- chain0_3 ( scan_buf X ) ( u_core.count_reg SCD ) ;
- chain0_4 ( u_core.count_reg Q ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_ahb_bridge.u_request_sync.stage1_reg SCD ) ;
- scan_out[1] ( u_ahb_bridge.u_request_sync.stage1_reg Q ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
