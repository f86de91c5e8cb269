VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN compounder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3309800 2206530 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 7151 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 2192320 N DO 7151 BY 1 STEP 460 0 ;
COMPONENTS 12 ;
    - u_acc_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2466520 1136760 ) FS ;
    - u_acc_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2466520 653760 ) N ;
    - u_src_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 69920 74160 ) N ;
    - u_src_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 813280 74160 ) N ;
    - u_src_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1556640 74160 ) N ;
    - u_src_bank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2300000 74160 ) N ;
    - u_src_bank4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 69920 1716360 ) FS ;
    - u_src_bank5.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 813280 1716360 ) N ;
    - u_src_bank6.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1556640 1716360 ) FS ;
    - u_src_bank7.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2300000 1716360 ) FS ;
    - u_loader.bank_wr_en\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 60000 600000 ) N ;
    - u_loader.bank_wr_en\[1\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 70000 600000 ) N ;
END COMPONENTS
PINS 7 ;
    - src_data[0] + NET src_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 400000 2206287 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1510000 242 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1520000 242 ) N ;
    - vox_data[0] + NET vox_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 3309400 1101360 ) N ;
    - vox_data[1] + NET vox_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 3309400 1100000 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -1600 -800 ) ( 1600 800 )
        + FIXED ( 1600 1000000 ) N ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -1600 -800 ) ( 1600 800 )
        + FIXED ( 3308200 1013600 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_loader.bank_wr_en\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - u_loader.bank_wr_en\[0\] ( u_loader.bank_wr_en\[0\]$_DFF_PP0_ Q ) ( u_loader.bank_wr_en\[1\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_loader.bank_wr_en\[1\]$_DFF_PP0_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
