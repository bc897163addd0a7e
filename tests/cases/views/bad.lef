VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rfi_slice_bad
  FOREIGN rfi_slice_bad 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10.5 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 4.1 0.72 4.3 ;
    END
  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  4.9 0 7.1 10.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT  12.9 9.4 15.1 10.5 ;
    END
  END VSS
  OBS
    LAYER Metal4 ;
      RECT  0 0 20 10.5 ;
    LAYER Metal5 DESIGNRULEWIDTH 0.2 ;
      RECT  0 0 20 0.53 ;
      RECT  0 1.15 20 2.63 ;
      RECT  0 3.25 20 4.73 ;
      RECT  8 4.9 9 6.83 ;
    LAYER Metal5 ;
      RECT  0 7.45 20 8.5 ;
    LAYER TopMetal2 ;
      RECT  0 0 20 10.5 ;
  END
END rfi_slice_bad

END LIBRARY
