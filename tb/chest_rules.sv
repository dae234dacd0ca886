// Internal design rules

// Crossbar rules
// Take the lanes from the bench's define, as the testbench does, and fail where the crossbar
// was built with others. At four lanes bank_read has a bit for each half word.
module chest_xbar_rules #(
`ifdef CHEST_LANES
  parameter int LANES = `CHEST_LANES,
`else
  parameter int LANES = 1,
`endif
  parameter int DESIGN_LANES = LANES,
  parameter int WORD_POINTS = LANES == 4 ? 2 : 1
) (
  input logic                     clk,
  input logic                     reset,
  input logic                     read_valid,
  input logic                     read_transform,
  input logic                     write_valid,
  input logic                     tap_read,
  input logic [8*WORD_POINTS-1:0] bank_read
);

  // Check the lanes
  initial begin
    if (DESIGN_LANES != LANES) $error("the crossbar has %0d lanes, the bench %0d", DESIGN_LANES, LANES);
  end

  // Arm at the first reset
  // A random start state can hold any pipeline contents, so every check waits until a reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  // Count the points that the requests read
  int points_read;

  always_comb begin
    points_read = 0;
    if (read_valid) begin
      points_read += read_transform ? 2 * LANES : 1;
    end
    if (tap_read) begin
      points_read += 1;
    end
  end

  bank_read_used: assert property (@(posedge clk) disable iff (!armed || reset !== 1'b0)
    $countones(bank_read) <= points_read)
    else $error("a working bank is read for no point that is used");

  // Count the groups between their read and their lane write
  int groups_in_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      groups_in_flight <= 0;
    end else begin
      groups_in_flight <= groups_in_flight + int'(read_valid && read_transform) - int'(write_valid);
    end
  end

  lane_write_issued: assert property (@(posedge clk) disable iff (!armed || reset !== 1'b0)
    write_valid |-> groups_in_flight > 0)
    else $error("a lane write belongs to no group read since the reset");

endmodule

// Address generator rules
module chest_agu_rules #(
  parameter int DEPTH = 7
) (
  input logic           clk,
  input logic           reset,
  input logic [DEPTH:0] pipe_valid,
  input logic [3:0]     write_stage,
  input logic           write_buffer
);

  // Arm at the first reset
  /* verilator lint_off PROCASSINIT */
  logic armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  write_target_held: assert property (@(posedge clk) disable iff (!armed || reset !== 1'b0)
    (write_stage != $past(write_stage) || write_buffer != $past(write_buffer)) |-> $past(|pipe_valid))
    else $error("the lane write stage or buffer changed with no lane result in flight");

endmodule

// Per-bin unit rules
module chest_bin_rules (
  input logic        clk,
  input logic        reset,
  input logic [1:0]  mode,
  input logic        in_valid,
  input logic        ref_read,
  input logic [41:0] total,
  input logic        fold_read,
  input logic [3:0]  avg_read,
  input logic        mbist_active
);

  localparam logic [1:0] REFMUL = 2'd0;
  localparam logic [1:0] WINDOW = 2'd1;
  localparam logic [1:0] FOLD   = 2'd3;

  // Arm at the first reset
  /* verilator lint_off PROCASSINIT */
  logic armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  reference_read_in_multiply: assert property (@(posedge clk) disable iff (!armed || reset !== 1'b0)
    ref_read |-> $past(in_valid && mode == REFMUL))
    else $error("the reference memory is read outside a bin of the reference multiply");

  noise_sum_in_window: assert property (@(posedge clk) disable iff (!armed || reset !== 1'b0)
    total != $past(total) |-> $past(mode == WINDOW))
    else $error("the noise floor sum changed outside the window pass");

  // Leave the memory test's reads alone, since the test reads every average bank at once
  average_read_in_fold: assert property (@(posedge clk) disable iff (!armed || reset !== 1'b0)
    avg_read != 4'b0000 && !mbist_active |-> mode == FOLD && fold_read && $onehot(avg_read))
    else $error("an average bank is read outside a fold that blends into the average");

endmodule

// Reference port rules
module chest_ref_port_rules (
  input logic clk,
  input logic reset,
  input logic memory_write,
  input logic memory_read
);

  // Arm at the first reset
  /* verilator lint_off PROCASSINIT */
  logic armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  reference_write_alone: assert property (@(posedge clk) disable iff (!armed || reset !== 1'b0)
    memory_write |-> !memory_read)
    else $error("a reference memory write also reads the memory");

endmodule

// Sequencer rules
module chest_sequencer_rules (
  input logic        clk,
  input logic        reset,
  input logic        estimate_first_cycle,
  input logic        estimate_running,
  input logic        overflow,
  input logic [15:0] capture_latency,
  input logic [15:0] estimate_latency
);

  // Arm at the first reset
  /* verilator lint_off PROCASSINIT */
  logic armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  // Accept a fall that a reset caused, since a random start can pulse the synchronized reset
  // before the reset pin reaches it.
  overflow_cleared_at_start: assert property (@(posedge clk) disable iff (!armed || reset !== 1'b0)
    $fell(overflow) |-> $past(reset || estimate_first_cycle))
    else $error("the overflow flag was cleared other than as FWD1 starts");

  latency_taken_at_start: assert property (@(posedge clk) disable iff (!armed || reset !== 1'b0)
    estimate_running |-> estimate_latency == capture_latency)
    else $error("the latency count of the estimate was not taken over as FWD1 started");

endmodule

// Attach the checkers
bind chest_xbar chest_xbar_rules #(.DESIGN_LANES(LANES)) u_xbar_rules (
  .clk            (clk),
  .reset          (reset),
  .read_valid     (read_valid),
  .read_transform (read_transform),
  .write_valid    (write_valid),
  .tap_read       (tap_read),
  .bank_read      (bank_read)
);

bind chest_agu chest_agu_rules #(.DEPTH(DEPTH)) u_agu_rules (
  .clk          (clk),
  .reset        (reset),
  .pipe_valid   (pipe_valid),
  .write_stage  (write_stage),
  .write_buffer (write_buffer)
);

bind chest_bin chest_bin_rules u_bin_rules (
  .clk          (clk),
  .reset        (reset),
  .mode         (mode),
  .in_valid     (in_valid),
  .ref_read     (ref_read),
  .total        (total),
  .fold_read    (fold_read),
  .avg_read     (avg_read),
  .mbist_active (mbist_active)
);

bind chest_ref_port chest_ref_port_rules u_ref_port_rules (
  .clk          (clk),
  .reset        (reset),
  .memory_write (memory_write),
  .memory_read  (memory_read)
);

bind chest_sequencer chest_sequencer_rules u_sequencer_rules (
  .clk                  (clk),
  .reset                (reset),
  .estimate_first_cycle (next_pass == FWD1 && pass != FWD1),
  .estimate_running     (pass != IDLE && pass != TAPS),
  .overflow             (overflow),
  .capture_latency      (capture_latency),
  .estimate_latency     (estimate_latency)
);
