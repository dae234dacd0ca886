// Average memory bank

module chest_avg_ram (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data,
  input  logic        mbist_compare,
  input  logic        mbist_expect_checkerboard,
  input  logic        mbist_expect_parity,
  input  logic        mbist_expect_invert,
  output logic        mbist_fail,
  output logic [5:0]  mbist_fail_bit
);

  logic [47:0] sram_data;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // Register the read data beside the macro
  always_ff @(posedge clk) begin
    read_data <= sram_data;
  end

  // Compare the read register with the expected word
  // The average banks' clock runs while the test reaches them, so the result registers
  // share it and need no gate of their own.
  chest_mbist_check #(
    .WIDTH (48)
  ) u_check (
    .clk                 (clk),
    .compare             (mbist_compare),
    .expect_checkerboard (mbist_expect_checkerboard),
    .expect_parity       (mbist_expect_parity),
    .expect_invert       ({2{mbist_expect_invert}}),
    .word                (read_data),
    .fail                (mbist_fail),
    .fail_bit            (mbist_fail_bit)
  );

endmodule
