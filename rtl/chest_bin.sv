// Per-bin unit

module chest_bin (
  input  logic        clk,
  input  logic        average_clk,
  input  logic        reset,
  input  logic [1:0]  mode,
  input  logic        pass_start,
  input  logic        in_valid,
  input  logic [9:0]  in_index,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [9:0]  out_index,
  output logic [31:0] out_data,
  output logic        busy,
  input  logic [3:0]  ref_shift,
  input  logic [3:0]  win_log2,
  input  logic [7:0]  threshold,
  input  logic [2:0]  avg_shift,
  input  logic [31:0] sigma2,
  output logic        ref_read,
  output logic [8:0]  ref_word,
  input  logic [63:0] ref_rdata,
  output logic        saturated,
  output logic        avg_full,
  input  logic        mbist_active,
  input  logic [3:0]  mbist_select,
  input  logic        mbist_read,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_address,
  input  logic        mbist_checkerboard,
  input  logic        mbist_invert,
  input  logic [3:0]  mbist_compare,
  input  logic        mbist_expect_checkerboard,
  input  logic        mbist_expect_parity,
  input  logic        mbist_expect_invert,
  output logic [3:0]  mbist_fail,
  output logic [3:0][5:0] mbist_fail_bit
);

  localparam logic [1:0] REFMUL = 2'd0;
  localparam logic [1:0] WINDOW = 2'd1;
  localparam logic [1:0] THRESH = 2'd2;
  localparam logic [1:0] FOLD   = 2'd3;

  localparam int DEPTH = 20;

  // Form A + rsh(f - A, s) as (A * (2^s - 1) + f + 2^(s-1)) >> s, which needs one carry chain, because the
  // blend must fit in the single cycle between the read and the write-back.
  function automatic logic [23:0] blend(input logic [23:0] average, input logic [15:0] field, input logic [2:0] shift);
    logic [7:0]         half;
    logic signed [32:0] previous;
    logic signed [32:0] rounded_field;
    logic signed [32:0] total;
    half = shift == 3'd0 ? 8'd0 : 8'd1 << (shift - 3'd1);
    previous = 33'(signed'(average));
    rounded_field = 33'(signed'({field, half}));
    total = (previous <<< shift) - previous + rounded_field;
    return 24'(total >>> shift);
  endfunction

  // Scale an average component to 16 bits, giving {clamped, value}
  function automatic logic [16:0] scale_down(input logic [23:0] average);
    logic signed [16:0] rounded;
    rounded = 17'((25'(signed'(average)) + 25'sd128) >>> 8);
    if (rounded[16] != rounded[15])
      return {1'b1, rounded[16] ? 16'h8000 : 16'h7fff};
    return {1'b0, rounded[15:0]};
  endfunction

  // Decode the mode
  logic refmul_mode;
  logic window_mode;
  logic thresh_mode;
  logic fold_mode;

  assign refmul_mode = mode == REFMUL;
  assign window_mode = mode == WINDOW;
  assign thresh_mode = mode == THRESH;
  assign fold_mode = mode == FOLD;

  // Pipe the valid bits, indexes and points
  logic [DEPTH:1] valid;
  logic [9:0]     index [1:DEPTH];
  logic [31:0]    data [1:5];

  // Drop the other modes' valid bits after stage 10, so that busy falls with their last result.
  always_ff @(posedge clk)
    if (reset)
      valid <= '0;
    else
      valid <= {valid[DEPTH-1:11], valid[10] && fold_mode, valid[9:1], in_valid};

  always_ff @(posedge clk) begin
    index[1] <= in_index;
    data[1] <= in_data;
    for (int stage = 2; stage <= DEPTH; stage++)
      index[stage] <= index[stage-1];
    for (int stage = 2; stage <= 5; stage++)
      data[stage] <= data[stage-1];
  end

  // Read the reference words
  logic        read_now;
  logic        word_held;
  logic [2:0]  ref_arrival;
  logic [63:0] reference;

  // Read on an even bin, and on an odd bin whose word is not held
  assign read_now = in_valid && refmul_mode && !(in_index[0] && word_held && ref_word == in_index[9:1]);

  always_ff @(posedge clk)
    if (reset) begin
      ref_read <= 1'b0;
      ref_arrival <= '0;
      word_held <= 1'b0;
    end else begin
      ref_read <= read_now;
      ref_arrival <= {ref_arrival[1:0], ref_read};
      if (pass_start)
        word_held <= 1'b0;
      else if (read_now)
        word_held <= 1'b1;
    end

  always_ff @(posedge clk)
    if (read_now)
      ref_word <= in_index[9:1];

  // Capture the word three cycles after its read
  always_ff @(posedge clk)
    if (ref_arrival[2])
      reference <= ref_rdata;

  // Set up the fold
  logic       fold_read;
  logic [2:0] fold_shift;

  always_ff @(posedge clk)
    if (reset)
      fold_read <= 1'b0;
    else if (pass_start && fold_mode)
      fold_read <= avg_full && avg_shift != 3'd0;

  // Keep the average's state with the average banks
  // Their clock runs whenever the per-bin unit's does, and in the first cycle of a memory
  // test, which clears it.
  always_ff @(posedge average_clk)
    if (reset)
      avg_full <= 1'b0;
    else if (pass_start && fold_mode)
      avg_full <= 1'b1;
    else if (mbist_active)
      avg_full <= 1'b0;

  assign fold_shift = fold_read ? avg_shift : 3'd0;

  // Drive the average bank pins
  logic [3:0]  read_bank;
  logic [3:0]  write_bank;
  logic [3:0]  avg_select;
  logic [3:0]  avg_read;
  logic [3:0]  avg_write;
  logic [7:0]  avg_address [4];
  logic [47:0] blended;

  // Write back three cycles after the read, because with gaps in the input any spacing of four or more can
  // put the read and the write of one cycle on the same bank.
  always_comb
    for (int bank = 0; bank < 4; bank++) begin
      read_bank[bank] = valid[1] && fold_mode && fold_read && index[1][1:0] == 2'(bank);
      write_bank[bank] = valid[4] && fold_mode && index[4][1:0] == 2'(bank);
    end

  // Take the memory test's requests in place of the fold's while it runs
  logic [3:0]  test_read;
  logic [3:0]  test_write;
  logic [47:0] test_data;

  assign test_read = mbist_select & {4{mbist_read}};
  assign test_write = mbist_select & {4{mbist_write}};

  always_comb
    for (int position = 0; position < 48; position++)
      test_data[position] = (mbist_checkerboard & (position[0] ^ mbist_address[0])) ^ mbist_invert;

  always_ff @(posedge average_clk)
    if (reset) begin
      avg_select <= '0;
      avg_read <= '0;
      avg_write <= '0;
    end else if (mbist_active) begin
      avg_select <= test_read | test_write;
      avg_read <= test_read;
      avg_write <= test_write;
    end else begin
      avg_select <= read_bank | write_bank;
      avg_read <= read_bank;
      avg_write <= write_bank;
    end

  always_ff @(posedge average_clk)
    for (int bank = 0; bank < 4; bank++)
      if (mbist_active)
        avg_address[bank] <= mbist_address;
      else if (read_bank[bank])
        avg_address[bank] <= index[1][9:2];
      else if (write_bank[bank])
        avg_address[bank] <= index[4][9:2];

  // Arm the check at the first reset
  // A random start state can hold any pipeline contents, so the check waits until a reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the bank spacing
  bank_conflict: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) (avg_read & avg_write) == 4'b0000);

  // Place the average banks
  logic [47:0] avg_data [4];

  chest_avg_ram u_avg_bank0 (
    .clk                       (average_clk),
    .select                    (avg_select[0]),
    .write                     (avg_write[0]),
    .read                      (avg_read[0]),
    .address                   (avg_address[0]),
    .write_data                (blended),
    .read_data                 (avg_data[0]),
    .mbist_compare             (mbist_compare[0]),
    .mbist_expect_checkerboard (mbist_expect_checkerboard),
    .mbist_expect_parity       (mbist_expect_parity),
    .mbist_expect_invert       (mbist_expect_invert),
    .mbist_fail                (mbist_fail[0]),
    .mbist_fail_bit            (mbist_fail_bit[0])
  );

  chest_avg_ram u_avg_bank1 (
    .clk                       (average_clk),
    .select                    (avg_select[1]),
    .write                     (avg_write[1]),
    .read                      (avg_read[1]),
    .address                   (avg_address[1]),
    .write_data                (blended),
    .read_data                 (avg_data[1]),
    .mbist_compare             (mbist_compare[1]),
    .mbist_expect_checkerboard (mbist_expect_checkerboard),
    .mbist_expect_parity       (mbist_expect_parity),
    .mbist_expect_invert       (mbist_expect_invert),
    .mbist_fail                (mbist_fail[1]),
    .mbist_fail_bit            (mbist_fail_bit[1])
  );

  chest_avg_ram u_avg_bank2 (
    .clk                       (average_clk),
    .select                    (avg_select[2]),
    .write                     (avg_write[2]),
    .read                      (avg_read[2]),
    .address                   (avg_address[2]),
    .write_data                (blended),
    .read_data                 (avg_data[2]),
    .mbist_compare             (mbist_compare[2]),
    .mbist_expect_checkerboard (mbist_expect_checkerboard),
    .mbist_expect_parity       (mbist_expect_parity),
    .mbist_expect_invert       (mbist_expect_invert),
    .mbist_fail                (mbist_fail[2]),
    .mbist_fail_bit            (mbist_fail_bit[2])
  );

  chest_avg_ram u_avg_bank3 (
    .clk                       (average_clk),
    .select                    (avg_select[3]),
    .write                     (avg_write[3]),
    .read                      (avg_read[3]),
    .address                   (avg_address[3]),
    .write_data                (blended),
    .read_data                 (avg_data[3]),
    .mbist_compare             (mbist_compare[3]),
    .mbist_expect_checkerboard (mbist_expect_checkerboard),
    .mbist_expect_parity       (mbist_expect_parity),
    .mbist_expect_invert       (mbist_expect_invert),
    .mbist_fail                (mbist_fail[3]),
    .mbist_fail_bit            (mbist_fail_bit[3])
  );

  // Blend the field into the average
  logic [47:0] average;

  // Take zero when the average is not read, since a bank may hold no written word yet.
  always_comb begin
    average = '0;
    for (int bank = 0; bank < 4; bank++)
      if (fold_read && index[4][1:0] == 2'(bank))
        average = average | avg_data[bank];
  end

  always_ff @(posedge average_clk)
    if (mbist_active)
      blended <= test_data;
    else if (valid[4] && fold_mode)
      blended <= {blend(average[47:24], data[4][31:16], fold_shift), blend(average[23:0], data[4][15:0], fold_shift)};

  // Scale the average
  logic [16:0] scaled_real;
  logic [16:0] scaled_imag;

  assign scaled_real = scale_down(blended[23:0]);
  assign scaled_imag = scale_down(blended[47:24]);

  // Select the dot product operands
  logic [31:0]        coefficient;
  logic [15:0]        real_source;
  logic [15:0]        imag_source;
  logic signed [15:0] first_left;
  logic signed [15:0] first_right;
  logic signed [15:0] second_left;
  logic signed [15:0] second_right;

  assign coefficient = index[5][0] ? reference[63:32] : reference[31:0];
  assign real_source = fold_mode ? scaled_real[15:0] : data[5][15:0];
  assign imag_source = fold_mode ? scaled_imag[15:0] : data[5][31:16];

  always_ff @(posedge clk) begin
    first_left <= real_source;
    second_left <= imag_source;
    first_right <= refmul_mode ? coefficient[31:16] : real_source;
    second_right <= refmul_mode ? coefficient[15:0] : imag_source;
  end

  // Multiply the dot product halves
  logic signed [23:0] first_high;
  logic signed [23:0] first_low;
  logic signed [23:0] second_high;
  logic signed [23:0] second_low;

  always_ff @(posedge clk) begin
    first_high <= first_left * signed'(first_right[15:8]);
    first_low <= first_left * signed'({1'b0, first_right[7:0]});
    second_high <= second_left * signed'(second_right[15:8]);
    second_low <= second_left * signed'({1'b0, second_right[7:0]});
  end

  // Sum the dot product
  logic signed [33:0] addend;
  logic signed [33:0] dot;

  assign addend = fold_mode ? signed'({2'b00, sigma2}) : '0;

  always_ff @(posedge clk)
    dot <= (34'(first_high) <<< 8) + 34'(first_low) + (34'(second_high) <<< 8) + 34'(second_low) + addend;

  // Accumulate the noise floor
  logic [3:0]  window_bits;
  logic [41:0] total;
  logic        accumulate;
  logic        total_changed;
  logic        multiply_start;
  logic [39:0] multiplicand;
  logic [7:0]  multiplier;
  logic [39:0] limit;

  assign window_bits = win_log2 > 4'd10 ? 4'd10 : win_log2;

  always_ff @(posedge clk)
    if (pass_start && window_mode)
      total <= '0;
    else if (accumulate)
      total <= total + 42'(dot[31:0]);

  // Multiply the mean by the threshold one bit a cycle, and start again whenever the total changes, because the
  // window pass has cycles to spare and a parallel product is large.
  assign accumulate = valid[8] && window_mode;
  assign multiply_start = total_changed && !accumulate;

  always_ff @(posedge clk)
    if (reset) begin
      total_changed <= 1'b0;
      multiplier <= '0;
    end else begin
      total_changed <= accumulate || (total_changed && !multiply_start);
      multiplier <= multiply_start ? threshold : multiplier >> 1;
    end

  always_ff @(posedge clk)
    if (multiply_start) begin
      multiplicand <= 40'(total >> window_bits);
      limit <= '0;
    end else begin
      multiplicand <= multiplicand << 1;
      if (multiplier[0])
        limit <= limit + multiplicand;
    end

  // Carry a beside the reciprocal
  logic signed [15:0] side_real [7:17];
  logic signed [15:0] side_imag [7:8];
  logic signed [16:0] side_negated [9:17];

  always_ff @(posedge clk) begin
    side_real[7] <= first_left;
    side_imag[7] <= second_left;
    side_imag[8] <= side_imag[7];
    side_negated[9] <= -17'(side_imag[8]);
    for (int stage = 8; stage <= 17; stage++)
      side_real[stage] <= side_real[stage-1];
    for (int stage = 10; stage <= 17; stage++)
      side_negated[stage] <= side_negated[stage-1];
  end

  // Compare with the limit
  logic        above;
  logic [31:0] kept;

  assign above = {4'b0000, dot[31:0], 4'b0000} > limit;
  assign kept = above ? {side_imag[8], side_real[8]} : '0;

  // Take the reciprocal of D
  logic [15:0] quotient;
  logic [5:0]  exponent;
  logic [5:0]  exponent_delay [2];

  chest_recip u_recip (
    .clk         (clk),
    .denominator (dot[32:0]),
    .quotient    (quotient),
    .exponent    (exponent)
  );

  always_ff @(posedge clk) begin
    exponent_delay[0] <= exponent;
    exponent_delay[1] <= exponent_delay[0];
  end

  // Select the pair operands
  logic signed [16:0] third_left;
  logic signed [16:0] third_right;
  logic signed [16:0] fourth_left;
  logic signed [16:0] fourth_right;

  assign third_left = refmul_mode ? 17'(first_left) : 17'(side_real[17]);
  assign third_right = refmul_mode ? 17'(second_right) : signed'({1'b0, quotient});
  assign fourth_left = refmul_mode ? 17'(second_left) : side_negated[17];
  assign fourth_right = refmul_mode ? 17'(first_right) : signed'({1'b0, quotient});

  // Multiply the pair halves
  logic signed [25:0] third_high;
  logic signed [25:0] third_low;
  logic signed [25:0] fourth_high;
  logic signed [25:0] fourth_low;

  always_ff @(posedge clk) begin
    third_high <= third_left * signed'(third_right[16:8]);
    third_low <= third_left * signed'({1'b0, third_right[7:0]});
    fourth_high <= fourth_left * signed'(fourth_right[16:8]);
    fourth_low <= fourth_left * signed'({1'b0, fourth_right[7:0]});
  end

  // Sum the pair
  logic signed [25:0] fourth_high_gated;
  logic signed [25:0] fourth_low_gated;
  logic signed [33:0] pair_real;
  logic signed [33:0] pair_imag;

  assign fourth_high_gated = refmul_mode ? fourth_high : '0;
  assign fourth_low_gated = refmul_mode ? fourth_low : '0;

  always_ff @(posedge clk) begin
    pair_real <= (34'(third_high) <<< 8) + 34'(third_low) - (34'(fourth_high_gated) <<< 8) - 34'(fourth_low_gated);
    pair_imag <= (34'(fourth_high) <<< 8) + 34'(fourth_low);
  end

  // Round and saturate
  logic signed [40:0] round_real_value;
  logic signed [40:0] round_imag_value;
  logic [5:0]         round_shift;
  logic [15:0]        result_real;
  logic [15:0]        result_imag;
  logic               clamp_real;
  logic               clamp_imag;

  assign round_real_value = refmul_mode ? 41'(pair_real) : 41'(pair_real) <<< 8;
  assign round_imag_value = refmul_mode ? 41'(dot) : 41'(pair_imag) <<< 8;
  assign round_shift = refmul_mode ? {2'b00, ref_shift} : exponent_delay[1];

  chest_bin_round u_round_real (
    .clk     (clk),
    .value   (round_real_value),
    .shift   (round_shift),
    .result  (result_real),
    .clamped (clamp_real)
  );

  chest_bin_round u_round_imag (
    .clk     (clk),
    .value   (round_imag_value),
    .shift   (round_shift),
    .result  (result_imag),
    .clamped (clamp_imag)
  );

  // Register the outputs
  logic result_valid;

  assign result_valid = (refmul_mode && valid[9]) || (fold_mode && valid[20]);

  always_ff @(posedge clk)
    if (reset) begin
      out_valid <= 1'b0;
      saturated <= 1'b0;
    end else begin
      out_valid <= result_valid || (thresh_mode && valid[8]);
      saturated <= (fold_mode && valid[5] && (scaled_real[16] || scaled_imag[16])) || (result_valid && (clamp_real || clamp_imag));
    end

  always_ff @(posedge clk) begin
    out_index <= refmul_mode ? index[9] : thresh_mode ? index[8] : index[20];
    out_data <= thresh_mode ? kept : {result_imag, result_real};
  end

  assign busy = |valid || out_valid || total_changed || multiplier != 8'd0;

endmodule
