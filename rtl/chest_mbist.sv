// Memory test controller

module chest_mbist #(
  parameter int LANES = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             axi_reset,
  input  logic             scan_en,
  input  logic             start,
  input  logic [12:0]      start_memories,
  output logic             active,
  output logic             average,
  output logic [12:0]      select,
  output logic             read,
  output logic [1:0]       write,
  output logic [8:0]       address,
  output logic             checkerboard,
  output logic [1:0]       invert,
  output logic [12:0]      compare,
  output logic             expect_checkerboard,
  output logic             expect_parity,
  output logic [1:0]       expect_invert,
  input  logic [12:0]      memory_fail,
  input  logic [12:0][5:0] memory_fail_bit,
  output logic             done,
  output logic             pass,
  output logic [12:0]      failed,
  output logic             first_valid,
  output logic [3:0]       first_memory,
  output logic [8:0]       first_address,
  output logic [3:0]       first_element,
  output logic [5:0]       first_bit
);

  // Members and last address of each group
  // The mainline's groups stay under its power-virus power with two banks, the reference
  // or one average bank at a time; the derivative's draw against a larger virus power.
  // The tables hold an entry for each value of the 4-bit group counter, the unused ones
  // empty, so that no read passes their end.
  localparam int GROUPS = 16;
  localparam logic [GROUPS-1:0][12:0] MEMBERS = LANES == 4
    ? {{13{13'h0000}}, 13'h1F00, 13'h00F0, 13'h000F}
    : {{7{13'h0000}}, 13'h1000, 13'h0800, 13'h0400, 13'h0200, 13'h0100, 13'h00C0, 13'h0030, 13'h000C, 13'h0003};
  localparam logic [GROUPS-1:0][8:0] LAST = LANES == 4
    ? {{13{9'd0}}, 9'd511, 9'd127, 9'd127}
    : {{7{9'd0}}, 9'd255, 9'd255, 9'd255, 9'd255, 9'd511, 9'd255, 9'd255, 9'd255, 9'd255};

  // The average banks hold 256 words, so they sit out the upper half of a 512-word sweep.
  localparam logic [12:0] AVERAGE = 13'h1E00;

  localparam logic [3:0] LAST_ELEMENT = 4'd12;
  localparam logic [3:0] FIRST_CHECKERBOARD = 4'd6;

  // Find the first group from a given one on with a memory to test
  // Bit 4 of the result is set when no group is left.
  function automatic logic [4:0] next_group(input logic [12:0] memories, input logic [4:0] from);
    next_group = 5'h10;
    for (int group_index = GROUPS - 1; group_index >= 0; group_index--) begin
      if (group_index >= from && |(MEMBERS[group_index] & memories)) begin
        next_group = 5'(group_index);
      end
    end
  endfunction

  // Give the polarity that a read of the element expects in each half
  function automatic logic [1:0] expect_of(input logic [3:0] element, input logic second_half_written);
    if (element == LAST_ELEMENT) begin
      expect_of = {second_half_written, 1'b1};
    end else begin
      expect_of = {2{!element[0]}};
    end
  endfunction

  // Gate the controller while no test runs
  logic test_clk;

  chest_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active || start || reset),
    .scan_en   (scan_en),
    .gated_clk (test_clk)
  );

  // Take a start from the AXI side
  // The start is high for one s_axi_aclk cycle, so it is seen on two clk edges and the
  // second finds the test active.
  logic       start_taken;
  logic [4:0] start_group;

  assign start_taken = start && !axi_reset && !active;
  assign start_group = next_group(start_memories, 5'd0);

  // Decode the operation of the element and step
  logic [3:0] element;
  logic [1:0] step;
  logic       operation_read;
  logic       operation_write;
  logic [1:0] operation_invert;
  logic [1:0] operation_halves;
  logic [1:0] last_step;
  logic       descending;
  logic       next_descending;

  always_comb begin
    operation_read = 1'b0;
    operation_write = 1'b0;
    operation_halves = 2'b11;
    last_step = 2'd1;
    case (element)
      4'd0, 4'd6: begin
        operation_write = 1'b1;
        last_step = 2'd0;
      end
      4'd5, 4'd11: begin
        operation_read = 1'b1;
        last_step = 2'd0;
      end
      4'd12: begin
        operation_read = step[0];
        operation_write = !step[0];
        operation_halves = step[1] ? 2'b10 : 2'b01;
        last_step = 2'd3;
      end
      default: begin
        operation_read = step == 2'd0;
        operation_write = step == 2'd1;
      end
    endcase
  end

  // Give the polarity of each half's write data
  // Odd elements write ~D and even ones D. Element 12 writes ~D through the mask and the
  // complement of what the masked half holds beside it, so that a mask bit stuck at 1 changes a bit.
  assign operation_invert = element == LAST_ELEMENT ? {1'b1, !step[1]} : {2{element[0]}};

  assign descending = element == 4'd3 || element == 4'd4 || element == 4'd9 || element == 4'd10;
  assign next_descending = element == 4'd2 || element == 4'd3 || element == 4'd8 || element == 4'd9;

  // Step through the groups, elements, addresses and operations
  logic        issuing;
  logic [3:0]  group;
  logic [4:0]  following_group;
  logic [8:0]  word_address;
  logic [8:0]  last_address;
  logic        address_end;
  logic [12:0] memories;

  assign last_address = LAST[group];
  assign address_end = descending ? word_address == 9'd0 : word_address == last_address;
  assign following_group = next_group(memories, 5'(group) + 5'd1);

  always_ff @(posedge test_clk) begin
    if (reset) begin
      issuing <= 1'b0;
      group <= '0;
      element <= '0;
      step <= '0;
      word_address <= '0;
      memories <= '0;
    end else if (start_taken) begin
      issuing <= !start_group[4];
      group <= start_group[3:0];
      element <= '0;
      step <= '0;
      word_address <= '0;
      memories <= start_memories;
    end else if (issuing) begin
      if (step != last_step) begin
        step <= step + 2'd1;
      end else begin
        step <= '0;
        if (!address_end) begin
          word_address <= descending ? word_address - 9'd1 : word_address + 9'd1;
        end else if (element != LAST_ELEMENT) begin
          element <= element + 4'd1;
          word_address <= next_descending ? last_address : 9'd0;
        end else begin
          element <= '0;
          word_address <= '0;
          group <= following_group[3:0];
          issuing <= !following_group[4];
        end
      end
    end
  end

  // Register the request broadcast to the memories
  logic [12:0] test_members [GROUPS];

  always_comb begin
    for (int group_index = 0; group_index < GROUPS; group_index++) begin
      test_members[group_index] = memories & MEMBERS[group_index];
    end
  end

  always_ff @(posedge test_clk) begin
    if (reset) begin
      select <= '0;
      read <= 1'b0;
      write <= '0;
    end else begin
      select <= issuing ? test_members[group] & ~(word_address[8] ? AVERAGE : 13'd0) : '0;
      read <= issuing && operation_read;
      write <= issuing && operation_write ? operation_halves : 2'b00;
    end
  end

  // Carry each read to its compare three cycles later, the read latency of every memory,
  // and to its result one cycle after that
  logic       read_delay [1:2];
  logic [3:0] group_delay [0:2];
  logic       half_delay [0:2];
  logic [3:0] element_delay [0:4];
  logic [8:0] address_delay [1:4];
  logic       checking;

  always_ff @(posedge test_clk) begin
    address <= word_address;
    checkerboard <= element >= FIRST_CHECKERBOARD;
    invert <= operation_invert;
    group_delay[0] <= group;
    half_delay[0] <= step[1];
    element_delay[0] <= element;
  end

  always_ff @(posedge test_clk) begin
    if (reset) begin
      read_delay[1] <= 1'b0;
      read_delay[2] <= 1'b0;
      compare <= '0;
      checking <= 1'b0;
    end else begin
      read_delay[1] <= read;
      read_delay[2] <= read_delay[1];
      compare <= read_delay[2] ? test_members[group_delay[2]] & ~(address_delay[2][8] ? AVERAGE : 13'd0) : '0;
      checking <= compare != 13'd0;
    end
  end

  always_ff @(posedge test_clk) begin
    for (int stage = 1; stage <= 2; stage++) begin
      group_delay[stage] <= group_delay[stage-1];
      half_delay[stage] <= half_delay[stage-1];
    end
    for (int stage = 1; stage <= 4; stage++) begin
      element_delay[stage] <= element_delay[stage-1];
    end
    address_delay[1] <= address;
    for (int stage = 2; stage <= 4; stage++) begin
      address_delay[stage] <= address_delay[stage-1];
    end
    expect_checkerboard <= element_delay[2] >= FIRST_CHECKERBOARD;
    expect_parity <= address_delay[2][0];
    expect_invert <= expect_of(element_delay[2], half_delay[2]);
  end

  // Pick the lowest memory that failed in this cycle
  // Each wrapper holds its fail flag for the one cycle after its compare.
  logic [3:0] failing_memory;
  logic [5:0] failing_bit;

  always_comb begin
    failing_memory = 4'd0;
    failing_bit = 6'd0;
    for (int memory = 12; memory >= 0; memory--) begin
      if (memory_fail[memory]) begin
        failing_memory = 4'(memory);
        failing_bit = memory_fail_bit[memory];
      end
    end
  end

  // End once the last compare has been taken
  logic draining;
  logic finishing;

  assign draining = read || read_delay[1] || read_delay[2] || compare != 13'd0 || checking;
  assign finishing = active && !issuing && !draining;

  // Write the next state as one expression
  // A start is taken only while no test runs, so it never meets the end of one, and
  // the priority form of the same logic synthesized to a case with an open default.
  always_ff @(posedge test_clk) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= start_taken || (active && !finishing);
    end
  end

  // Open the average banks' clock for the start and while their group runs
  // It stays on for five cycles after the group's last request, so that the banks' controls
  // fall and the last compares are taken before it stops.
  logic       average_request;
  logic [4:0] average_recent;

  assign average_request = issuing && (MEMBERS[group] & AVERAGE & memories) != 13'd0;

  always_ff @(posedge test_clk) begin
    if (reset || finishing) begin
      average_recent <= '0;
    end else if (start_taken) begin
      average_recent <= 5'b00001;
    end else begin
      average_recent <= {average_recent[3:0], average_request};
    end
  end

  assign average = |average_recent;

  // Keep the fail bits, the first failure and the result
  always_ff @(posedge test_clk) begin
    if (reset || start_taken) begin
      done <= 1'b0;
      pass <= 1'b0;
      failed <= '0;
      first_valid <= 1'b0;
      first_memory <= '0;
      first_address <= '0;
      first_element <= '0;
      first_bit <= '0;
    end else begin
      failed <= failed | memory_fail;
      if (!first_valid && memory_fail != 13'd0) begin
        first_valid <= 1'b1;
        first_memory <= failing_memory;
        first_address <= address_delay[4];
        first_element <= element_delay[4];
        first_bit <= failing_bit;
      end
      if (finishing) begin
        done <= 1'b1;
        pass <= failed == 13'd0;
      end
    end
  end

endmodule
