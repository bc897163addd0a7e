VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_gate_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - root sg13g2_buf_8 + PLACED ( 20160 3780 ) N ;
    - leaf_west sg13g2_buf_4 + PLACED ( 4800 7560 ) FS ;
    - sram_gate sg13g2_slgcp_1 + PLACED ( 80160 7560 ) FS ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 40320 3780 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 90240 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -100 -300 ) ( 100 300 )
        + PLACED ( 22080 300 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK
      + ROUTED Metal4 ( 22080 300 ) ( * 5460 ) ;
    - clk_trunk ( root X ) ( leaf_west A ) ( sram_gate CLK ) + USE CLOCK
      + ROUTED Metal4 ( 21120 5460 ) ( * 9240 )
      NEW Metal2 ( 21120 9240 ) ( 83010 * ) ;
    - clk_west ( leaf_west X ) ( flop_a CLK ) + USE CLOCK ;
    - clk_gated ( sram_gate GCLK ) ( flop_b CLK ) + USE CLOCK ;
END NETS
END DESIGN
