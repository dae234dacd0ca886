// Two-flop scan test circuit with a redundant AND
module small (a, b, c, clk, rst_n, s_axi_aclk, s_axi_aresetn, scan_en, scan_in, scan_out, test_mode, y);
  input a;
  input b;
  input c;
  input clk;
  input rst_n;
  input s_axi_aclk;
  input s_axi_aresetn;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input test_mode;
  output y;

  wire ab;
  wire bc;
  wire d1;
  wire q0;
  wire q1;
  wire clk_buf;

  sg13g2_and2_1 u_and (.A(a), .B(b), .X(ab));
  sg13g2_or2_1 u_or (.A(a), .B(ab), .X(y));
  sg13g2_xor2_1 u_xor (.A(b), .B(c), .X(bc));
  sg13g2_nand2_1 u_nand (.A(q0), .B(c), .Y(d1));
  sg13g2_buf_1 u_clock (.A(clk), .X(clk_buf));
  sg13g2_sdfrbpq_1 u_flop0 (.CLK(clk_buf), .RESET_B(rst_n), .D(bc), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 u_flop1 (.CLK(clk_buf), .RESET_B(rst_n), .D(d1), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_and2_1 u_out (.A(test_mode), .B(q1), .X(scan_out[0]));
endmodule
