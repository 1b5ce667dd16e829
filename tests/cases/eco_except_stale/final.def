VERSION 5.8 ;
DESIGN inverell_rja ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - eco_cell_0 sg13g2_nand2_1 + PLACED ( 1000 2000 ) N ;
    - u_reset_control.clear_request$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 5000 2000 ) N ;
END COMPONENTS
END DESIGN
