VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 100800 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -50000 ) ( 1100 50000 )
        + FIXED ( 50400 50400 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 0 ) ( 150 1000 )
        + PLACED ( 20160 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 0 ) ( 150 1000 )
        + PLACED ( 80640 0 ) N ;
END PINS
NETS 2 ;
    - data_in ( PIN data_in ) + USE SIGNAL
      + ROUTED Metal2 ( 20160 500 ) ( 20160 40000 )
      NEW Metal3 ( 20160 40000 ) ( 80640 40000 ) ;
    - data_out ( PIN data_out ) + USE SIGNAL
      + ROUTED Metal4 ( 80640 500 ) ( 80640 40000 ) ;
END NETS
END DESIGN
