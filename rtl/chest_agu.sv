// Address generation

module chest_agu #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    transform_start,
  input  logic                    inverse,
  input  logic [9:0]              schedule,
  input  logic                    perbin_start,
  input  logic                    perbin_buffer,
  input  logic [9:0]              perbin_base,
  input  logic [3:0]              perbin_log2,
  output logic                    busy,
  output logic                    read_valid,
  output logic                    read_transform,
  output logic                    read_buffer,
  output logic [2*LANES-1:0][9:0] read_position,
  output logic                    write_valid,
  output logic                    write_buffer,
  output logic [2*LANES-1:0][9:0] write_position,
  output logic [LANES-1:0][8:0]   twiddle_index,
  output logic                    shift
);

  // A single lane takes each group of four in two cycles, and four lanes take eight points a cycle
  localparam int COUNT_BITS = LANES == 1 ? 9 : LANES == 2 ? 8 : 7;

  // Lane results leave this many cycles after their read request
  localparam int DEPTH = 7;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    DRAIN,
    PERBIN
  } state_t;

  state_t                state;
  logic [3:0]            stage;
  logic [3:0]            write_stage;
  logic [COUNT_BITS-1:0] count;
  logic [9:0]            perbin_count;
  logic [9:0]            perbin_last;
  logic [DEPTH:0]        pipe_valid;
  logic [COUNT_BITS-1:0] pipe_count [DEPTH+1];

  // Place a base-4 digit into an 8-bit group number
  function automatic logic [9:0] insert_digit(input logic [7:0] group, input logic [2:0] digit, input logic [1:0] value);
    case (digit)
      3'd0: insert_digit = {group, value};
      3'd1: insert_digit = {group[7:2], value, group[1:0]};
      3'd2: insert_digit = {group[7:4], value, group[3:0]};
      3'd3: insert_digit = {group[7:6], value, group[5:0]};
      default: insert_digit = {value, group};
    endcase
  endfunction

  // Give the positions of one butterfly of four lanes, upper in the low half
  // The eight points of a cycle differ in bit 0, the stage's bit and one more bit, so that their
  // four words differ in both bits of one base-4 digit of the word number (in bit 8 and bit 7 of
  // it at stage 9) and lie in four different banks. The group fills the other seven bits.
  function automatic logic [19:0] word_pair_positions(input logic [6:0] group, input logic [3:0] step, input logic [1:0] lane);
    logic [9:0] spread;
    logic [3:0] lane_bit;
    logic [9:0] upper;
    case (step)
      4'd0, 4'd1, 4'd2: spread = {group, 3'b000};
      4'd3, 4'd4:       spread = {group[6:2], 2'b00, group[1:0], 1'b0};
      4'd5, 4'd6:       spread = {group[6:4], 2'b00, group[3:0], 1'b0};
      4'd7, 4'd8:       spread = {group[6], 2'b00, group[5:0], 1'b0};
      default:          spread = {2'b00, group, 1'b0};
    endcase
    case (step)
      4'd0:                   lane_bit = 4'd2;
      4'd1, 4'd3, 4'd5, 4'd7: lane_bit = step + 4'd1;
      4'd9:                   lane_bit = 4'd8;
      default:                lane_bit = step - 4'd1;
    endcase
    upper = spread | (10'(lane[1]) << lane_bit);
    if (step == 4'd0) begin
      upper[1] = lane[0];
    end else begin
      upper[0] = lane[0];
    end
    word_pair_positions = {upper | (10'd1 << step), upper};
  endfunction

  // Give the positions of one butterfly, upper in the low half
  function automatic logic [19:0] pair_positions(input logic [COUNT_BITS-1:0] counter, input logic [3:0] step, input logic [1:0] lane);
    logic [7:0] group;
    logic       pair;
    logic [1:0] upper_digit;
    logic [1:0] lower_digit;
    if (LANES == 4) begin
      pair_positions = word_pair_positions(7'(counter), step, lane);
    end else begin
      if (LANES == 1) begin
        group = 8'(counter >> 1);
        pair = counter[0];
      end else begin
        group = 8'(counter);
        pair = lane[0];
      end
      if (step[0]) begin
        upper_digit = {1'b0, pair};
        lower_digit = {1'b1, pair};
      end else begin
        upper_digit = {pair, 1'b0};
        lower_digit = {pair, 1'b1};
      end
      pair_positions = {insert_digit(group, step[3:1], lower_digit), insert_digit(group, step[3:1], upper_digit)};
    end
  endfunction

  // Twiddle index of an upper position
  function automatic logic [8:0] twiddle_of(input logic [9:0] position, input logic [3:0] step);
    logic [9:0] low_bits;
    low_bits = position & ((10'd1 << step) - 10'd1);
    twiddle_of = 9'(low_bits << (4'd9 - step));
  endfunction

  // Sequence the stages
  logic group_last;
  logic perbin_done;
  logic drained;

  assign group_last = &count;
  assign perbin_done = perbin_count == perbin_last;

  // The next stage may read once its previous write has reached the bank pins.
  assign drained = ~|pipe_valid[DEPTH-2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (transform_start) begin
            state <= ISSUE;
          end else if (perbin_start) begin
            state <= PERBIN;
          end
        end
        ISSUE: begin
          if (group_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= stage == 4'd9 ? IDLE : ISSUE;
          end
        end
        default: begin
          if (perbin_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Count groups and stages
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      stage <= 4'd0;
      count <= '0;
      read_transform <= transform_start;
    end else begin
      if (state == ISSUE) begin
        count <= count + 1'b1;
      end
      if (state == DRAIN && drained) begin
        stage <= stage + 4'd1;
      end
    end
  end

  // Count bins on a clock that stops during transforms
  logic perbin_clk;

  chest_clock_gate u_perbin_clock_gate (
    .clk       (clk),
    .enable    (state == IDLE || state == PERBIN || reset),
    .scan_en   (scan_en),
    .gated_clk (perbin_clk)
  );

  always_ff @(posedge perbin_clk) begin
    if (state == PERBIN) begin
      perbin_count <= perbin_count + 10'd1;
    end
    if (state == IDLE) begin
      perbin_count <= '0;
      perbin_last <= 10'((11'd1 << perbin_log2) - 11'd1);
    end
  end

  // Track the source buffer
  always_ff @(posedge clk) begin
    if (state == DRAIN && drained) begin
      read_buffer <= !read_buffer;
    end
    if (state == IDLE) begin
      read_buffer <= transform_start ? inverse : perbin_buffer;
    end
  end

  // Register the read requests
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      pipe_valid <= '0;
    end else begin
      read_valid <= state == ISSUE || state == PERBIN;
      pipe_valid <= {pipe_valid[DEPTH-1:0], state == ISSUE};
    end
  end

  always_ff @(posedge clk) begin
    if (state == PERBIN) begin
      read_position[0] <= perbin_base + perbin_count;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        read_position[2*lane +: 2] <= pair_positions(count, stage, 2'(lane));
      end
    end
  end

  // Carry the group numbers along the lane pipeline while a transform issues or drains
  logic pipe_clk;

  chest_clock_gate u_pipe_clock_gate (
    .clk       (clk),
    .enable    (state == ISSUE || |pipe_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    pipe_count[0] <= count;
    for (int index = 1; index <= DEPTH; index++) begin
      pipe_count[index] <= pipe_count[index-1];
    end
  end

  // Register the shift of the stage, which the lanes use six cycles after the read
  always_ff @(posedge clk) begin
    shift <= 1'(schedule >> stage);
  end

  // Hold the stage of the result in flight
  always_ff @(posedge clk) begin
    if (pipe_valid[DEPTH-1]) begin
      write_stage <= stage;
      write_buffer <= !read_buffer;
    end
  end

  // Look up twiddles one cycle after the read
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      twiddle_index[lane] = twiddle_of(pair_positions(pipe_count[1], stage, 2'(lane))[9:0], stage);
    end
  end

  // Write the lane results back in place
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_position[2*lane +: 2] = pair_positions(pipe_count[DEPTH], write_stage, 2'(lane));
    end
  end

  assign write_valid = pipe_valid[DEPTH];
  assign busy = state != IDLE || read_valid || |pipe_valid;

endmodule
