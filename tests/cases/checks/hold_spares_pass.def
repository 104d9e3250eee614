VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wmsp_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_1 CoreSite 20160 20160 N DO 300 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 20160 20160 ) N ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 40320 20160 ) N ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 20160 ) N ;
    - flop_4 sg13g2_sdfrbpq_1 + PLACED ( 80640 20160 ) N ;
    - flop_5 sg13g2_sdfrbpq_1 + PLACED ( 100800 20160 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 20160 40320 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 40320 40320 ) N ;
    - spare_01_delay sg13g2_dlygate4sd3_1 + PLACED ( 20160 60480 ) N ;
END COMPONENTS
END DESIGN
