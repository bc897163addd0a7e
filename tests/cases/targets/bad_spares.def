VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfi_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 600000 ) ;
ROW ROW_0 CoreSite 20160 20160 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 575820 FS DO 2000 BY 1 STEP 480 0 ;
REGIONS 1 ;
- ports_east ( 900000 100000 ) ( 980160 500000 ) ;
END REGIONS
COMPONENTS 32 ;
- u_hist1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 20160 ) FS ;
- u_hist0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 202940 ) N ;
- _100_ sg13g2_buf_1 + PLACED ( 700000 500000 ) N ;
- spare_g0_tielo0 sg13g2_tielo + FIXED ( 480000 446040 ) N ;
- spare_g0_flop sg13g2_sdfrbpq_1 + FIXED ( 490000 446040 ) N ;
- spare_g0_tielo1 sg13g2_tielo + FIXED ( 520000 446040 ) N ;
- spare_g0_tiehi sg13g2_tiehi + FIXED ( 530000 446040 ) N ;
- spare_g0_inv0 sg13g2_inv_1 + FIXED ( 470000 449820 ) FS ;
- spare_g0_inv1 sg13g2_inv_1 + FIXED ( 475000 449820 ) FS ;
- spare_g0_buf sg13g2_buf_2 + FIXED ( 480000 449820 ) FS ;
- spare_g0_nand2 sg13g2_nand2_1 + FIXED ( 485000 449820 ) FS ;
- spare_g0_nor2 sg13g2_nor2_1 + FIXED ( 490000 449820 ) FS ;
- spare_g0_aoi21 sg13g2_a21oi_1 + FIXED ( 495000 449820 ) FS ;
- spare_g0_oai21 sg13g2_o21ai_1 + FIXED ( 500000 449820 ) FS ;
- spare_g0_xnor2 sg13g2_xnor2_1 + FIXED ( 505000 449820 ) FS ;
- spare_g0_mux2 sg13g2_mux2_1 + FIXED ( 512000 449820 ) FS ;
- spare_g1_tielo0 sg13g2_tielo + FIXED ( 830000 249480 ) N ;
- spare_g1_flop sg13g2_sdfrbpq_1 + FIXED ( 840000 249480 ) N ;
- spare_g1_tielo1 sg13g2_tielo + FIXED ( 870000 249480 ) N ;
- spare_g1_tiehi sg13g2_tiehi + FIXED ( 880000 249480 ) N ;
- spare_g1_inv0 sg13g2_inv_1 + FIXED ( 830000 253260 ) FS ;
- spare_g1_inv1 sg13g2_inv_1 + FIXED ( 835000 253260 ) FS ;
- spare_g1_buf sg13g2_buf_2 + FIXED ( 400000 160000 ) N ;
- spare_g1_nand2 sg13g2_nand2_1 + FIXED ( 840000 253260 ) FS ;
- spare_g1_nor2 sg13g2_nor2_1 + FIXED ( 920000 300000 ) N ;
- spare_g1_aoi21 sg13g2_a21oi_1 + FIXED ( 860000 410000 ) N ;
- spare_g1_oai21 sg13g2_o21ai_1 + FIXED ( 300000 322500 ) N ;
- spare_g1_xnor2 sg13g2_xnor2_1 + FIXED ( 850000 253260 ) FS ;
- spare_g1_mux2 sg13g2_mux2_1 + FIXED ( 860000 253260 ) FS ;
- spare_g2_inv0 sg13g2_inv_1 + FIXED ( 100000 500000 ) N ;
- spare_g2_nand2 sg13g2_nor2_1 + FIXED ( 110000 500000 ) N ;
- spare_cell_7 sg13g2_inv_1 + FIXED ( 120000 500000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 1 ;
- PLACEMENT + PARTIAL 40.000000 RECT ( 850000 400000 ) ( 880000 430000 ) ;
END BLOCKAGES
NETS 7 ;
- spare_g0_tielo0 ( spare_g0_tielo0 L_LO ) ( spare_g0_inv0 A ) ( spare_g0_inv1 A ) ( spare_g0_buf A ) ( spare_g0_nand2 A ) ( spare_g0_nand2 B ) ( spare_g0_nor2 A ) ( spare_g0_nor2 B ) ;
- spare_g0_tielo1 ( spare_g0_tielo1 L_LO ) ( spare_g0_xnor2 A ) ( spare_g0_xnor2 B ) ( spare_g0_mux2 A0 ) ( spare_g0_mux2 A1 ) ( spare_g0_mux2 S ) ( spare_g0_flop D ) ( spare_g1_mux2 S ) ;
- spare_g0_tiehi ( spare_g0_tiehi L_HI ) ( spare_g0_aoi21 A1 ) ( spare_g0_aoi21 A2 ) ( spare_g0_aoi21 B1 ) ( spare_g0_oai21 A1 ) ( spare_g0_oai21 A2 ) ( spare_g0_oai21 B1 ) ( spare_g0_flop RESET_B ) ;
- spare_g1_tielo0 ( spare_g1_tielo0 L_LO ) ( spare_g1_inv0 A ) ( spare_g1_inv1 A ) ( spare_g1_buf A ) ( spare_g1_nand2 A ) ( spare_g1_nor2 A ) ( spare_g1_nor2 B ) ( spare_g1_xnor2 A ) ( spare_g1_xnor2 B ) ( spare_g1_mux2 A0 ) ;
- spare_g1_tielo1 ( spare_g1_tielo1 L_LO ) ( spare_g1_mux2 A1 ) ( spare_g1_flop D ) ;
- spare_g1_tiehi ( spare_g1_tiehi L_HI ) ( spare_g1_aoi21 A1 ) ( spare_g1_aoi21 A2 ) ( spare_g1_aoi21 B1 ) ( spare_g1_oai21 A1 ) ( spare_g1_oai21 A2 ) ( spare_g1_oai21 B1 ) ( spare_g1_flop RESET_B ) ;
- spare_used ( spare_g1_inv0 Y ) ( _100_ A ) ;
END NETS
END DESIGN
