// Working buffer bank

module chest_bank_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        mbist_active,
  input  logic        mbist_select,
  input  logic        mbist_read,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_address,
  input  logic        mbist_checkerboard,
  input  logic        mbist_invert,
  input  logic        mbist_compare,
  input  logic        mbist_expect_checkerboard,
  input  logic        mbist_expect_parity,
  input  logic        mbist_expect_invert,
  output logic        mbist_fail,
  output logic [5:0]  mbist_fail_bit
);

  // Form the memory test's word, solid or checkerboard
  logic [31:0] test_data;

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      test_data[position] = (mbist_checkerboard & (position[0] ^ mbist_address[0])) ^ mbist_invert;
    end
  end

  // Take the memory test's requests while it runs
  logic        request_read;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;

  assign request_read = mbist_active ? mbist_select & mbist_read : read;
  assign request_write = mbist_active ? mbist_select & mbist_write : write;
  assign request_address = mbist_active ? mbist_address : address;
  assign request_data = mbist_active ? test_data : write_data;

  logic        enable_pin;
  logic        write_pin;
  logic        read_pin;
  logic        read_done;
  logic [7:0]  address_pin;
  logic [31:0] data_pin;
  logic [31:0] sram_data;

  // Drive the macro controls from free-running flops
  // They must fall in the cycle after an access, so they stay off the gated clocks.
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_pin <= 1'b0;
      write_pin <= 1'b0;
      read_pin <= 1'b0;
      read_done <= 1'b0;
    end else begin
      enable_pin <= request_read || request_write;
      write_pin <= request_write;
      read_pin <= request_read;
      read_done <= read_pin;
    end
  end

  // Gate the address, write data and read data clocks
  logic address_clk;
  logic data_clk;
  logic read_clk;

  chest_clock_gate u_address_clock_gate (
    .clk       (clk),
    .enable    (request_read || request_write || reset),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  chest_clock_gate u_data_clock_gate (
    .clk       (clk),
    .enable    (request_write || reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  chest_clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (read_done || reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // Load the address and data pins on an access
  always_ff @(posedge address_clk) begin
    address_pin <= request_address;
  end

  always_ff @(posedge data_clk) begin
    data_pin <= request_data;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable_pin),
    .A_WEN       (write_pin),
    .A_REN       (read_pin),
    .A_ADDR      (address_pin),
    .A_DIN       (data_pin),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Register the read data beside the macro when a read completes
  always_ff @(posedge read_clk) begin
    read_data <= sram_data;
  end

  // Compare the read register with the expected word
  // The result is clocked again after a failure, so that its fail flag lasts one cycle.
  logic check_clk;

  chest_clock_gate u_check_clock_gate (
    .clk       (clk),
    .enable    (mbist_compare || mbist_fail || reset),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  chest_mbist_check #(
    .WIDTH (32)
  ) u_check (
    .clk                 (check_clk),
    .compare             (mbist_compare),
    .expect_checkerboard (mbist_expect_checkerboard),
    .expect_parity       (mbist_expect_parity),
    .expect_invert       ({2{mbist_expect_invert}}),
    .word                (read_data),
    .fail                (mbist_fail),
    .fail_bit            (mbist_fail_bit)
  );

endmodule
