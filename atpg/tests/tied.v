// Tied pins of each cause
module small (a, clk, rst_n, s_axi_aclk, s_axi_aresetn, scan_en, scan_in, scan_out, test_mode, y);
  input a;
  input clk;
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
  wire data_high;
  wire spare_low;
  wire q0;
  wire q1;

  // Clear pins held high through a buffer, for registers without a reset
  sg13g2_tiehi u_tie_reset (.L_HI(held));
  sg13g2_buf_1 u_reset_buf (.A(held), .X(reset_high));
  sg13g2_sdfrbpq_1 u_flop0 (.CLK(clk), .RESET_B(reset_high), .D(a), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));

  // A register whose data is a constant
  sg13g2_tiehi u_tie_data (.L_HI(data_high));
  sg13g2_sdfrbpq_1 u_flop1 (.CLK(clk), .RESET_B(reset_high), .D(data_high), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_and2_1 u_out (.A(test_mode), .B(q1), .X(scan_out[0]));
  sg13g2_buf_1 u_y (.A(q0), .X(y));

  // Spare cells on their own tie
  sg13g2_tielo spare_0_tielo0 (.L_LO(spare_low));
  sg13g2_nand2_1 spare_0_nand0 (.A(spare_low), .B(spare_low), .Y());
  sg13g2_sdfrbpq_1 spare_0_flop0 (.CLK(clk), .RESET_B(spare_low), .D(spare_low), .SCD(spare_low), .SCE(spare_low), .Q());
endmodule
