VERSION 5.8 ;
DESIGN wmsp_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
COMPONENTS 4 ;
    - spare_01_nand2 sg13g2_nand2_1 + PLACED ( 100000 100000 ) N ;
    - spare_01_tie_high sg13g2_tiehi + PLACED ( 102400 100000 ) N ;
    - u_core.u_labeler.state_reg sg13g2_sdfrbpq_1 + PLACED ( 150000 120000 ) N ;
    - u_core.u_out_tx.far_gate sg13g2_nand2_1 + PLACED ( 1500000 1500000 ) N ;
END COMPONENTS
END DESIGN
