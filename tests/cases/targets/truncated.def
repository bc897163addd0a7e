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
PINS 1