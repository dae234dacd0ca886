// Channel estimator

// Lanes of the configuration, set by its design description
`ifndef CHEST_LANES
`define CHEST_LANES 1
`endif

module chest #(
  parameter int LANES = `CHEST_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_valid,
  input  logic        sym_first,
  input  logic [11:0] sym_i,
  input  logic [11:0] sym_q,
  output logic        tap_valid,
  input  logic        tap_ready,
  output logic [31:0] tap_data,
  output logic [9:0]  tap_index,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int POINTS = 2 * LANES;

  // Four lanes take 256x64 working banks of two points a word
  localparam int WORD_POINTS = LANES == 4 ? 2 : 1;
  localparam int ADDRESS_BITS = LANES == 4 ? 7 : 8;

  // Resets
  logic reset;
  logic axi_reset;

  chest_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  chest_reset_sync u_axi_reset_sync (
    .clk       (s_axi_aclk),
    .reset_n   (s_axi_aresetn),
    .test_mode (test_mode),
    .reset     (axi_reset)
  );

  // Settings and status between the domains
  logic        set_enable;
  logic [9:0]  set_mask0_start;
  logic [9:0]  set_mask0_end;
  logic [9:0]  set_mask1_start;
  logic [9:0]  set_mask1_end;
  logic [9:0]  set_win_start;
  logic [3:0]  set_win_log2;
  logic [7:0]  set_threshold;
  logic [2:0]  set_avg_shift;
  logic [31:0] set_sigma2;
  logic [3:0]  set_ref_shift;
  logic        status_busy;
  logic        status_avg_full;
  logic [15:0] status_fields;
  logic [15:0] status_drops;
  logic [15:0] status_restarts;
  logic [15:0] status_latency;
  logic        event_done;
  logic        event_overrun;
  logic        event_restart;
  logic        event_overflow;
  logic        event_start;

  // AXI slave and registers
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        reply_valid;
  logic [1:0]  reply_code;
  logic [31:0] reply_rdata;
  logic        host_request;
  logic        host_write;
  logic [9:0]  host_index;
  logic [31:0] host_wdata;
  logic [3:0]  host_wstrb;
  logic        host_acknowledge;
  logic [31:0] host_rdata;

  // Memory test control and status
  logic [12:0] set_mbist_memories;
  logic        mbist_start;
  logic        mbist_active;
  logic        mbist_average;
  logic        mbist_done;
  logic        mbist_pass;
  logic [12:0] mbist_failed;
  logic        mbist_first_valid;
  logic [3:0]  mbist_first_memory;
  logic [8:0]  mbist_first_address;
  logic [3:0]  mbist_first_element;
  logic [5:0]  mbist_first_bit;

  chest_axi_slave u_axi_slave (
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .test_mode     (test_mode),
    .axi_reset     (axi_reset),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_word   (access_word),
    .access_wdata  (access_wdata),
    .access_wstrb  (access_wstrb),
    .reply_valid   (reply_valid),
    .reply_code    (reply_code),
    .reply_rdata   (reply_rdata)
  );

  chest_regs #(
    .LANES (LANES)
  ) u_regs (
    .s_axi_aclk          (s_axi_aclk),
    .axi_reset           (axi_reset),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_word         (access_word),
    .access_wdata        (access_wdata),
    .access_wstrb        (access_wstrb),
    .reply_valid         (reply_valid),
    .reply_code          (reply_code),
    .reply_rdata         (reply_rdata),
    .set_enable          (set_enable),
    .set_mask0_start     (set_mask0_start),
    .set_mask0_end       (set_mask0_end),
    .set_mask1_start     (set_mask1_start),
    .set_mask1_end       (set_mask1_end),
    .set_win_start       (set_win_start),
    .set_win_log2        (set_win_log2),
    .set_threshold       (set_threshold),
    .set_avg_shift       (set_avg_shift),
    .set_sigma2          (set_sigma2),
    .set_ref_shift       (set_ref_shift),
    .core_reset          (reset),
    .status_busy         (status_busy),
    .status_avg_full     (status_avg_full),
    .status_fields       (status_fields),
    .status_drops        (status_drops),
    .status_restarts     (status_restarts),
    .status_latency      (status_latency),
    .event_done          (event_done),
    .event_overrun       (event_overrun),
    .event_restart       (event_restart),
    .event_overflow      (event_overflow),
    .event_start         (event_start),
    .host_request        (host_request),
    .host_write          (host_write),
    .host_index          (host_index),
    .host_wdata          (host_wdata),
    .host_wstrb          (host_wstrb),
    .host_acknowledge    (host_acknowledge),
    .host_rdata          (host_rdata),
    .set_mbist_memories  (set_mbist_memories),
    .mbist_start         (mbist_start),
    .mbist_busy          (mbist_active),
    .mbist_done          (mbist_done),
    .mbist_pass          (mbist_pass),
    .mbist_failed        (mbist_failed),
    .mbist_first_valid   (mbist_first_valid),
    .mbist_first_memory  (mbist_first_memory),
    .mbist_first_address (mbist_first_address),
    .mbist_first_element (mbist_first_element),
    .mbist_first_bit     (mbist_first_bit),
    .irq                 (irq)
  );

  // Memory test controller
  // Memories 0 to 3 are buffer 0's banks, 4 to 7 buffer 1's, 8 the reference and 9 to 12 the
  // average banks.
  logic [12:0]      mbist_select;
  logic             mbist_read;
  logic [1:0]       mbist_write;
  logic [8:0]       mbist_address;
  logic             mbist_checkerboard;
  logic [1:0]       mbist_invert;
  logic [12:0]      mbist_compare;
  logic             mbist_expect_checkerboard;
  logic             mbist_expect_parity;
  logic [1:0]       mbist_expect_invert;
  logic [12:0]      mbist_fail;
  logic [12:0][5:0] mbist_fail_bit;

  chest_mbist #(
    .LANES (LANES)
  ) u_mbist (
    .clk                 (clk),
    .reset               (reset),
    .axi_reset           (axi_reset),
    .scan_en             (scan_en),
    .start               (mbist_start),
    .start_memories      (set_mbist_memories),
    .active              (mbist_active),
    .average             (mbist_average),
    .select              (mbist_select),
    .read                (mbist_read),
    .write               (mbist_write),
    .address             (mbist_address),
    .checkerboard        (mbist_checkerboard),
    .invert              (mbist_invert),
    .compare             (mbist_compare),
    .expect_checkerboard (mbist_expect_checkerboard),
    .expect_parity       (mbist_expect_parity),
    .expect_invert       (mbist_expect_invert),
    .memory_fail         (mbist_fail),
    .memory_fail_bit     (mbist_fail_bit),
    .done                (mbist_done),
    .pass                (mbist_pass),
    .failed              (mbist_failed),
    .first_valid         (mbist_first_valid),
    .first_memory        (mbist_first_memory),
    .first_address       (mbist_first_address),
    .first_element       (mbist_first_element),
    .first_bit           (mbist_first_bit)
  );

  // Sequencer
  logic [9:0]  mask0_start;
  logic [9:0]  mask0_end;
  logic [9:0]  mask1_start;
  logic [9:0]  mask1_end;
  logic [3:0]  win_log2;
  logic [7:0]  threshold;
  logic [2:0]  avg_shift;
  logic [31:0] sigma2;
  logic [3:0]  ref_shift;
  logic        field_sync;
  logic        capture_start;
  logic        capturing;
  logic        capture_busy;
  logic        last_symbol;
  logic        capture_done;
  logic        transform_start;
  logic        inverse;
  logic [9:0]  schedule;
  logic        perbin_start;
  logic        perbin_buffer;
  logic [9:0]  perbin_base;
  logic [3:0]  perbin_log2;
  logic        agu_busy;
  logic        xbar_busy;
  logic        bin_buffer;
  logic [1:0]  bin_mode;
  logic        pass_start;
  logic        bin_busy;
  logic        bin_result_valid;
  logic        bin_saturated;
  logic        tap_start;
  logic        tap_done;
  logic        lane_enable;
  logic        bin_enable;
  logic        tap_enable;
  logic        write_valid;
  logic        lane_saturated;

  chest_sequencer u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .axi_reset       (axi_reset),
    .scan_en         (scan_en),
    .set_enable      (set_enable),
    .mbist_active    (mbist_active),
    .set_mask0_start (set_mask0_start),
    .set_mask0_end   (set_mask0_end),
    .set_mask1_start (set_mask1_start),
    .set_mask1_end   (set_mask1_end),
    .set_win_start   (set_win_start),
    .set_win_log2    (set_win_log2),
    .set_threshold   (set_threshold),
    .set_avg_shift   (set_avg_shift),
    .set_sigma2      (set_sigma2),
    .set_ref_shift   (set_ref_shift),
    .mask0_start     (mask0_start),
    .mask0_end       (mask0_end),
    .mask1_start     (mask1_start),
    .mask1_end       (mask1_end),
    .win_log2        (win_log2),
    .threshold       (threshold),
    .avg_shift       (avg_shift),
    .sigma2          (sigma2),
    .ref_shift       (ref_shift),
    .field_sync      (field_sync),
    .capture_start   (capture_start),
    .capturing       (capturing),
    .capture_busy    (capture_busy),
    .last_symbol     (last_symbol),
    .capture_done    (capture_done),
    .transform_start (transform_start),
    .inverse         (inverse),
    .schedule        (schedule),
    .perbin_start    (perbin_start),
    .perbin_buffer   (perbin_buffer),
    .perbin_base     (perbin_base),
    .perbin_log2     (perbin_log2),
    .agu_busy        (agu_busy),
    .transform_write (write_valid),
    .lane_saturated  (lane_saturated),
    .xbar_busy       (xbar_busy),
    .bin_buffer      (bin_buffer),
    .bin_mode        (bin_mode),
    .pass_start      (pass_start),
    .bin_busy        (bin_busy),
    .bin_out_valid   (bin_result_valid),
    .bin_saturated   (bin_saturated),
    .tap_start       (tap_start),
    .tap_done        (tap_done),
    .lane_enable     (lane_enable),
    .bin_enable      (bin_enable),
    .tap_enable      (tap_enable),
    .status_busy     (status_busy),
    .status_fields   (status_fields),
    .status_drops    (status_drops),
    .status_restarts (status_restarts),
    .status_latency  (status_latency),
    .event_done      (event_done),
    .event_overrun   (event_overrun),
    .event_restart   (event_restart),
    .event_overflow  (event_overflow),
    .event_start     (event_start)
  );

  // Address generation
  logic                     read_valid;
  logic                     read_transform;
  logic                     read_buffer;
  logic [POINTS-1:0][9:0]   read_position;
  logic                     write_buffer;
  logic [POINTS-1:0][9:0]   write_position;
  logic [LANES-1:0][8:0]    twiddle_index;
  logic                     shift;

  chest_agu #(
    .LANES (LANES)
  ) u_agu (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .transform_start (transform_start),
    .inverse         (inverse),
    .schedule        (schedule),
    .perbin_start    (perbin_start),
    .perbin_buffer   (perbin_buffer),
    .perbin_base     (perbin_base),
    .perbin_log2     (perbin_log2),
    .busy            (agu_busy),
    .read_valid      (read_valid),
    .read_transform  (read_transform),
    .read_buffer     (read_buffer),
    .read_position   (read_position),
    .write_valid     (write_valid),
    .write_buffer    (write_buffer),
    .write_position  (write_position),
    .twiddle_index   (twiddle_index),
    .shift           (shift)
  );

  // Butterfly lanes, each with its own twiddle table and clock gate
  logic [POINTS-1:0][31:0] lane_operand;
  logic [POINTS-1:0][31:0] lane_result;
  logic [LANES-1:0]        lane_clamped;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    logic        lane_clk;
    logic [31:0] twiddle;

    chest_clock_gate u_lane_clock_gate (
      .clk       (clk),
      .enable    (lane_enable || reset),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    chest_twiddle u_twiddle (
      .clk     (lane_clk),
      .inverse (inverse),
      .index   (twiddle_index[lane]),
      .twiddle (twiddle)
    );

    chest_lane u_butterfly (
      .clk          (lane_clk),
      .shift        (shift),
      .upper        (lane_operand[2*lane]),
      .lower        (lane_operand[2*lane+1]),
      .twiddle      (twiddle),
      .upper_result (lane_result[2*lane]),
      .lower_result (lane_result[2*lane+1]),
      .saturated    (lane_clamped[lane])
    );
  end

  assign lane_saturated = |lane_clamped;

  // Capture
  logic        capture_clk;
  logic        capture_clock_enable;
  logic        capture_write;
  logic [9:0]  capture_position;
  logic [31:0] capture_data;

  chest_clock_gate u_capture_clock_gate (
    .clk       (clk),
    .enable    (capture_clock_enable || reset),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  chest_capture u_capture (
    .clk            (clk),
    .capture_clk    (capture_clk),
    .reset          (reset),
    .sym_valid      (sym_valid),
    .sym_first      (sym_first),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .field_sync     (field_sync),
    .start          (capture_start),
    .mask0_start    (mask0_start),
    .mask0_end      (mask0_end),
    .mask1_start    (mask1_start),
    .mask1_end      (mask1_end),
    .capturing      (capturing),
    .busy           (capture_busy),
    .clock_enable   (capture_clock_enable),
    .last_symbol    (last_symbol),
    .done           (capture_done),
    .write          (capture_write),
    .write_position (capture_position),
    .write_data     (capture_data)
  );

  // Per-bin unit and reference memory
  logic        bin_clk;
  logic        bin_valid;
  logic [9:0]  bin_index;
  logic [31:0] bin_data;
  logic [9:0]  bin_result_index;
  logic [31:0] bin_result_data;
  logic        ref_read;
  logic [8:0]  ref_word;
  logic [63:0] ref_rdata;

  chest_clock_gate u_bin_clock_gate (
    .clk       (clk),
    .enable    (bin_enable || reset),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  // Gate the average banks and their pin registers apart from the per-bin unit
  // A memory test opens this gate alone, because the per-bin unit's 2,100 flip-flops
  // would otherwise put every group of the test over the power-virus power.
  logic average_clk;

  chest_clock_gate u_average_clock_gate (
    .clk       (clk),
    .enable    (bin_enable || mbist_average || reset),
    .scan_en   (scan_en),
    .gated_clk (average_clk)
  );

  chest_bin u_bin (
    .clk                       (bin_clk),
    .average_clk               (average_clk),
    .reset                     (reset),
    .mode                      (bin_mode),
    .pass_start                (pass_start),
    .in_valid                  (bin_valid),
    .in_index                  (bin_index),
    .in_data                   (bin_data),
    .out_valid                 (bin_result_valid),
    .out_index                 (bin_result_index),
    .out_data                  (bin_result_data),
    .busy                      (bin_busy),
    .ref_shift                 (ref_shift),
    .win_log2                  (win_log2),
    .threshold                 (threshold),
    .avg_shift                 (avg_shift),
    .sigma2                    (sigma2),
    .ref_read                  (ref_read),
    .ref_word                  (ref_word),
    .ref_rdata                 (ref_rdata),
    .saturated                 (bin_saturated),
    .avg_full                  (status_avg_full),
    .mbist_active              (mbist_active),
    .mbist_select              (mbist_select[12:9]),
    .mbist_read                (mbist_read),
    .mbist_write               (|mbist_write),
    .mbist_address             (mbist_address[7:0]),
    .mbist_checkerboard        (mbist_checkerboard),
    .mbist_invert              (mbist_invert[1]),
    .mbist_compare             (mbist_compare[12:9]),
    .mbist_expect_checkerboard (mbist_expect_checkerboard),
    .mbist_expect_parity       (mbist_expect_parity),
    .mbist_expect_invert       (mbist_expect_invert[0]),
    .mbist_fail                (mbist_fail[12:9]),
    .mbist_fail_bit            (mbist_fail_bit[12:9])
  );

  chest_ref_port u_ref_port (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .bin_read                  (ref_read),
    .bin_word                  (ref_word),
    .bin_rdata                 (ref_rdata),
    .host_reset                (axi_reset),
    .host_request              (host_request),
    .host_write                (host_write),
    .host_index                (host_index),
    .host_wdata                (host_wdata),
    .host_wstrb                (host_wstrb),
    .host_acknowledge          (host_acknowledge),
    .host_rdata                (host_rdata),
    .mbist_active              (mbist_active),
    .mbist_select              (mbist_select[8]),
    .mbist_read                (mbist_read),
    .mbist_write               (mbist_write),
    .mbist_address             (mbist_address),
    .mbist_checkerboard        (mbist_checkerboard),
    .mbist_invert              (mbist_invert),
    .mbist_compare             (mbist_compare[8]),
    .mbist_expect_checkerboard (mbist_expect_checkerboard),
    .mbist_expect_parity       (mbist_expect_parity),
    .mbist_expect_invert       (mbist_expect_invert),
    .mbist_fail                (mbist_fail[8]),
    .mbist_fail_bit            (mbist_fail_bit[8])
  );

  // Tap output
  logic        tap_clk;
  logic        tap_read;
  logic [9:0]  tap_position;
  logic        tap_read_valid;
  logic [31:0] tap_read_data;

  chest_clock_gate u_tap_clock_gate (
    .clk       (clk),
    .enable    (tap_enable || reset),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  chest_tap_out u_tap_out (
    .clk           (tap_clk),
    .reset         (reset),
    .start         (tap_start),
    .read          (tap_read),
    .read_position (tap_position),
    .read_valid    (tap_read_valid),
    .read_data     (tap_read_data),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .tap_data      (tap_data),
    .tap_index     (tap_index),
    .done          (tap_done)
  );

  // Crossbar and working buffers
  logic [8*WORD_POINTS-1:0]             bank_read;
  logic [8*WORD_POINTS-1:0]             bank_write;
  logic [7:0][ADDRESS_BITS-1:0]         bank_address;
  logic [7:0][32*WORD_POINTS-1:0]       bank_write_data;
  logic [7:0][32*WORD_POINTS-1:0]       bank_read_data;

  chest_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_transform   (read_transform),
    .read_buffer      (read_buffer),
    .read_position    (read_position),
    .write_valid      (write_valid),
    .write_buffer     (write_buffer),
    .write_position   (write_position),
    .lane_operand     (lane_operand),
    .lane_result      (lane_result),
    .bin_buffer       (bin_buffer),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_data         (bin_data),
    .bin_result_valid (bin_result_valid),
    .bin_result_index (bin_result_index),
    .bin_result_data  (bin_result_data),
    .capture_write    (capture_write),
    .capture_position (capture_position),
    .capture_data     (capture_data),
    .tap_read         (tap_read),
    .tap_position     (tap_position),
    .tap_valid        (tap_read_valid),
    .tap_data         (tap_read_data),
    .busy             (xbar_busy),
    .bank_read        (bank_read),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_write_data  (bank_write_data),
    .bank_read_data   (bank_read_data)
  );

  // Take a test write by halves where a word holds two points, else as one
  // A memory without a mask writes with the second half's polarity and expects the first half's,
  // both ~D throughout element 12.
  logic [WORD_POINTS-1:0] bank_test_write;
  logic [WORD_POINTS-1:0] bank_test_invert;
  logic [WORD_POINTS-1:0] bank_test_expect;

  assign bank_test_write = WORD_POINTS == 2 ? WORD_POINTS'(mbist_write) : WORD_POINTS'(|mbist_write);
  assign bank_test_invert = WORD_POINTS == 2 ? WORD_POINTS'(mbist_invert) : WORD_POINTS'(mbist_invert[1]);
  assign bank_test_expect = WORD_POINTS'(mbist_expect_invert);

  chest_bank_ram u_buf0_bank0 (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .read                      (bank_read[WORD_POINTS*0 +: WORD_POINTS]),
    .write                     (bank_write[WORD_POINTS*0 +: WORD_POINTS]),
    .address                   (bank_address[0]),
    .write_data                (bank_write_data[0]),
    .read_data                 (bank_read_data[0]),
    .mbist_active              (mbist_active),
    .mbist_select              (mbist_select[0]),
    .mbist_read                (mbist_read),
    .mbist_write               (bank_test_write),
    .mbist_address             (mbist_address[ADDRESS_BITS-1:0]),
    .mbist_checkerboard        (mbist_checkerboard),
    .mbist_invert              (bank_test_invert),
    .mbist_compare             (mbist_compare[0]),
    .mbist_expect_checkerboard (mbist_expect_checkerboard),
    .mbist_expect_parity       (mbist_expect_parity),
    .mbist_expect_invert       (bank_test_expect),
    .mbist_fail                (mbist_fail[0]),
    .mbist_fail_bit            (mbist_fail_bit[0])
  );

  chest_bank_ram u_buf0_bank1 (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .read                      (bank_read[WORD_POINTS*1 +: WORD_POINTS]),
    .write                     (bank_write[WORD_POINTS*1 +: WORD_POINTS]),
    .address                   (bank_address[1]),
    .write_data                (bank_write_data[1]),
    .read_data                 (bank_read_data[1]),
    .mbist_active              (mbist_active),
    .mbist_select              (mbist_select[1]),
    .mbist_read                (mbist_read),
    .mbist_write               (bank_test_write),
    .mbist_address             (mbist_address[ADDRESS_BITS-1:0]),
    .mbist_checkerboard        (mbist_checkerboard),
    .mbist_invert              (bank_test_invert),
    .mbist_compare             (mbist_compare[1]),
    .mbist_expect_checkerboard (mbist_expect_checkerboard),
    .mbist_expect_parity       (mbist_expect_parity),
    .mbist_expect_invert       (bank_test_expect),
    .mbist_fail                (mbist_fail[1]),
    .mbist_fail_bit            (mbist_fail_bit[1])
  );

  chest_bank_ram u_buf0_bank2 (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .read                      (bank_read[WORD_POINTS*2 +: WORD_POINTS]),
    .write                     (bank_write[WORD_POINTS*2 +: WORD_POINTS]),
    .address                   (bank_address[2]),
    .write_data                (bank_write_data[2]),
    .read_data                 (bank_read_data[2]),
    .mbist_active              (mbist_active),
    .mbist_select              (mbist_select[2]),
    .mbist_read                (mbist_read),
    .mbist_write               (bank_test_write),
    .mbist_address             (mbist_address[ADDRESS_BITS-1:0]),
    .mbist_checkerboard        (mbist_checkerboard),
    .mbist_invert              (bank_test_invert),
    .mbist_compare             (mbist_compare[2]),
    .mbist_expect_checkerboard (mbist_expect_checkerboard),
    .mbist_expect_parity       (mbist_expect_parity),
    .mbist_expect_invert       (bank_test_expect),
    .mbist_fail                (mbist_fail[2]),
    .mbist_fail_bit            (mbist_fail_bit[2])
  );

  chest_bank_ram u_buf0_bank3 (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .read                      (bank_read[WORD_POINTS*3 +: WORD_POINTS]),
    .write                     (bank_write[WORD_POINTS*3 +: WORD_POINTS]),
    .address                   (bank_address[3]),
    .write_data                (bank_write_data[3]),
    .read_data                 (bank_read_data[3]),
    .mbist_active              (mbist_active),
    .mbist_select              (mbist_select[3]),
    .mbist_read                (mbist_read),
    .mbist_write               (bank_test_write),
    .mbist_address             (mbist_address[ADDRESS_BITS-1:0]),
    .mbist_checkerboard        (mbist_checkerboard),
    .mbist_invert              (bank_test_invert),
    .mbist_compare             (mbist_compare[3]),
    .mbist_expect_checkerboard (mbist_expect_checkerboard),
    .mbist_expect_parity       (mbist_expect_parity),
    .mbist_expect_invert       (bank_test_expect),
    .mbist_fail                (mbist_fail[3]),
    .mbist_fail_bit            (mbist_fail_bit[3])
  );

  chest_bank_ram u_buf1_bank0 (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .read                      (bank_read[WORD_POINTS*4 +: WORD_POINTS]),
    .write                     (bank_write[WORD_POINTS*4 +: WORD_POINTS]),
    .address                   (bank_address[4]),
    .write_data                (bank_write_data[4]),
    .read_data                 (bank_read_data[4]),
    .mbist_active              (mbist_active),
    .mbist_select              (mbist_select[4]),
    .mbist_read                (mbist_read),
    .mbist_write               (bank_test_write),
    .mbist_address             (mbist_address[ADDRESS_BITS-1:0]),
    .mbist_checkerboard        (mbist_checkerboard),
    .mbist_invert              (bank_test_invert),
    .mbist_compare             (mbist_compare[4]),
    .mbist_expect_checkerboard (mbist_expect_checkerboard),
    .mbist_expect_parity       (mbist_expect_parity),
    .mbist_expect_invert       (bank_test_expect),
    .mbist_fail                (mbist_fail[4]),
    .mbist_fail_bit            (mbist_fail_bit[4])
  );

  chest_bank_ram u_buf1_bank1 (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .read                      (bank_read[WORD_POINTS*5 +: WORD_POINTS]),
    .write                     (bank_write[WORD_POINTS*5 +: WORD_POINTS]),
    .address                   (bank_address[5]),
    .write_data                (bank_write_data[5]),
    .read_data                 (bank_read_data[5]),
    .mbist_active              (mbist_active),
    .mbist_select              (mbist_select[5]),
    .mbist_read                (mbist_read),
    .mbist_write               (bank_test_write),
    .mbist_address             (mbist_address[ADDRESS_BITS-1:0]),
    .mbist_checkerboard        (mbist_checkerboard),
    .mbist_invert              (bank_test_invert),
    .mbist_compare             (mbist_compare[5]),
    .mbist_expect_checkerboard (mbist_expect_checkerboard),
    .mbist_expect_parity       (mbist_expect_parity),
    .mbist_expect_invert       (bank_test_expect),
    .mbist_fail                (mbist_fail[5]),
    .mbist_fail_bit            (mbist_fail_bit[5])
  );

  chest_bank_ram u_buf1_bank2 (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .read                      (bank_read[WORD_POINTS*6 +: WORD_POINTS]),
    .write                     (bank_write[WORD_POINTS*6 +: WORD_POINTS]),
    .address                   (bank_address[6]),
    .write_data                (bank_write_data[6]),
    .read_data                 (bank_read_data[6]),
    .mbist_active              (mbist_active),
    .mbist_select              (mbist_select[6]),
    .mbist_read                (mbist_read),
    .mbist_write               (bank_test_write),
    .mbist_address             (mbist_address[ADDRESS_BITS-1:0]),
    .mbist_checkerboard        (mbist_checkerboard),
    .mbist_invert              (bank_test_invert),
    .mbist_compare             (mbist_compare[6]),
    .mbist_expect_checkerboard (mbist_expect_checkerboard),
    .mbist_expect_parity       (mbist_expect_parity),
    .mbist_expect_invert       (bank_test_expect),
    .mbist_fail                (mbist_fail[6]),
    .mbist_fail_bit            (mbist_fail_bit[6])
  );

  chest_bank_ram u_buf1_bank3 (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .read                      (bank_read[WORD_POINTS*7 +: WORD_POINTS]),
    .write                     (bank_write[WORD_POINTS*7 +: WORD_POINTS]),
    .address                   (bank_address[7]),
    .write_data                (bank_write_data[7]),
    .read_data                 (bank_read_data[7]),
    .mbist_active              (mbist_active),
    .mbist_select              (mbist_select[7]),
    .mbist_read                (mbist_read),
    .mbist_write               (bank_test_write),
    .mbist_address             (mbist_address[ADDRESS_BITS-1:0]),
    .mbist_checkerboard        (mbist_checkerboard),
    .mbist_invert              (bank_test_invert),
    .mbist_compare             (mbist_compare[7]),
    .mbist_expect_checkerboard (mbist_expect_checkerboard),
    .mbist_expect_parity       (mbist_expect_parity),
    .mbist_expect_invert       (bank_test_expect),
    .mbist_fail                (mbist_fail[7]),
    .mbist_fail_bit            (mbist_fail_bit[7])
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
