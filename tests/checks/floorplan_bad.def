VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;
COMPONENTS 10 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 19800 7560 ) N ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 4800 11340 ) N ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 19800 11340 ) N ;
    - flop_4 sg13g2_sdfrbpq_1 + PLACED ( 4800 15120 ) N ;
    - flop_5 sg13g2_sdfrbpq_1 + PLACED ( 19800 15120 ) N ;
    - flop_6 sg13g2_sdfrbpq_1 + PLACED ( 4800 18900 ) N ;
    - flop_7 sg13g2_sdfrbpq_1 + PLACED ( 19800 18900 ) N ;
    - flop_8 sg13g2_sdfrbpq_1 + PLACED ( 4800 22680 ) N ;
    - flop_9 sg13g2_sdfrbpq_1 + PLACED ( 19800 22680 ) N ;
END COMPONENTS
END DESIGN
