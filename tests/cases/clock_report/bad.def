VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 4800 7560 ) FS ;
    - delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 14400 7560 ) FS ;
    - delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 24000 7560 ) FS ;
    - delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 33600 7560 ) FS ;
    - delay_5 sg13g2_dlygate4sd3_1 + PLACED ( 43200 7560 ) FS ;
    - delay_6 sg13g2_dlygate4sd3_1 + PLACED ( 52800 7560 ) FS ;
    - flop_early sg13g2_dfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - flop_late sg13g2_dfrbpq_1 + PLACED ( 62400 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 2400 300 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( delay_1 A ) ( flop_early CLK ) + USE CLOCK ;
    - tap_1 ( delay_1 X ) ( delay_2 A ) + USE CLOCK ;
    - tap_2 ( delay_2 X ) ( delay_3 A ) + USE CLOCK ;
    - tap_3 ( delay_3 X ) ( delay_4 A ) + USE CLOCK ;
    - tap_4 ( delay_4 X ) ( delay_5 A ) + USE CLOCK ;
    - tap_5 ( delay_5 X ) ( delay_6 A ) + USE CLOCK ;
    - tap_6 ( delay_6 X ) ( flop_late CLK ) + USE CLOCK ;
END NETS
END DESIGN
