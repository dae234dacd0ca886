// Two memories behind their BIST port selection, with tied pins
module small (a, c, clk, e, rst_n, s_axi_aclk, s_axi_aresetn, scan_en, scan_in, scan_out, test_mode, y);
  input a;
  input c;
  input clk;
  input e;
  input rst_n;
  input s_axi_aclk;
  input s_axi_aresetn;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input test_mode;
  output y;

  wire held;
  wire reset_high;
  wire din;
  wire enable_low;
  wire bist_clock_low;
  wire bist_din_low;
  wire delay_high;
  wire open_clock_low;
  wire open_din_low;
  wire open_delay_high;
  wire open_din;
  wire dout;
  wire q0;
  wire q1;

  sg13g2_tiehi u_tie_reset (.L_HI(held));
  sg13g2_buf_1 u_reset_buf (.A(held), .X(reset_high));
  sg13g2_sdfrbpq_1 u_flop0 (.CLK(clk), .RESET_B(reset_high), .D(c), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 u_flop1 (.CLK(clk), .RESET_B(reset_high), .D(a), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_and2_1 u_out (.A(test_mode), .B(q1), .X(scan_out[0]));

  // BIST enable tied low
  sg13g2_buf_1 u_din (.A(c), .X(din));
  sg13g2_tielo u_tie_enable (.L_LO(enable_low));
  sg13g2_tielo u_tie_clock (.L_LO(bist_clock_low));
  sg13g2_tielo u_tie_din (.L_LO(bist_din_low));
  sg13g2_tiehi u_tie_delay (.L_HI(delay_high));
  test_ram u_ram (.A_CLK(clk), .A_DIN(din), .A_DLY(delay_high), .A_BIST_EN(enable_low), .A_BIST_CLK(bist_clock_low),
    .A_BIST_DIN(bist_din_low), .A_DOUT(dout));
  sg13g2_buf_1 u_y (.A(dout), .X(y));

  // BIST enable from an input
  sg13g2_buf_1 u_open_din (.A(a), .X(open_din));
  sg13g2_tielo u_open_tie_clock (.L_LO(open_clock_low));
  sg13g2_tielo u_open_tie_din (.L_LO(open_din_low));
  sg13g2_tiehi u_open_tie_delay (.L_HI(open_delay_high));
  test_ram u_open (.A_CLK(clk), .A_DIN(open_din), .A_DLY(open_delay_high), .A_BIST_EN(e), .A_BIST_CLK(open_clock_low),
    .A_BIST_DIN(open_din_low), .A_DOUT());
endmodule
