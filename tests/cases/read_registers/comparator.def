VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN comparator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
COMPONENTS 26 ;
    - u_bank0.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 200000 ) N ;
    - u_bank1.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 520000 200000 ) N ;
    - u_bank0.read_data\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 24240 180000 ) N ;
    - u_bank0.read_data\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 35520 172440 ) FS ;
    - u_bank0.read_data\[2\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 46560 180000 ) N ;
    - u_bank0.read_data\[3\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 57600 172440 ) FS ;
    - _1_ sg13g2_xor2_1 + PLACED ( 28800 160000 ) N ;
    - _2_ sg13g2_xor2_1 + PLACED ( 40320 160000 ) N ;
    - _3_ sg13g2_xor2_1 + PLACED ( 51360 160000 ) N ;
    - _4_ sg13g2_xor2_1 + PLACED ( 62400 160000 ) N ;
    - _5_ sg13g2_or4_1 + PLACED ( 45120 150000 ) N ;
    - u_bank0.compare_fail$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 40320 140000 ) N ;
    - u_bank1.read_data\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 524160 180000 ) N ;
    - u_bank1.read_data\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 535680 172440 ) FS ;
    - u_bank1.read_data\[2\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 546720 180000 ) N ;
    - u_bank1.read_data\[3\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 558240 40000 ) N ;
    - _11_ sg13g2_xor2_1 + PLACED ( 528960 160000 ) N ;
    - _12_ sg13g2_xor2_1 + PLACED ( 540000 160000 ) N ;
    - _13_ sg13g2_xor2_1 + PLACED ( 551520 160000 ) N ;
    - _14_ sg13g2_xor2_1 + PLACED ( 700320 40320 ) N ;
    - _15_ sg13g2_or4_1 + PLACED ( 545280 150000 ) N ;
    - u_bank1.compare_fail$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 540480 140000 ) N ;
    - u_mbist.background$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 900000 20000 ) N ;
    - u_mbist.polarity$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 900000 30240 ) N ;
    - _20_ sg13g2_buf_1 + PLACED ( 650400 60480 ) N ;
    - _21_ sg13g2_xor2_1 + PLACED ( 480000 100800 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 32 ;
    - clk ( PIN clk ) ( u_bank0.u_sram A_CLK ) ( u_bank1.u_sram A_CLK ) ( u_bank0.read_data\[0\]$_DFF_P_ CLK )
      ( u_bank0.read_data\[1\]$_DFF_P_ CLK ) ( u_bank0.read_data\[2\]$_DFF_P_ CLK ) ( u_bank0.read_data\[3\]$_DFF_P_ CLK )
      ( u_bank0.compare_fail$_DFF_P_ CLK ) ( u_bank1.read_data\[0\]$_DFF_P_ CLK ) ( u_bank1.read_data\[1\]$_DFF_P_ CLK )
      ( u_bank1.read_data\[2\]$_DFF_P_ CLK ) ( u_bank1.read_data\[3\]$_DFF_P_ CLK ) ( u_bank1.compare_fail$_DFF_P_ CLK )
      ( u_mbist.background$_DFF_P_ CLK ) ( u_mbist.polarity$_DFF_P_ CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_bank0.read_data\[0\]$_DFF_P_ RESET_B ) ( u_bank0.read_data\[1\]$_DFF_P_ RESET_B )
      ( u_bank0.read_data\[2\]$_DFF_P_ RESET_B ) ( u_bank0.read_data\[3\]$_DFF_P_ RESET_B )
      ( u_bank0.compare_fail$_DFF_P_ RESET_B ) ( u_bank1.read_data\[0\]$_DFF_P_ RESET_B )
      ( u_bank1.read_data\[1\]$_DFF_P_ RESET_B ) ( u_bank1.read_data\[2\]$_DFF_P_ RESET_B )
      ( u_bank1.read_data\[3\]$_DFF_P_ RESET_B ) ( u_bank1.compare_fail$_DFF_P_ RESET_B )
      ( u_mbist.background$_DFF_P_ RESET_B ) ( u_mbist.polarity$_DFF_P_ RESET_B ) ;
    - bank0_dout_0 ( u_bank0.u_sram A_DOUT[0] ) ( u_bank0.read_data\[0\]$_DFF_P_ D ) ;
    - bank0_dout_1 ( u_bank0.u_sram A_DOUT[1] ) ( u_bank0.read_data\[1\]$_DFF_P_ D ) ;
    - bank0_dout_2 ( u_bank0.u_sram A_DOUT[2] ) ( u_bank0.read_data\[2\]$_DFF_P_ D ) ;
    - bank0_dout_3 ( u_bank0.u_sram A_DOUT[3] ) ( u_bank0.read_data\[3\]$_DFF_P_ D ) ;
    - bank1_dout_0 ( u_bank1.u_sram A_DOUT[0] ) ( u_bank1.read_data\[0\]$_DFF_P_ D ) ;
    - bank1_dout_1 ( u_bank1.u_sram A_DOUT[1] ) ( u_bank1.read_data\[1\]$_DFF_P_ D ) ;
    - bank1_dout_2 ( u_bank1.u_sram A_DOUT[2] ) ( u_bank1.read_data\[2\]$_DFF_P_ D ) ;
    - bank1_dout_3 ( u_bank1.u_sram A_DOUT[3] ) ( u_bank1.read_data\[3\]$_DFF_P_ D ) ;
    - bank0_read_0 ( u_bank0.read_data\[0\]$_DFF_P_ Q ) ( _1_ A ) ;
    - bank0_read_1 ( u_bank0.read_data\[1\]$_DFF_P_ Q ) ( _2_ A ) ;
    - bank0_read_2 ( u_bank0.read_data\[2\]$_DFF_P_ Q ) ( _3_ A ) ;
    - bank0_read_3 ( u_bank0.read_data\[3\]$_DFF_P_ Q ) ( _4_ A ) ;
    - bank1_read_0 ( u_bank1.read_data\[0\]$_DFF_P_ Q ) ( _11_ A ) ;
    - bank1_read_1 ( u_bank1.read_data\[1\]$_DFF_P_ Q ) ( _12_ A ) ;
    - bank1_read_2 ( u_bank1.read_data\[2\]$_DFF_P_ Q ) ( _13_ A ) ;
    - bank1_read_3 ( u_bank1.read_data\[3\]$_DFF_P_ Q ) ( _14_ A ) ;
    - bank0_miss_0 ( _1_ X ) ( _5_ A ) ;
    - bank0_miss_1 ( _2_ X ) ( _5_ B ) ;
    - bank0_miss_2 ( _3_ X ) ( _5_ C ) ;
    - bank0_miss_3 ( _4_ X ) ( _5_ D ) ;
    - bank1_miss_0 ( _11_ X ) ( _15_ A ) ;
    - bank1_miss_1 ( _12_ X ) ( _15_ B ) ;
    - bank1_miss_2 ( _13_ X ) ( _15_ C ) ;
    - bank1_miss_3 ( _14_ X ) ( _15_ D ) ;
    - bank0_fail ( _5_ X ) ( u_bank0.compare_fail$_DFF_P_ D ) ;
    - bank1_fail ( _15_ X ) ( u_bank1.compare_fail$_DFF_P_ D ) ;
    - background ( u_mbist.background$_DFF_P_ Q ) ( _20_ A ) ;
    - background_far ( _20_ X ) ( _21_ A ) ;
    - polarity ( u_mbist.polarity$_DFF_P_ Q ) ( _21_ B ) ;
    - expected ( _21_ X ) ( _1_ B ) ( _2_ B ) ( _3_ B ) ( _4_ B ) ( _11_ B ) ( _12_ B ) ( _13_ B ) ( _14_ B ) ;
END NETS
END DESIGN
