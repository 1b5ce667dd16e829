VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tree_cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 8 ;
    - clkbuf_0_clk_core sg13g2_buf_8 + PLACED ( 10080 49140 ) N ;
    - clkbuf_leaf_0_clk_core sg13g2_buf_8 + PLACED ( 60000 49140 ) N ;
    - clkbuf_spare sg13g2_buf_8 + PLACED ( 90240 52920 ) FS ;
    - u_bank.u_gate.u_gate sg13g2_slgcp_1 + PLACED ( 120000 49140 ) N ;
    - u_bank.data_q_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 130080 45360 ) FS ;
    - u_bank.data_q_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 130080 52920 ) FS ;
    - u_count.count_q_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 62400 45360 ) FS ;
    - u_count.select sg13g2_nand2_1 + PLACED ( 64800 52920 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 49140 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( clkbuf_leaf_0_clk_core A ) ( clkbuf_spare A )
      ( u_bank.u_gate.u_gate CLK ) + USE CLOCK ;
    - clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core X ) ( u_count.count_q_reg_0 CLK ) ( u_count.select A ) + USE CLOCK ;
    - clknet_spare ( clkbuf_spare X ) + USE CLOCK ;
    - gated_clock ( u_bank.u_gate.u_gate GCLK ) ( u_bank.data_q_reg_0 CLK ) ( u_bank.data_q_reg_1 CLK ) + USE CLOCK ;
    - select_out ( u_count.select Y ) + USE SIGNAL ;
END NETS
END DESIGN
