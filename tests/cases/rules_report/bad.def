VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - root sg13g2_buf_8 + PLACED ( 20160 3780 ) N ;
    - leaf_west sg13g2_buf_4 + PLACED ( 4800 7560 ) FS ;
    - leaf_east sg13g2_buf_4 + PLACED ( 80160 7560 ) FS ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 40320 3780 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 57120 3780 ) N ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 90240 3780 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 22080 300 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 11340 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK
      + ROUTED Metal2 ( 22080 300 ) ( * 5460 ) ;
    - clk_trunk ( root X ) ( leaf_west A ) ( leaf_east A ) + USE CLOCK
      + ROUTED Metal4 ( 21120 5460 ) ( * 9240 )
      NEW Metal2 ( 21120 9240 ) ( 83010 * ) ;
    - clk_west ( leaf_west X ) ( flop_a CLK ) + USE CLOCK ;
    - clk_east ( leaf_east X ) ( flop_b CLK ) ( flop_c CLK ) + USE CLOCK ;
    - data ( PIN data ) ( flop_a D ) + USE SIGNAL
      + ROUTED Metal5 ( 100 11340 ) ( 45000 * ) ;
END NETS
END DESIGN
