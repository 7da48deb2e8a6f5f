VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 CoreSite 10080 3780 N DO 41 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - first_flop sg13g2_sdfrbpq_1 + PLACED ( 10080 3780 ) N ;
    - filler sg13g2_fill_2 + PLACED ( 26880 3780 ) N ;
END COMPONENTS
END DESIGN
