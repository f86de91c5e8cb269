VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN compounder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 8 ;
    - core_root sky130_fd_sc_hd__clkbuf_1 + PLACED ( 20000 10880 ) N ;
    - core_delay1 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 30000 10880 ) N ;
    - core_delay2 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 40000 10880 ) N ;
    - core_delay3 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 50000 10880 ) N ;
    - core_launch sky130_fd_sc_hd__dfxtp_1 + PLACED ( 50000 21760 ) N ;
    - core_capture sky130_fd_sc_hd__dfxtp_1 + PLACED ( 60000 21760 ) N ;
    - axi_launch sky130_fd_sc_hd__dfxtp_1 + PLACED ( 50000 32640 ) N ;
    - axi_capture sky130_fd_sc_hd__dfxtp_1 + PLACED ( 60000 32640 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 20010 0 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 60030 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 80040 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 90050 0 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( core_root A ) + USE CLOCK ;
    - core_tree1 ( core_root X ) ( core_delay1 A ) + USE CLOCK ;
    - core_tree2 ( core_delay1 X ) ( core_delay2 A ) + USE CLOCK ;
    - core_tree3 ( core_delay2 X ) ( core_delay3 A ) + USE CLOCK ;
    - core_leaf ( core_delay3 X ) ( core_launch CLK ) ( core_capture CLK ) + USE CLOCK ;
    - axi_clk ( PIN axi_clk ) ( axi_launch CLK ) ( axi_capture CLK ) + USE CLOCK ;
    - to_axi ( core_launch Q ) ( axi_capture D ) + USE SIGNAL ;
    - to_core ( axi_launch Q ) ( core_capture D ) + USE SIGNAL ;
    - core_loop ( core_capture Q ) ( core_launch D ) + USE SIGNAL ;
    - axi_loop ( axi_capture Q ) ( axi_launch D ) + USE SIGNAL ;
END NETS
END DESIGN
