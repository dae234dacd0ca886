// Bank crossbar

module chest_xbar #(
  parameter int LANES = 2,
  parameter int WORD_POINTS = LANES == 4 ? 2 : 1,
  parameter int ADDRESS_BITS = LANES == 4 ? 7 : 8
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     read_valid,
  input  logic                     read_transform,
  input  logic                     read_buffer,
  input  logic [2*LANES-1:0][9:0]  read_position,
  input  logic                     write_valid,
  input  logic                     write_buffer,
  input  logic [2*LANES-1:0][9:0]  write_position,
  output logic [2*LANES-1:0][31:0] lane_operand,
  input  logic [2*LANES-1:0][31:0] lane_result,
  input  logic                     bin_buffer,
  output logic                     bin_valid,
  output logic [9:0]               bin_index,
  output logic [31:0]              bin_data,
  input  logic                     bin_result_valid,
  input  logic [9:0]               bin_result_index,
  input  logic [31:0]              bin_result_data,
  input  logic                     capture_write,
  input  logic [9:0]               capture_position,
  input  logic [31:0]              capture_data,
  input  logic                     tap_read,
  input  logic [9:0]               tap_position,
  output logic                     tap_valid,
  output logic [31:0]              tap_data,
  output logic                              busy,
  output logic [8*WORD_POINTS-1:0]          bank_read,
  output logic [8*WORD_POINTS-1:0]          bank_write,
  output logic [7:0][ADDRESS_BITS-1:0]      bank_address,
  output logic [7:0][32*WORD_POINTS-1:0]    bank_write_data,
  input  logic [7:0][32*WORD_POINTS-1:0]    bank_read_data
);

  localparam int POINTS = 2 * LANES;

  // Read tags carry the bank, and the half of the word where a word holds two points
  localparam int TAG_BITS = WORD_POINTS == 2 ? 4 : 3;

  // Read data reaches the bank outputs this many cycles after the request
  localparam int READ_DELAY = 3;

  // Sum the base-4 digits modulo 4 to find the bank
  function automatic logic [1:0] bank_of(input logic [9:0] position);
    bank_of = position[1:0] + position[3:2] + position[5:4] + position[7:6] + position[9:8];
  endfunction

  // Find the bank of a point's word where a word holds two points
  function automatic logic [1:0] word_bank_of(input logic [9:0] position);
    word_bank_of = position[2:1] + position[4:3] + position[6:5] + position[8:7] + {1'b0, position[9]};
  endfunction

  // Select a point from the read registers by its tag
  function automatic logic [31:0] read_point_of(input logic [7:0][32*WORD_POINTS-1:0] data, input logic [TAG_BITS-1:0] tag);
    logic [3:0] wide_tag;
    if (WORD_POINTS == 2) begin
      wide_tag = 4'(tag);
      read_point_of = 32'(data[wide_tag[3:1]] >> (32 * wide_tag[0]));
    end else begin
      read_point_of = 32'(data[3'(tag)]);
    end
  endfunction

  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      bit_reverse[bit_index] = value[9 - bit_index];
    end
  endfunction

  // Decode every request into a bank and a word
  logic [POINTS-1:0][2:0] read_bank;
  logic [POINTS-1:0]      read_point;
  logic [POINTS-1:0][2:0] write_bank;
  logic [2:0]             bin_bank;
  logic [9:0]             bin_position;
  logic [2:0]             capture_bank;
  logic [2:0]             tap_bank;

  always_comb begin
    for (int point = 0; point < POINTS; point++) begin
      if (WORD_POINTS == 2) begin
        read_bank[point] = {read_buffer, word_bank_of(read_position[point])};
      end else begin
        read_bank[point] = {read_buffer, bank_of(read_position[point])};
      end
      read_point[point] = read_valid && (read_transform || point == 0);
      if (WORD_POINTS == 2) begin
        write_bank[point] = {write_buffer, word_bank_of(write_position[point])};
      end else begin
        write_bank[point] = {write_buffer, bank_of(write_position[point])};
      end
    end
    bin_position = bit_reverse(bin_result_index);
    if (WORD_POINTS == 2) begin
      bin_bank = {bin_buffer, word_bank_of(bin_position)};
      capture_bank = {1'b0, word_bank_of(capture_position)};
      tap_bank = {1'b1, word_bank_of(tap_position)};
    end else begin
      bin_bank = {bin_buffer, bank_of(bin_position)};
      capture_bank = {1'b0, bank_of(capture_position)};
      tap_bank = {1'b1, bank_of(tap_position)};
    end
  end

  // Tag each read with its bank, and with its half at two points a word
  logic [POINTS-1:0][TAG_BITS-1:0] read_tag;
  logic [TAG_BITS-1:0]             tap_tag_bank;

  always_comb begin
    for (int point = 0; point < POINTS; point++) begin
      read_tag[point] = TAG_BITS'({read_bank[point], read_position[point][0]} >> (2 - WORD_POINTS));
    end
    tap_tag_bank = TAG_BITS'({tap_bank, tap_position[0]} >> (2 - WORD_POINTS));
  end

  // Steer the requests to the bank pins
  logic [7:0][3:0] requests;

  always_comb begin
    bank_read = '0;
    bank_write = '0;
    bank_address = '0;
    bank_write_data = '0;
    requests = '0;
    if (WORD_POINTS == 1) begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int point = 0; point < POINTS; point++) begin
          if (read_point[point] && read_bank[point] == 3'(bank)) begin
            bank_read[bank] = 1'b1;
            bank_address[bank] |= ADDRESS_BITS'(read_position[point][9:2]);
            requests[bank] += 4'd1;
          end
          if (write_valid && write_bank[point] == 3'(bank)) begin
            bank_write[bank] = 1'b1;
            bank_address[bank] |= ADDRESS_BITS'(write_position[point][9:2]);
            bank_write_data[bank] |= (32*WORD_POINTS)'(lane_result[point]);
            requests[bank] += 4'd1;
          end
        end
        if (bin_result_valid && bin_bank == 3'(bank)) begin
          bank_write[bank] = 1'b1;
          bank_address[bank] |= ADDRESS_BITS'(bin_position[9:2]);
          bank_write_data[bank] |= (32*WORD_POINTS)'(bin_result_data);
          requests[bank] += 4'd1;
        end
        if (capture_write && capture_bank == 3'(bank)) begin
          bank_write[bank] = 1'b1;
          bank_address[bank] |= ADDRESS_BITS'(capture_position[9:2]);
          bank_write_data[bank] |= (32*WORD_POINTS)'(capture_data);
          requests[bank] += 4'd1;
        end
        if (tap_read && tap_bank == 3'(bank)) begin
          bank_read[bank] = 1'b1;
          bank_address[bank] |= ADDRESS_BITS'(tap_position[9:2]);
          requests[bank] += 4'd1;
        end
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int point = 0; point < POINTS; point++) begin
          if (read_point[point] && read_bank[point] == 3'(bank)) begin
            bank_read[WORD_POINTS*bank + int'(read_position[point][0])] = 1'b1;
            bank_address[bank] |= ADDRESS_BITS'(read_position[point][9:3]);
          end
          if (write_valid && write_bank[point] == 3'(bank)) begin
            bank_write[WORD_POINTS*bank + int'(write_position[point][0])] = 1'b1;
            bank_address[bank] |= ADDRESS_BITS'(write_position[point][9:3]);
            bank_write_data[bank] |= (32*WORD_POINTS)'(lane_result[point]) << (32 * write_position[point][0]);
          end
        end
        if (bin_result_valid && bin_bank == 3'(bank)) begin
          bank_write[WORD_POINTS*bank + int'(bin_position[0])] = 1'b1;
          bank_address[bank] |= ADDRESS_BITS'(bin_position[9:3]);
          bank_write_data[bank] |= (32*WORD_POINTS)'(bin_result_data) << (32 * bin_position[0]);
        end
        if (capture_write && capture_bank == 3'(bank)) begin
          bank_write[WORD_POINTS*bank + int'(capture_position[0])] = 1'b1;
          bank_address[bank] |= ADDRESS_BITS'(capture_position[9:3]);
          bank_write_data[bank] |= (32*WORD_POINTS)'(capture_data) << (32 * capture_position[0]);
        end
        if (tap_read && tap_bank == 3'(bank)) begin
          bank_read[WORD_POINTS*bank + int'(tap_position[0])] = 1'b1;
          bank_address[bank] |= ADDRESS_BITS'(tap_position[9:3]);
        end
      end
    end
  end

  // Flag a bank taking two accesses
  // At two points a word, the two halves of one word make a single access.
  localparam int ACCESSES = 2 * POINTS + 3;

  logic [ACCESSES-1:0]      access_valid;
  logic [ACCESSES-1:0][2:0] access_bank;
  logic [ACCESSES-1:0][9:0] access_position;
  logic                     word_conflict;
  logic                     conflict;

  always_comb begin
    for (int point = 0; point < POINTS; point++) begin
      access_valid[point] = read_point[point];
      access_bank[point] = read_bank[point];
      access_position[point] = read_position[point];
      access_valid[POINTS + point] = write_valid;
      access_bank[POINTS + point] = write_bank[point];
      access_position[POINTS + point] = write_position[point];
    end
    access_valid[2*POINTS] = bin_result_valid;
    access_bank[2*POINTS] = bin_bank;
    access_position[2*POINTS] = bin_position;
    access_valid[2*POINTS+1] = capture_write;
    access_bank[2*POINTS+1] = capture_bank;
    access_position[2*POINTS+1] = capture_position;
    access_valid[2*POINTS+2] = tap_read;
    access_bank[2*POINTS+2] = tap_bank;
    access_position[2*POINTS+2] = tap_position;
    word_conflict = 1'b0;
    for (int first = 0; first < ACCESSES; first++) begin
      for (int second = first + 1; second < ACCESSES; second++) begin
        if (access_valid[first] && access_valid[second] && access_bank[first] == access_bank[second] &&
            (access_position[first][9:1] != access_position[second][9:1] ||
             access_position[first][0] == access_position[second][0])) begin
          word_conflict = 1'b1;
        end
      end
    end
  end

  always_comb begin
    conflict = 1'b0;
    if (WORD_POINTS == 2) begin
      conflict = word_conflict;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        conflict |= requests[bank] > 4'd1;
      end
    end
  end

  // Arm the check at the first reset
  // A random start state can hold any pass, so the check waits until a reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  bank_single_access: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !conflict);

  // Carry the read tags until the data arrives
  logic [READ_DELAY:1]    bin_tag;
  logic [READ_DELAY:1]    tap_tag;
  logic [POINTS-1:0][TAG_BITS-1:0] point_bank_tag [READ_DELAY+1];
  logic [9:0]                      bin_index_tag [READ_DELAY+1];
  logic [TAG_BITS-1:0]             tap_bank_tag [READ_DELAY+1];

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_tag <= '0;
      tap_tag <= '0;
    end else begin
      bin_tag <= {bin_tag[READ_DELAY-1:1], read_valid && !read_transform};
      tap_tag <= {tap_tag[READ_DELAY-1:1], tap_read};
    end
  end

  always_ff @(posedge clk) begin
    if (WORD_POINTS == 2) begin
      point_bank_tag[1] <= read_tag;
      tap_bank_tag[1] <= tap_tag_bank;
    end else begin
      point_bank_tag[1] <= (POINTS*TAG_BITS)'(read_bank);
      tap_bank_tag[1] <= TAG_BITS'(tap_bank);
    end
    for (int stage = 2; stage <= READ_DELAY; stage++) begin
      point_bank_tag[stage] <= point_bank_tag[stage-1];
      tap_bank_tag[stage] <= tap_bank_tag[stage-1];
    end
  end

  // Gate the per-bin stream's registers while no per-bin read is in flight
  logic bin_clk;

  chest_clock_gate u_bin_clock_gate (
    .clk       (clk),
    .enable    ((read_valid && !read_transform) || |bin_tag || reset),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    bin_index_tag[1] <= read_position[0];
    for (int stage = 2; stage <= READ_DELAY; stage++) begin
      bin_index_tag[stage] <= bin_index_tag[stage-1];
    end
  end

  // Select the read data
  always_comb begin
    if (WORD_POINTS == 2) begin
      for (int point = 0; point < POINTS; point++) begin
        lane_operand[point] = read_point_of(bank_read_data, point_bank_tag[READ_DELAY][point]);
      end
      tap_data = read_point_of(bank_read_data, tap_bank_tag[READ_DELAY]);
    end else begin
      for (int point = 0; point < POINTS; point++) begin
        lane_operand[point] = 32'(bank_read_data[point_bank_tag[READ_DELAY][point]]);
      end
      tap_data = 32'(bank_read_data[tap_bank_tag[READ_DELAY]]);
    end
  end

  assign tap_valid = tap_tag[READ_DELAY];

  // Register the stream into the per-bin unit
  always_ff @(posedge clk) begin
    if (reset) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= bin_tag[READ_DELAY];
    end
  end

  always_ff @(posedge bin_clk) begin
    if (bin_tag[READ_DELAY]) begin
      bin_index <= bin_index_tag[READ_DELAY];
      if (WORD_POINTS == 2) begin
        bin_data <= read_point_of(bank_read_data, point_bank_tag[READ_DELAY][0]);
      end else begin
        bin_data <= 32'(bank_read_data[point_bank_tag[READ_DELAY][0]]);
      end
    end
  end

  assign busy = |bin_tag || bin_valid;

endmodule
