VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orthite_hdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 6 ;
    - clkbuf_0_clk_core sky130_fd_sc_hd__clkbuf_16 + PLACED ( 10120 10880 ) N ;
    - clkbuf_0_clk_apb sky130_fd_sc_hd__clkbuf_4 + PLACED ( 30360 10880 ) N ;
    - u_warp_blend.diff_sat\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 13600 ) FS ;
    - u_regs.apb_prdata\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 30360 13600 ) FS ;
    - _101_ sky130_fd_sc_hd__nand2_1 + PLACED ( 20240 10880 ) N ;
    - spare_g000_nand2_2_0 sky130_fd_sc_hd__nand2_2 + FIXED ( 50600 10880 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - clk_apb + NET clk_apb + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK
      + ROUTED met2 ( 10580 11560 ) ( * 20000 ) ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( u_warp_blend.diff_sat\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED met1 ( 12000 12000 ) ( 14000 * ) ;
    - clk_apb ( PIN clk_apb ) ( clkbuf_0_clk_apb A ) + USE CLOCK ;
    - clknet_0_clk_apb ( clkbuf_0_clk_apb X ) ( u_regs.apb_prdata\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - _0040_ ( _101_ Y ) ( u_warp_blend.diff_sat\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED met1 ( 21000 11000 ) ( 22000 * )
      NEW li1 ( 22000 11000 ) L1M1_PR ;
    - u_regs.apb_prdata\[0\] ( u_regs.apb_prdata\[0\]$_DFF_P_ Q ) ( _101_ A ) + USE SIGNAL ;
    - spare_g000_tie_low ( spare_g000_nand2_2_0 A ) ( spare_g000_nand2_2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
