VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_bad
  CLASS BLOCK ;
  SIZE 100.8 BY 90.3 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  20.01 0 20.31 1 ;
    END
  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  49.3 0.4 51.5 100.4 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 100.8 90.3 ;
    LAYER Metal2 ;
     RECT  0 0 100.8 90.3 ;
    LAYER TopMetal2 ;
     RECT  0 0 100.8 90.3 ;
  END
END views_bad

END LIBRARY
