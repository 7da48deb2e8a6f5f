VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip_rules_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 4 ;
    - root_buffer sg13g2_buf_4 + PLACED ( 20160 18900 ) N ;
    - leaf_buffer sg13g2_buf_4 + PLACED ( 150240 18900 ) N ;
    - first_flop sg13g2_sdfrbpq_1 + PLACED ( 160320 22680 ) N ;
    - second_flop sg13g2_sdfrbpq_1 + PLACED ( 172320 22680 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 20000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 20000 ) ( 10000 120000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 19000 20000 ) ( 19000 120000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( root_buffer A ) + USE CLOCK
      + ROUTED Metal3 ( 20000 0 ) ( * 19500 ) ;
    - trunk ( root_buffer X ) ( leaf_buffer A ) + USE CLOCK
      + ROUTED Metal2 ( 21000 20500 ) ( 151000 * ) ;
    - leaf ( leaf_buffer X ) ( first_flop CLK ) ( second_flop CLK ) + USE CLOCK
      + ROUTED Metal5 ( 151500 21000 ) ( 173000 * ) ;
END NETS
END DESIGN
