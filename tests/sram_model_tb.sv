// SRAM models against the kit's views

module sram_model_pair #(
  parameter int    KIND = 0,
  parameter string NAME = "256x32",
  parameter int    WIDTH = 32,
  parameter int    ADDR_WIDTH = 8,
  parameter int    STEPS = 20000
) (
  output logic done
);
  localparam int WORDS = 2 ** ADDR_WIDTH;

  logic                  A_CLK = 1'b0;
  logic                  A_MEN = 1'b0;
  logic                  A_WEN = 1'b0;
  logic                  A_REN = 1'b0;
  logic [ADDR_WIDTH-1:0] A_ADDR = '0;
  logic [WIDTH-1:0]      A_DIN = '0;
  logic                  A_DLY = 1'b1;
  logic [WIDTH-1:0]      A_BM = '0;
  logic                  A_BIST_CLK = 1'b0;
  logic                  A_BIST_EN = 1'b0;
  logic                  A_BIST_MEN = 1'b0;
  logic                  A_BIST_WEN = 1'b0;
  logic                  A_BIST_REN = 1'b0;
  logic [ADDR_WIDTH-1:0] A_BIST_ADDR = '0;
  logic [WIDTH-1:0]      A_BIST_DIN = '0;
  logic [WIDTH-1:0]      A_BIST_BM = '0;
  wire  [WIDTH-1:0]      kit_dout;
  wire  [WIDTH-1:0]      model_dout;

  // Kit view and the project's model under a renamed module
  if (KIND == 0) begin : g_sram
    RM_IHPSG13_1P_256x32_c2_bm_bist u_kit (.A_DOUT(kit_dout), .*);
    RM_IHPSG13_1P_256x32_c2_bm_bist_model u_model (.A_DOUT(model_dout), .*);
  end else if (KIND == 1) begin : g_sram
    RM_IHPSG13_1P_256x48_c2_bm_bist u_kit (.A_DOUT(kit_dout), .*);
    RM_IHPSG13_1P_256x48_c2_bm_bist_model u_model (.A_DOUT(model_dout), .*);
  end else if (KIND == 2) begin : g_sram
    RM_IHPSG13_1P_512x64_c2_bm_bist u_kit (.A_DOUT(kit_dout), .*);
    RM_IHPSG13_1P_512x64_c2_bm_bist_model u_model (.A_DOUT(model_dout), .*);
  end else begin : g_sram
    RM_IHPSG13_1P_256x64_c2_bm_bist u_kit (.A_DOUT(kit_dout), .*);
    RM_IHPSG13_1P_256x64_c2_bm_bist_model u_model (.A_DOUT(model_dout), .*);
  end

  string                 start = "zero";
  string                 spec = "";
  string                 model_path = "";
  logic [WIDTH-1:0]      planted_mask [int];
  logic [WIDTH-1:0]      planted_value [int];
  int                    planted_cells = 0;
  logic [ADDR_WIDTH-1:0] pool [$] = {};
  logic [WIDTH-1:0]      expect_mask = '0;
  logic [WIDTH-1:0]      expect_value = '0;
  logic [WIDTH-1:0]      expected = '0;
  logic [ADDR_WIDTH-1:0] last_read = '0;
  logic [WIDTH-1:0]      seen_forced [int];
  int                    seen_cells = 0;
  int                    idle_left = 0;
  int                    reads = 0;
  int                    bist_reads = 0;
  int                    through_reads = 0;
  int                    masked_writes = 0;
  int                    forced_reads = 0;
  int                    compares = 0;
  int                    mismatches = 0;
  logic                  finished = 1'b0;

  assign done = finished;

  function automatic logic [WIDTH-1:0] random_word();
    logic [127:0] bits = {$urandom, $urandom, $urandom, $urandom};

    return bits[WIDTH-1:0];
  endfunction

  function automatic logic [WIDTH-1:0] random_mask();
    int pick = $urandom_range(7);

    if (pick < 2) return '1;
    if (pick == 2) return '0;
    return random_word();
  endfunction

  function automatic logic [ADDR_WIDTH-1:0] random_addr();
    if ($urandom_range(7) == 0) return ADDR_WIDTH'($urandom_range(WORDS - 1));
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  // Read the planted cells that name this pair's model, with a parser of the bench's own
  task automatic read_defects();
    string entry = "";
    string part = "";
    int    word = 0;
    int    bit_index = 0;
    int    value = 0;

    if (!$value$plusargs("sram_defect=%s", spec)) return;
    spec = {spec, ","};
    for (int i = 0; i < spec.len(); i++) begin
      if (spec.getc(i) != ",") begin
        entry = {entry, spec.getc(i) == ":" ? " " : string'(spec.getc(i))};
        continue;
      end
      if ($sscanf(entry, "%s %d %d %d", part, word, bit_index, value) != 4) begin
        $error("sram_model: %s cannot read defect entry '%s'", NAME, entry);
        entry = "";
        continue;
      end
      entry = "";
      for (int j = 0; j + part.len() <= model_path.len(); j++) begin
        if (model_path.substr(j, j + part.len() - 1) != part) continue;
        if (word >= WORDS || bit_index >= WIDTH) begin
          $error("sram_model: %s has no word %0d bit %0d", NAME, word, bit_index);
          break;
        end
        if (!planted_mask.exists(word)) begin
          planted_mask[word] = '0;
          planted_value[word] = '0;
        end
        planted_mask[word][bit_index] = 1'b1;
        planted_value[word][bit_index] = value[0];
        planted_cells++;
        break;
      end
    end
  endtask

  // Give both instances the kit's start contents
  task automatic copy_start();
    for (int word = 0; word < WORDS; word++)
      g_sram.u_model.i_SRAM_1P_behavioral_bm_bist.memory[word] = g_sram.u_kit.i_SRAM_1P_behavioral_bm_bist.memory[word];
    g_sram.u_model.i_SRAM_1P_behavioral_bm_bist.dr_r = g_sram.u_kit.i_SRAM_1P_behavioral_bm_bist.dr_r;
  endtask

  // Compare with the kit's output, the planted bits forced
  task automatic compare();
    expected = (kit_dout & ~expect_mask) | (expect_value & expect_mask);
    compares++;
    if (model_dout !== expected) begin
      mismatches++;
      if (mismatches <= 5)
        $display("sram_model: %s mismatch at %0t: kit 0x%h, model 0x%h, expected 0x%h", NAME, $time, kit_dout,
                 model_dout, expected);
    end
    if (|(expect_mask & (kit_dout ^ expect_value)) && model_dout === expected) begin
      forced_reads++;
      seen_forced[int'(last_read)] = (seen_forced.exists(int'(last_read)) ? seen_forced[int'(last_read)] : '0)
                                     | (expect_mask & (kit_dout ^ expect_value));
    end
  endtask

  // Drive random accesses on both ports, compare before and after each clock
  initial begin
    void'($urandom(KIND + 1));
    void'($value$plusargs("start=%s", start));
    model_path = $sformatf("%m.g_sram.u_model");
    read_defects();
    pool = {'0, ADDR_WIDTH'(1), ADDR_WIDTH'(2), ADDR_WIDTH'(3), ADDR_WIDTH'(WORDS / 2), ADDR_WIDTH'(WORDS / 2 + 1),
            ADDR_WIDTH'(WORDS - 2), ADDR_WIDTH'(WORDS - 1)};
    foreach (planted_mask[word]) pool.push_back(ADDR_WIDTH'(word));
    copy_start();

    for (int step = 0; step < STEPS; step++) begin
      A_CLK = 1'b0;
      A_BIST_CLK = 1'b0;
      #2;

      // Change the inputs while both clocks are low
      if (idle_left > 0) begin
        idle_left--;
      end else if ($urandom_range(19) == 0) begin
        idle_left = $urandom_range(1, 8);
      end
      if ($urandom_range(11) == 0) A_BIST_EN = !A_BIST_EN;
      A_MEN = idle_left == 0 && $urandom_range(9) != 0;
      A_WEN = $urandom_range(4) < 2;
      A_REN = $urandom_range(4) < 3;
      A_ADDR = random_addr();
      A_DIN = random_word();
      A_BM = random_mask();
      A_DLY = 1'($urandom_range(1));
      A_BIST_MEN = idle_left == 0 && $urandom_range(9) != 0;
      A_BIST_WEN = $urandom_range(4) < 2;
      A_BIST_REN = $urandom_range(4) < 3;
      A_BIST_ADDR = random_addr();
      A_BIST_DIN = random_word();
      A_BIST_BM = random_mask();
      #2;
      compare();

      // Raise either clock, and follow the read register on the selected port
      #1;
      A_CLK = $urandom_range(4) < 3;
      A_BIST_CLK = $urandom_range(4) < 3;
      if (A_BIST_EN ? A_BIST_CLK && A_BIST_MEN && A_BIST_REN : A_CLK && A_MEN && A_REN) begin
        last_read = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
        expect_mask = planted_mask.exists(int'(last_read)) ? planted_mask[int'(last_read)] : '0;
        expect_value = planted_value.exists(int'(last_read)) ? planted_value[int'(last_read)] : '0;
        reads++;
        if (A_BIST_EN) bist_reads++;
        if (A_BIST_EN ? A_BIST_WEN : A_WEN) through_reads++;
      end
      if ((A_BIST_EN ? A_BIST_CLK && A_BIST_MEN && A_BIST_WEN && A_BIST_BM != '1
                     : A_CLK && A_MEN && A_WEN && A_BM != '1))
        masked_writes++;
      #4;
      compare();
      #1;
    end

    // Count the planted cells seen forced against the kit's bit
    foreach (seen_forced[word]) seen_cells += $countones(seen_forced[word]);
    $display("sram_model: %s, %s start: %0d steps, %0d reads, %0d on the BIST port, %0d write-through, %0d masked writes, %0d compares, %0d forced reads, %0d mismatches, %0d of %0d planted cells forced",
             NAME, start, STEPS, reads, bist_reads, through_reads, masked_writes, compares, forced_reads, mismatches,
             seen_cells, planted_cells);
    if (mismatches != 0) $error("sram_model: %s differs from the kit's view in %0d compares", NAME, mismatches);
    if (seen_cells != planted_cells) $error("sram_model: %s showed %0d of %0d planted cells", NAME, seen_cells, planted_cells);
    finished = 1'b1;
  end
endmodule

module sram_model_tb;
  localparam int STEPS = 20000;

  wire        done [4];
  string      start = "";

  // Leave this one unset, so that it shows where the simulator starts every unset variable
  logic [7:0] start_probe;

  sram_model_pair #(.KIND(0), .NAME("256x32"), .WIDTH(32), .ADDR_WIDTH(8), .STEPS(STEPS)) u_256x32 (.done(done[0]));
  sram_model_pair #(.KIND(1), .NAME("256x48"), .WIDTH(48), .ADDR_WIDTH(8), .STEPS(STEPS)) u_256x48 (.done(done[1]));
  sram_model_pair #(.KIND(2), .NAME("512x64"), .WIDTH(64), .ADDR_WIDTH(9), .STEPS(STEPS)) u_512x64 (.done(done[2]));
  sram_model_pair #(.KIND(3), .NAME("256x64"), .WIDTH(64), .ADDR_WIDTH(8), .STEPS(STEPS)) u_256x64 (.done(done[3]));

  // Check that the simulator gave the start that the run names
  initial begin
    if (!$value$plusargs("start=%s", start)) $error("sram_model_tb: no +start=zero|ones|random");
    if ((start == "zero" && start_probe !== 8'h00) || (start == "ones" && start_probe !== 8'hff)
        || (start == "random" && $isunknown(start_probe)) || (start != "zero" && start != "ones" && start != "random"))
      $error("sram_model_tb: an unset variable holds %b, not a %s start", start_probe, start);
    $display("sram_model_tb: %s start, %0d steps a kind", start, STEPS);
  end

  initial begin
    wait (done[0] && done[1] && done[2] && done[3]);
    $display("sram_model_tb: done");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(STEPS * 20 + 1000);
    $error("sram_model_tb: time-out");
    $finish;
  end
endmodule
