VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfi_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2143260 1428840 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4423 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1413720 FS DO 4423 BY 1 STEP 480 0 ;
TRACKS Y 0 DO 3402 STEP 420 LAYER Metal5 ;
COMPONENTS 6 ;
- u_pmat0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1226160 ) N ;
- u_pmat1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1348640 1226160 ) N ;
- u_hist.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
- u_wgt.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1348640 11340 ) N ;
- u_core.flag_reg sg13g2_sdfrbp_1 + PLACED ( 1000000 600000 ) N ;
- clk_buf sg13g2_buf_8 + PLACED ( 1000000 620000 ) N ;
END COMPONENTS
PINS 4 ;
- beamlet_in[0] + NET beamlet_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( 0 -100 ) ( 300 100 ) + FIXED ( 0 100000 ) N ;
- clean_valid + NET clean_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -300 -100 ) ( 0 100 ) + FIXED ( 2143260 600000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1000000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + FIXED ( 1002000 0 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( clk_buf A ) ;
- clk_tree ( clk_buf X ) ( u_core.flag_reg CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_core.flag_reg SCD ) ;
END NETS
END DESIGN
