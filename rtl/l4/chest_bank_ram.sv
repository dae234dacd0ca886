// Working buffer bank of two points a word

module chest_bank_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  read,
  input  logic [1:0]  write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        mbist_active,
  input  logic        mbist_select,
  input  logic        mbist_read,
  input  logic [1:0]  mbist_write,
  input  logic [6:0]  mbist_address,
  input  logic        mbist_checkerboard,
  input  logic [1:0]  mbist_invert,
  input  logic        mbist_compare,
  input  logic        mbist_expect_checkerboard,
  input  logic        mbist_expect_parity,
  input  logic [1:0]  mbist_expect_invert,
  output logic        mbist_fail,
  output logic [5:0]  mbist_fail_bit
);

  // Form the memory test's word, solid or checkerboard
  logic [63:0] test_data;

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      test_data[position] = (mbist_checkerboard & (position[0] ^ mbist_address[0])) ^ mbist_invert[position / 32];
    end
  end

  // Take the memory test's requests while it runs
  // A test read takes both halves, and a test write takes the halves of its mask. A test
  // write loads both data halves, so that a mask bit stuck at 1 writes a changed word.
  logic [1:0]  request_read;
  logic [1:0]  request_write;
  logic [1:0]  request_load;
  logic [6:0]  request_address;
  logic [63:0] request_data;

  assign request_read = mbist_active ? {2{mbist_select & mbist_read}} : read;
  assign request_write = mbist_active ? {2{mbist_select}} & mbist_write : write;
  assign request_load = mbist_active ? {2{mbist_select & |mbist_write}} : write;
  assign request_address = mbist_active ? mbist_address : address;
  assign request_data = mbist_active ? test_data : write_data;

  logic        enable_pin;
  logic        write_pin;
  logic        read_pin;
  logic [1:0]  mask_pin;
  logic [1:0]  read_half;
  logic [1:0]  read_done;
  logic [6:0]  address_pin;
  logic [63:0] data_pin;
  logic [63:0] sram_data;

  // Drive the macro controls and the bit mask from free-running flops
  // They must fall in the cycle after an access, so they stay off the gated clocks.
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_pin <= 1'b0;
      write_pin <= 1'b0;
      read_pin <= 1'b0;
      mask_pin <= '0;
      read_half <= '0;
      read_done <= '0;
    end else begin
      enable_pin <= |request_read || |request_write;
      write_pin <= |request_write;
      read_pin <= |request_read;
      mask_pin <= request_write;
      read_half <= request_read;
      read_done <= read_half;
    end
  end

  // Gate the address clock, and the write data and read data clocks by half word
  logic address_clk;
  logic data_low_clk;
  logic data_high_clk;
  logic read_low_clk;
  logic read_high_clk;

  chest_clock_gate u_address_clock_gate (
    .clk       (clk),
    .enable    (|request_read || |request_write || reset),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  chest_clock_gate u_data_low_clock_gate (
    .clk       (clk),
    .enable    (request_load[0] || reset),
    .scan_en   (scan_en),
    .gated_clk (data_low_clk)
  );

  chest_clock_gate u_data_high_clock_gate (
    .clk       (clk),
    .enable    (request_load[1] || reset),
    .scan_en   (scan_en),
    .gated_clk (data_high_clk)
  );

  chest_clock_gate u_read_low_clock_gate (
    .clk       (clk),
    .enable    (read_done[0] || reset),
    .scan_en   (scan_en),
    .gated_clk (read_low_clk)
  );

  chest_clock_gate u_read_high_clock_gate (
    .clk       (clk),
    .enable    (read_done[1] || reset),
    .scan_en   (scan_en),
    .gated_clk (read_high_clk)
  );

  // Load the address and data pins on an access
  always_ff @(posedge address_clk) begin
    address_pin <= request_address;
  end

  always_ff @(posedge data_low_clk) begin
    data_pin[31:0] <= request_data[31:0];
  end

  always_ff @(posedge data_high_clk) begin
    data_pin[63:32] <= request_data[63:32];
  end

  // Write one point through the bit mask, or the whole word
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable_pin),
    .A_WEN       (write_pin),
    .A_REN       (read_pin),
    .A_ADDR      ({1'b0, address_pin}),
    .A_DIN       (data_pin),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_data),
    .A_BM        ({{32{mask_pin[1]}}, {32{mask_pin[0]}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Register each half of the read data beside the macro when its read completes
  always_ff @(posedge read_low_clk) begin
    read_data[31:0] <= sram_data[31:0];
  end

  always_ff @(posedge read_high_clk) begin
    read_data[63:32] <= sram_data[63:32];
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
    .WIDTH    (64),
    .HALF_BIT (5)
  ) u_check (
    .clk                 (check_clk),
    .compare             (mbist_compare),
    .expect_checkerboard (mbist_expect_checkerboard),
    .expect_parity       (mbist_expect_parity),
    .expect_invert       (mbist_expect_invert),
    .word                (read_data),
    .fail                (mbist_fail),
    .fail_bit            (mbist_fail_bit)
  );

endmodule
