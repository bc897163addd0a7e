VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unit_map_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_update_seq.u_lane_array.g_lane\[0\].u_lane.prod\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 14400 3780 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 33600 3780 ) N ;
    - rebuffer7 sg13g2_buf_2 + UNPLACED ;
    - tie_cell_hi_0 sg13g2_tiehi + PLACED ( 43200 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 62400 3780 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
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
NETS 6 ;
    - clk ( PIN clk ) ( u_update_seq.u_lane_array.g_lane\[0\].u_lane.prod\[0\]$_DFF_P_ CLK ) ;
    - data ( PIN data ) ( rebuffer7 A ) ;
    - data_buffered ( rebuffer7 X ) ( _101_ A ) ;
    - high ( tie_cell_hi_0 L_HI ) ( _101_ B ) ( u_update_seq.u_lane_array.g_lane\[0\].u_lane.prod\[0\]$_DFF_P_ RESET_B ) ;
    - product ( _101_ Y ) ( u_update_seq.u_lane_array.g_lane\[0\].u_lane.prod\[0\]$_DFF_P_ D ) ;
    - result ( PIN result ) ( u_update_seq.u_lane_array.g_lane\[0\].u_lane.prod\[0\]$_DFF_P_ Q ) ;
END NETS
END DESIGN
