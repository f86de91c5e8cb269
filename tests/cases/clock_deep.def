VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN compounder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1100000 800000 ) ;
COMPONENTS 27 ;
    - core_stage1 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 50000 50000 ) N ;
    - core_stage2 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 115000 200000 ) N ;
    - core_stage3 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 180000 50000 ) N ;
    - core_stage4 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 245000 200000 ) N ;
    - core_stage5 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 310000 50000 ) N ;
    - core_stage6 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 375000 200000 ) N ;
    - core_stage7 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 440000 50000 ) N ;
    - core_stage8 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 505000 200000 ) N ;
    - core_stage9 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 570000 50000 ) N ;
    - core_stage10 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 635000 200000 ) N ;
    - core_stage11 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 700000 50000 ) N ;
    - core_stage12 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 765000 200000 ) N ;
    - core_stage13 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 830000 50000 ) N ;
    - core_stage14 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 895000 200000 ) N ;
    - core_shallow sky130_fd_sc_hd__dfxtp_1 + PLACED ( 60000 120000 ) N ;
    - core_deep1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 950000 300000 ) N ;
    - core_deep2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 960000 300000 ) N ;
    - core_deep3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 970000 300000 ) N ;
    - core_deep4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 980000 300000 ) N ;
    - core_launch sky130_fd_sc_hd__dfxtp_1 + PLACED ( 990000 300000 ) N ;
    - core_capture sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1000000 300000 ) N ;
    - axi_launch sky130_fd_sc_hd__dfxtp_1 + PLACED ( 990000 330000 ) N ;
    - axi_capture sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1000000 330000 ) N ;
    - stray_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 100000 760000 ) N ;
    - sram_driver sky130_fd_sc_hd__clkbuf_1 + PLACED ( 1050000 20000 ) N ;
    - stray_root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1000000 10000 ) N ;
    - u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 300000 300000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 20010 0 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 600030 0 ) N ;
    - spare_clk + NET spare_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 1000050 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 800040 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 900050 0 ) N ;
END PINS
NETS 25 ;
    - clk ( PIN clk ) ( core_stage1 A ) + USE CLOCK ;
    - core_stage1_clk ( core_stage1 X ) ( core_stage2 A ) ( core_shallow CLK ) + USE CLOCK ;
    - core_stage2_clk ( core_stage2 X ) ( core_stage3 A ) ( sram_driver A ) + USE CLOCK ;
    - core_stage3_clk ( core_stage3 X ) ( core_stage4 A ) + USE CLOCK ;
    - core_stage4_clk ( core_stage4 X ) ( core_stage5 A ) + USE CLOCK ;
    - core_stage5_clk ( core_stage5 X ) ( core_stage6 A ) + USE CLOCK ;
    - core_stage6_clk ( core_stage6 X ) ( core_stage7 A ) + USE CLOCK ;
    - core_stage7_clk ( core_stage7 X ) ( core_stage8 A ) + USE CLOCK ;
    - core_stage8_clk ( core_stage8 X ) ( core_stage9 A ) + USE CLOCK ;
    - core_stage9_clk ( core_stage9 X ) ( core_stage10 A ) + USE CLOCK ;
    - core_stage10_clk ( core_stage10 X ) ( core_stage11 A ) + USE CLOCK ;
    - core_stage11_clk ( core_stage11 X ) ( core_stage12 A ) + USE CLOCK ;
    - core_stage12_clk ( core_stage12 X ) ( core_stage13 A ) + USE CLOCK ;
    - core_stage13_clk ( core_stage13 X ) ( core_stage14 A ) + USE CLOCK ;
    - core_stage14_clk ( core_stage14 X ) ( core_deep1 CLK ) ( core_deep2 CLK ) ( core_deep3 CLK ) ( core_deep4 CLK ) ( core_launch CLK ) ( core_capture CLK ) + USE CLOCK ;
    - sram_clk ( sram_driver X ) ( u_macro clk0 ) + USE CLOCK ;
    - axi_clk ( PIN axi_clk ) ( axi_launch CLK ) ( axi_capture CLK ) + USE CLOCK ;
    - spare_clk ( PIN spare_clk ) ( stray_root A ) + USE CLOCK ;
    - stray_clk ( stray_root X ) ( stray_flop CLK ) + USE CLOCK ;
    - to_axi ( core_launch Q ) ( axi_capture D ) + USE SIGNAL ;
    - to_core ( axi_launch Q ) ( core_capture D ) + USE SIGNAL ;
    - core_loop ( core_capture Q ) ( core_launch D ) + USE SIGNAL ;
    - axi_loop ( axi_capture Q ) ( axi_launch D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
END NETS
END DESIGN
