// Reference memory port
module chest_ref_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        bin_read,
  input  logic [8:0]  bin_word,
  output logic [63:0] bin_rdata,
  input  logic        host_reset,
  input  logic        host_request,
  input  logic        host_write,
  input  logic [9:0]  host_index,
  input  logic [31:0] host_wdata,
  input  logic [3:0]  host_wstrb,
  output logic        host_acknowledge,
  output logic [31:0] host_rdata,
  input  logic        mbist_active,
  input  logic        mbist_select,
  input  logic        mbist_read,
  input  logic [1:0]  mbist_write,
  input  logic [8:0]  mbist_address,
  input  logic        mbist_checkerboard,
  input  logic [1:0]  mbist_invert,
  input  logic        mbist_compare,
  input  logic        mbist_expect_checkerboard,
  input  logic        mbist_expect_parity,
  input  logic [1:0]  mbist_expect_invert,
  output logic        mbist_fail,
  output logic [5:0]  mbist_fail_bit
);

  logic        reset_previous;
  logic        host_issue;
  logic        read_issued;
  logic        read_accessed;
  logic        read_returned;
  logic        read_done;
  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;
  logic [8:0]  memory_address;
  logic [31:0] memory_data;
  logic [7:0]  memory_mask;
  logic [63:0] memory_rdata;
  logic [63:0] read_word;

  // Grant the host a cycle without a bin read
  // The host index, data and strobes hold from the request toggle to the
  // acknowledge, so they are used here without a copy.
  assign host_issue = (host_request != host_acknowledge)
                    & !bin_read
                    & !reset
                    & !host_reset
                    & !read_issued
                    & !read_accessed
                    & !read_returned;

  // Form the memory test's request
  // The write data register feeds both halves of the word, and the test's word repeats every
  // 32 bits. Its first mask half is the even bytes, its second the odd bytes.
  logic        test_read;
  logic        test_write;
  logic [31:0] test_data;
  logic [7:0]  test_mask;
  logic        pin_load;

  assign test_read = mbist_select & mbist_read;
  assign test_write = mbist_select & |mbist_write;
  assign test_mask = {4{mbist_write}};

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      test_data[position] = (mbist_checkerboard & (position[0] ^ mbist_address[0])) ^ mbist_invert[position[3]];
    end
  end

  assign pin_load = mbist_active ? test_read | test_write : bin_read | host_issue;

  // Drive the macro controls from free-running flops
  // They must fall in the cycle after an access, so they stay off the gated clocks.
  // The memory test's requests take the place of the bin and host requests while it runs.
  always_ff @(posedge clk) begin
    if (reset) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
      read_done <= 1'b0;
    end else if (mbist_active) begin
      memory_enable <= test_read | test_write;
      memory_write <= test_write;
      memory_read <= test_read;
      read_done <= memory_read;
    end else begin
      memory_enable <= bin_read | host_issue;
      memory_write <= host_issue & host_write;
      memory_read <= bin_read | (host_issue & !host_write);
      read_done <= memory_read;
    end
  end

  // Gate the pin, read word and host data clocks
  logic pin_clk;
  logic word_clk;
  logic host_clk;

  chest_clock_gate u_pin_clock_gate (
    .clk       (clk),
    .enable    (pin_load | reset),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  chest_clock_gate u_word_clock_gate (
    .clk       (clk),
    .enable    (read_done | reset),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  chest_clock_gate u_host_clock_gate (
    .clk       (clk),
    .enable    (read_returned | reset),
    .scan_en   (scan_en),
    .gated_clk (host_clk)
  );

  // Load the address, data and mask pins on an access
  always_ff @(posedge pin_clk) begin
    if (mbist_active) begin
      memory_address <= mbist_address;
      memory_data <= test_data;
      memory_mask <= test_mask;
    end else begin
      memory_address <= bin_read ? bin_word : host_index[9:1];
      memory_data <= host_wdata;
      memory_mask <= host_index[0] ? {host_wstrb, 4'b0000} : {4'b0000, host_wstrb};
    end
  end

  chest_ref_ram u_ref_ram (
    .clk         (clk),
    .enable      (memory_enable),
    .write       (memory_write),
    .read        (memory_read),
    .address     (memory_address),
    .write_data  ({memory_data, memory_data}),
    .byte_enable (memory_mask),
    .read_data   (memory_rdata)
  );

  // Register the macro output beside the macro when a read completes
  always_ff @(posedge word_clk) begin
    read_word <= memory_rdata;
  end

  assign bin_rdata = read_word;

  // Compare the read word with the expected word
  // The result is clocked again after a failure, so that its fail flag lasts one cycle.
  logic check_clk;

  chest_clock_gate u_check_clock_gate (
    .clk       (clk),
    .enable    (mbist_compare | mbist_fail | reset),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  chest_mbist_check #(
    .WIDTH    (64),
    .HALF_BIT (3)
  ) u_check (
    .clk                 (check_clk),
    .compare             (mbist_compare),
    .expect_checkerboard (mbist_expect_checkerboard),
    .expect_parity       (mbist_expect_parity),
    .expect_invert       (mbist_expect_invert),
    .word                (read_word),
    .fail                (mbist_fail),
    .fail_bit            (mbist_fail_bit)
  );

  // Track a host read through the macro
  always_ff @(posedge clk) begin
    if (reset | host_reset) begin
      read_issued <= 1'b0;
      read_accessed <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= host_issue & !host_write;
      read_accessed <= read_issued;
      read_returned <= read_accessed;
    end
  end

  // Pick the half word of the host bin
  always_ff @(posedge host_clk) begin
    if (read_returned) begin
      host_rdata <= host_index[0] ? read_word[63:32] : read_word[31:0];
    end
  end

  // Acknowledge writes at issue and reads on data
  // A write whose pin flops have loaded reaches the macro even if the core reset
  // rises next, so it is acknowledged at once. The core reset clears the
  // acknowledge only in its second cycle, so the first s_axi_aclk edge that sees
  // the reset still sees the acknowledge as it was and answers OKAY exactly for a
  // done access. A read still in the pipeline is dropped and answered SLVERR.
  always_ff @(posedge clk) begin
    reset_previous <= reset;
  end

  always_ff @(posedge clk) begin
    if (host_reset | (reset & reset_previous)) begin
      host_acknowledge <= 1'b0;
    end else if ((host_issue & host_write) | (read_returned & !reset)) begin
      host_acknowledge <= !host_acknowledge;
    end
  end

endmodule
