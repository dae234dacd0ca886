// Estimate sequencer

module chest_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        axi_reset,
  input  logic        scan_en,
  input  logic        set_enable,
  input  logic        mbist_active,
  input  logic [9:0]  set_mask0_start,
  input  logic [9:0]  set_mask0_end,
  input  logic [9:0]  set_mask1_start,
  input  logic [9:0]  set_mask1_end,
  input  logic [9:0]  set_win_start,
  input  logic [3:0]  set_win_log2,
  input  logic [7:0]  set_threshold,
  input  logic [2:0]  set_avg_shift,
  input  logic [31:0] set_sigma2,
  input  logic [3:0]  set_ref_shift,
  output logic [9:0]  mask0_start,
  output logic [9:0]  mask0_end,
  output logic [9:0]  mask1_start,
  output logic [9:0]  mask1_end,
  output logic [3:0]  win_log2,
  output logic [7:0]  threshold,
  output logic [2:0]  avg_shift,
  output logic [31:0] sigma2,
  output logic [3:0]  ref_shift,
  input  logic        field_sync,
  output logic        capture_start,
  input  logic        capturing,
  input  logic        capture_busy,
  input  logic        last_symbol,
  input  logic        capture_done,
  output logic        transform_start,
  output logic        inverse,
  output logic [9:0]  schedule,
  output logic        perbin_start,
  output logic        perbin_buffer,
  output logic [9:0]  perbin_base,
  output logic [3:0]  perbin_log2,
  input  logic        agu_busy,
  input  logic        transform_write,
  input  logic        lane_saturated,
  input  logic        xbar_busy,
  output logic        bin_buffer,
  output logic [1:0]  bin_mode,
  output logic        pass_start,
  input  logic        bin_busy,
  input  logic        bin_out_valid,
  input  logic        bin_saturated,
  output logic        tap_start,
  input  logic        tap_done,
  output logic        lane_enable,
  output logic        bin_enable,
  output logic        tap_enable,
  output logic        status_busy,
  output logic [15:0] status_fields,
  output logic [15:0] status_drops,
  output logic [15:0] status_restarts,
  output logic [15:0] status_latency,
  output logic        event_done,
  output logic        event_overrun,
  output logic        event_restart,
  output logic        event_overflow,
  output logic        event_start
);

  typedef enum logic [3:0] {
    IDLE,
    FWD1,
    REFMUL,
    INV1,
    WINDOW,
    THRESH,
    FWD2,
    FOLD,
    INV2,
    TAPS
  } pass_t;

  pass_t      pass;
  pass_t      next_pass;
  logic       launch;
  logic       pending;
  logic [9:0] window_start;

  // Decode the pass
  logic transform_pass;
  logic perbin_pass;

  assign transform_pass = pass == FWD1 || pass == INV1 || pass == FWD2 || pass == INV2;
  assign perbin_pass = pass == REFMUL || pass == WINDOW || pass == THRESH || pass == FOLD;

  // Register the settings of the next pass when the pass changes
  // The registers load only on a change of pass, so reset gives them the idle
  // pass's values, which a pass change after reset would otherwise not bring.
  logic  schedule_clk;
  pass_t schedule_pass;

  assign schedule_pass = reset ? IDLE : next_pass;

  chest_clock_gate u_schedule_clock_gate (
    .clk       (clk),
    .enable    (next_pass != pass || reset),
    .scan_en   (scan_en),
    .gated_clk (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    inverse <= schedule_pass == INV1 || schedule_pass == INV2;
    case (schedule_pass)
      FWD1: schedule <= 10'h3F8;
      FWD2: schedule <= 10'h000;
      default: schedule <= 10'h3FF;
    endcase
    perbin_buffer <= schedule_pass == WINDOW || schedule_pass == THRESH;
    bin_buffer <= schedule_pass != THRESH;
    case (schedule_pass)
      WINDOW: bin_mode <= 2'd1;
      THRESH: bin_mode <= 2'd2;
      FOLD: bin_mode <= 2'd3;
      default: bin_mode <= 2'd0;
    endcase
    if (schedule_pass == WINDOW) begin
      perbin_base <= window_start;
      perbin_log2 <= win_log2 > 4'd10 ? 4'd10 : win_log2;
    end else begin
      perbin_base <= 10'd0;
      perbin_log2 <= 4'd10;
    end
  end

  assign transform_start = launch && transform_pass;
  assign perbin_start = launch && perbin_pass;
  assign pass_start = perbin_start;
  assign tap_start = launch && pass == TAPS;

  // Decide what a field sync does
  logic sync_seen;
  logic drop;
  logic restart;

  // Ignore field syncs while a memory test runs, as while ENABLE is clear
  assign sync_seen = field_sync && set_enable && !mbist_active && !axi_reset && !reset;
  assign restart = sync_seen && capturing;
  assign drop = sync_seen && !capturing && (capture_busy || pending || !(pass == IDLE || pass == TAPS));
  assign capture_start = sync_seen && !drop;

  // Sample the settings when a capture starts
  logic settings_clk;

  chest_clock_gate u_settings_clock_gate (
    .clk       (clk),
    .enable    (capture_start || reset),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    mask0_start <= set_mask0_start;
    mask0_end <= set_mask0_end;
    mask1_start <= set_mask1_start;
    mask1_end <= set_mask1_end;
    window_start <= set_win_start;
    win_log2 <= set_win_log2;
    threshold <= set_threshold;
    avg_shift <= set_avg_shift;
    sigma2 <= set_sigma2;
    ref_shift <= set_ref_shift;
  end

  // Step through the passes
  logic pass_finished;

  always_comb begin
    if (transform_pass) begin
      pass_finished = !launch && !agu_busy;
    end else if (perbin_pass) begin
      pass_finished = !launch && !agu_busy && !xbar_busy && !bin_busy && !bin_out_valid;
    end else begin
      pass_finished = pass == TAPS && tap_done;
    end
  end

  always_comb begin
    next_pass = pass;
    case (pass)
      IDLE: next_pass = pending ? FWD1 : IDLE;
      FWD1: next_pass = REFMUL;
      REFMUL: next_pass = INV1;
      INV1: next_pass = WINDOW;
      WINDOW: next_pass = THRESH;
      THRESH: next_pass = FWD2;
      FWD2: next_pass = FOLD;
      FOLD: next_pass = INV2;
      INV2: next_pass = TAPS;
      default: next_pass = pending ? FWD1 : IDLE;
    endcase
    if (pass != IDLE && !pass_finished) begin
      next_pass = pass;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass <= IDLE;
      launch <= 1'b0;
      pending <= 1'b0;
      lane_enable <= 1'b0;
      bin_enable <= 1'b0;
      tap_enable <= 1'b0;
    end else begin
      pass <= next_pass;
      launch <= next_pass != pass && next_pass != IDLE;
      if (capture_done) begin
        pending <= 1'b1;
      end else if (next_pass == FWD1 && pass != FWD1) begin
        pending <= 1'b0;
      end
      lane_enable <= next_pass == FWD1 || next_pass == INV1 || next_pass == FWD2 || next_pass == INV2;
      bin_enable <= next_pass == REFMUL || next_pass == WINDOW || next_pass == THRESH || next_pass == FOLD;
      tap_enable <= next_pass == TAPS;
    end
  end

  // Keep the overflow of the running estimate
  logic overflow;
  logic estimate_start;

  assign estimate_start = next_pass == FWD1 && pass != FWD1;

  always_ff @(posedge clk) begin
    if (reset || estimate_start) begin
      overflow <= 1'b0;
    end else if ((lane_saturated && transform_write) || bin_saturated) begin
      overflow <= 1'b1;
    end
  end

  // Measure the latency from symbol 831 to the last tap
  // The count starts at 2 because symbol 831 reaches the capture's point
  // register two cycles after the port, less the cycle by which the last tap's
  // done flag trails its acceptance.
  logic [15:0] capture_latency;
  logic [15:0] estimate_latency;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_latency <= '0;
      estimate_latency <= '0;
    end else begin
      if (last_symbol) begin
        capture_latency <= 16'd2;
      end else if (capture_latency != 16'hFFFF) begin
        capture_latency <= capture_latency + 16'd1;
      end
      if (estimate_start) begin
        estimate_latency <= capture_latency == 16'hFFFF ? capture_latency : capture_latency + 16'd1;
      end else if (estimate_latency != 16'hFFFF) begin
        estimate_latency <= estimate_latency + 16'd1;
      end
    end
  end

  // Count fields, drops and restarts, and keep the last latency
  logic status_clk;

  chest_clock_gate u_status_clock_gate (
    .clk       (clk),
    .enable    (tap_done || drop || restart || reset),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (reset) begin
      status_fields <= '0;
      status_drops <= '0;
      status_restarts <= '0;
      status_latency <= '0;
    end else begin
      if (tap_done) begin
        status_fields <= status_fields + 16'd1;
        status_latency <= estimate_latency;
      end
      if (drop && status_drops != 16'hFFFF) begin
        status_drops <= status_drops + 16'd1;
      end
      if (restart && status_restarts != 16'hFFFF) begin
        status_restarts <= status_restarts + 16'd1;
      end
    end
  end

  // Flag a capture or an estimate in progress
  always_ff @(posedge clk) begin
    if (reset) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= capture_busy || pending || pass != IDLE;
    end
  end

  // Stretch each event to two cycles so that one AXI clock edge sees it
  logic [4:0] event_pulse;
  logic [4:0] event_delayed;
  logic [4:0] event_level;

  assign event_pulse = {capture_start, overflow && tap_done, restart, drop, tap_done};

  always_ff @(posedge clk) begin
    if (reset) begin
      event_delayed <= '0;
      event_level <= '0;
    end else begin
      event_delayed <= event_pulse;
      event_level <= event_pulse | event_delayed;
    end
  end

  assign {event_start, event_overflow, event_restart, event_overrun, event_done} = event_level;

endmodule
