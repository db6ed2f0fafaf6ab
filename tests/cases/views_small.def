VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 10 ;
- u_tag_w0.u_macro fakeram7_256x32 + PLACED ( 2000 2000 ) N ;
- clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 40000 10800 ) N ;
- u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 40000 21600 ) N ;
- q_reg$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 45000 21600 ) N ;
- apb_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 45000 32400 ) N ;
- clkbuf_macro_u_tag_w0.u_macro BUFx4_ASAP7_75t_L + PLACED ( 12000 43200 ) N ;
- u_logic NAND2xp5_ASAP7_75t_L + PLACED ( 50000 10800 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 35000 5400 ) N ;
- FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 36000 5400 ) N ;
- u_data_w0_h0.u_macro fakeram7_256x256 + FIXED ( 15000 2000 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
- en + NET en + DIRECTION INPUT + USE SIGNAL ;
END PINS
BLOCKAGES 1 ;
- PLACEMENT RECT ( 55000 40000 ) ( 65000 50000 ) ;
END BLOCKAGES
NETS 10 ;
- clk ( PIN clk ) ( clkbuf_0_clk A ) ;
- clknet_0_clk ( clkbuf_0_clk Y ) ( u_gate.u_icg CLK ) ( clkbuf_macro_u_tag_w0.u_macro A ) + USE CLOCK ;
- gclk ( u_gate.u_icg GCLK ) ( q_reg$_DFF_P_ CLK ) ;
- clknet_macro ( clkbuf_macro_u_tag_w0.u_macro Y ) ( u_tag_w0.u_macro clk ) + USE CLOCK ;
- pclk ( PIN pclk ) ( apb_q$_DFF_P_ CLK ) ;
- test_mode ( PIN test_mode ) ( u_gate.u_icg SE ) ;
- en ( PIN en ) ( u_gate.u_icg ENA ) ( u_logic B ) ;
- q ( q_reg$_DFF_P_ QN ) ( u_logic A ) ;
- d ( u_logic Y ) ( q_reg$_DFF_P_ D ) ( apb_q$_DFF_P_ D ) ;
- data_clk ( u_data_w0_h0.u_macro clk ) ;
END NETS
END DESIGN
