VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN inverell_rja ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
COMPONENTS 3 ;
    - eco_cell_0 sg13g2_inv_1 + PLACED ( 40320 22680 ) N ;
    - u_reset_control.core_settle\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 60480 22680 ) N ;
    - u_reset_control.core_settle\[1\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 60480 30240 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( u_reset_control.core_settle\[0\]$_DFF_PP0_ CLK ) ( u_reset_control.core_settle\[1\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - rst_core_n ( PIN rst_core_n ) ( u_reset_control.core_settle\[0\]$_DFF_PP0_ RESET_B ) ( u_reset_control.core_settle\[1\]$_DFF_PP0_ RESET_B ) + USE SIGNAL ;
    - eco_net_0 ( eco_cell_0 Y ) ( u_reset_control.core_settle\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - eco_net_1 ( u_reset_control.core_settle\[0\]$_DFF_PP0_ Q ) ( u_reset_control.core_settle\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - eco_net_2 ( u_reset_control.core_settle\[1\]$_DFF_PP0_ Q ) ( eco_cell_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
