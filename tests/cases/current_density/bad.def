VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - load sg13g2_buf_4 + PLACED ( 24000 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -100 -1000 ) ( 100 1000 )
        + FIXED ( 10080 7560 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 60000 7560 )
      NEW Metal2 200 + SHAPE STRIPE ( 10080 6560 ) ( 10080 8560 )
      NEW Metal1 0 + SHAPE STRIPE ( 10080 7560 ) Via1_XY ;
END SPECIALNETS
END DESIGN
