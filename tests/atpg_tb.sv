// Stuck-at patterns through the scan chains of the final netlist

`timescale 1ns / 1ps

module atpg_tb;
  localparam int Chains = 8;
  localparam int InputBits = 94;
  localparam int OutputBits = 93;

  // The 20 MHz tester cycle: inputs change at its start and outputs are strobed before the clock rises
  localparam time Strobe = 20;
  localparam time ClockHigh = 25;
  localparam time Period = 50;

  logic tester_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [InputBits-1:0] drive = '0;
  wire [OutputBits-1:0] observed;

  logic rst_n;
  logic sym_valid;
  logic sym_first;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic tap_ready;
  logic s_axi_aresetn;
  logic s_axi_awvalid;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bready;
  logic s_axi_arvalid;
  logic [11:0] s_axi_araddr;
  logic s_axi_rready;

  wire tap_valid;
  wire [31:0] tap_data;
  wire [9:0] tap_index;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  wire [Chains-1:0] scan_out;

  // Port bits in the order of the two concatenations below
  string input_ports[] = '{"rst_n", "sym_valid", "sym_first", "sym_i", "sym_q", "tap_ready", "s_axi_aresetn",
                           "s_axi_awvalid", "s_axi_awaddr", "s_axi_wvalid", "s_axi_wdata", "s_axi_wstrb",
                           "s_axi_bready", "s_axi_arvalid", "s_axi_araddr", "s_axi_rready"};
  int input_widths[] = '{1, 1, 1, 12, 12, 1, 1, 1, 12, 1, 32, 4, 1, 1, 12, 1};
  string output_ports[] = '{"tap_valid", "tap_data", "tap_index", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                            "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rdata", "s_axi_rresp", "irq",
                            "scan_out"};
  int output_widths[] = '{1, 32, 10, 1, 1, 1, 2, 1, 1, 32, 2, 1, 8};

  assign {rst_n, sym_valid, sym_first, sym_i, sym_q, tap_ready, s_axi_aresetn, s_axi_awvalid, s_axi_awaddr,
          s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready} = drive;
  assign observed = {tap_valid, tap_data, tap_index, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                     s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp, irq, scan_out};

  chest dut (
    .clk(tester_clock),
    .rst_n(rst_n),
    .sym_valid(sym_valid),
    .sym_first(sym_first),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .tap_data(tap_data),
    .tap_index(tap_index),
    .s_axi_aclk(tester_clock),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Pattern file
  int file;
  int line_number = 0;
  string words[$];
  int chain_length[Chains];
  int cell_count[Chains];
  int longest = 0;
  int input_bit_of[string];
  int output_bit_of[string];
  int pi_bit[];
  int po_bit[];
  string pi_names[];
  string po_names[];

  // Current pattern and the unload still owed by the previous one
  int pattern_index;
  string load[Chains];
  string pi_bits;
  string po_bits;
  string unload[Chains];
  string owed_unload[Chains];
  int owed_pattern = -1;
  int mismatches = 0;
  bit flush_only = 1'b0;

  function automatic void split(string line, ref string result[$]);
    int start = -1;
    result.delete();
    for (int index = 0; index <= line.len(); index++) begin
      byte character = (index < line.len()) ? line.getc(index) : " ";
      if (character == " " || character == "\t" || character == "\n" || character == 8'd13) begin
        if (start >= 0) result.push_back(line.substr(start, index - 1));
        start = -1;
      end else if (start < 0) begin
        start = index;
      end
    end
  endfunction

  // Read the next record, skipping comments and blank lines
  task automatic next_record(output bit found);
    string line;
    found = 1'b0;
    while (!found && $fgets(line, file)) begin
      line_number++;
      split(line, words);
      found = words.size() != 0 && words[0].getc(0) != "#";
    end
  endtask

  task automatic expect_record(string keyword, int count);
    bit found;
    next_record(found);
    if (!found) $fatal(1, "atpg: the pattern file ends where '%s' was due", keyword);
    if (words[0] != keyword || (count >= 0 && words.size() != count)) begin
      $fatal(1, "atpg: line %0d: '%s' with %0d fields expected, '%s' with %0d found", line_number, keyword, count,
             words[0], words.size());
    end
  endtask

  function automatic int number(string word);
    foreach (word[index]) begin
      if (word.getc(index) < "0" || word.getc(index) > "9") $fatal(1, "atpg: line %0d: '%s' is not a number",
                                                                    line_number, word);
    end
    return word.atoi();
  endfunction

  function automatic void check_bits(string bits, int length, string allowed, string what);
    if (bits.len() != length) begin
      $fatal(1, "atpg: line %0d: %s has %0d characters, %0d expected", line_number, what, bits.len(), length);
    end
    foreach (bits[index]) begin
      bit known = 1'b0;
      foreach (allowed[choice]) known |= bits.getc(index) == allowed.getc(choice);
      if (!known) $fatal(1, "atpg: line %0d: %s holds '%s'", line_number, what, bits.substr(index, index));
    end
  endfunction

  // Map the port bits that the design has to the bus bits of the concatenations
  function automatic void map_ports(string names[], int widths[], int total, ref int bit_of[string]);
    int position = total;
    foreach (names[port]) begin
      if (widths[port] == 1) begin
        position--;
        bit_of[names[port]] = position;
      end else begin
        for (int index = widths[port] - 1; index >= 0; index--) begin
          position--;
          bit_of[$sformatf("%s[%0d]", names[port], index)] = position;
        end
      end
    end
    if (position != 0) $fatal(1, "atpg: the port table misses %0d bits", position);
  endfunction

  // Find the bit of each name in the port list just read, and require every port bit exactly once
  task automatic read_port_list(string keyword, int total, ref int bit_of[string], ref int bits[],
                                ref string names[]);
    bit seen[string];
    if (words[0] != keyword) $fatal(1, "atpg: line %0d: %s expected", line_number, keyword);
    if (words.size() < 2 || number(words[1]) != words.size() - 2) begin
      $fatal(1, "atpg: line %0d: the %s count disagrees with its names", line_number, keyword);
    end
    bits = new[words.size() - 2];
    names = new[words.size() - 2];
    for (int index = 0; index < bits.size(); index++) begin
      string name = words[index + 2];
      if (!bit_of.exists(name)) $fatal(1, "atpg: line %0d: %s names '%s', which is not such a port", line_number,
                                       keyword, name);
      if (seen.exists(name)) $fatal(1, "atpg: line %0d: %s names '%s' twice", line_number, keyword, name);
      seen[name] = 1'b1;
      bits[index] = bit_of[name];
      names[index] = name;
    end
    if (bits.size() != total) $fatal(1, "atpg: %s names %0d bits of the design's %0d", keyword, bits.size(), total);
  endtask

  task automatic read_header(output int pattern_count);
    bit found;
    expect_record("format", 3);
    if (words[1] != "chest-stuck-at" || words[2] != "1") $fatal(1, "atpg: format %s %s is not chest-stuck-at 1",
                                                                 words[1], words[2]);
    expect_record("design", 2);
    if (words[1] != "chest") $fatal(1, "atpg: patterns of design %s", words[1]);
    expect_record("chains", 2);
    if (number(words[1]) != Chains) $fatal(1, "atpg: %s chains in the file, %0d in the design", words[1], Chains);

    // Chains and their cells
    for (int chain = 0; chain < Chains; chain++) begin
      expect_record("chain", 5);
      if (number(words[1]) != chain || words[3] != $sformatf("scan_in[%0d]", chain) ||
          words[4] != $sformatf("scan_out[%0d]", chain)) begin
        $fatal(1, "atpg: line %0d: chain %0d from scan_in[%0d] to scan_out[%0d] expected", line_number, chain, chain,
               chain);
      end
      chain_length[chain] = number(words[2]);
      if (chain_length[chain] < 1) $fatal(1, "atpg: chain %0d is empty", chain);
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
    next_record(found);
    while (found && words[0] == "cell") begin
      int chain;
      if (words.size() != 4) $fatal(1, "atpg: line %0d: cell C J INSTANCE expected", line_number);
      chain = number(words[1]);
      if (chain >= Chains || number(words[2]) != cell_count[chain]) begin
        $fatal(1, "atpg: line %0d: cell %s %s out of order", line_number, words[1], words[2]);
      end
      cell_count[chain]++;
      next_record(found);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      if (cell_count[chain] != chain_length[chain]) begin
        $fatal(1, "atpg: chain %0d lists %0d cells for a length of %0d", chain, cell_count[chain],
               chain_length[chain]);
      end
    end
    if (!found) $fatal(1, "atpg: the pattern file ends after its cells");

    // Port lists, the first already read
    map_ports(input_ports, input_widths, InputBits, input_bit_of);
    map_ports(output_ports, output_widths, OutputBits, output_bit_of);
    read_port_list("inputs", InputBits, input_bit_of, pi_bit, pi_names);
    expect_record("outputs", -1);
    read_port_list("outputs", OutputBits, output_bit_of, po_bit, po_names);
    expect_record("patterns", 2);
    pattern_count = number(words[1]);
  endtask

  task automatic read_pattern();
    expect_record("pattern", 2);
    pattern_index = number(words[1]);
    for (int chain = 0; chain < Chains; chain++) begin
      expect_record("load", 3);
      if (number(words[1]) != chain) $fatal(1, "atpg: line %0d: load of chain %0d expected", line_number, chain);
      check_bits(words[2], chain_length[chain], "01", "load");
      load[chain] = words[2];
    end
    expect_record("pi", 2);
    check_bits(words[1], InputBits, "01", "pi");
    pi_bits = words[1];
    expect_record("po", 2);
    check_bits(words[1], OutputBits, "01X", "po");
    po_bits = words[1];
    for (int chain = 0; chain < Chains; chain++) begin
      expect_record("unload", 3);
      if (number(words[1]) != chain) $fatal(1, "atpg: line %0d: unload of chain %0d expected", line_number, chain);
      check_bits(words[2], chain_length[chain], "01X", "unload");
      unload[chain] = words[2];
    end
    expect_record("end", 1);
  endtask

  function automatic bit differs(byte expected, logic seen);
    return (expected == "0" && seen !== 1'b0) || (expected == "1" && seen !== 1'b1);
  endfunction

  task automatic pulse_clocks();
    #(ClockHigh - Strobe) tester_clock = 1'b1;
    #(Period - ClockHigh) tester_clock = 1'b0;
  endtask

  // Shift the load of the current pattern in and the owed unload out
  task automatic shift(bit with_load);
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        int position = cycle - (longest - chain_length[chain]);
        scan_in[chain] = (with_load && position >= 0) ? load[chain].getc(chain_length[chain] - 1 - position) == "1"
                                                      : 1'b0;
      end
      #Strobe;
      if (owed_pattern >= 0) begin
        for (int chain = 0; chain < Chains; chain++) begin
          int flop = chain_length[chain] - 1 - cycle;
          if (flop >= 0 && differs(owed_unload[chain].getc(flop), scan_out[chain])) begin
            $display("atpg: mismatch in pattern %0d, chain %0d, cell %0d: expected %s, seen %b", owed_pattern, chain,
                     flop, owed_unload[chain].substr(flop, flop), scan_out[chain]);
            mismatches++;
          end
        end
      end
      pulse_clocks();
    end
    owed_pattern = -1;
  endtask

  // Apply the inputs with scan_en low, compare the outputs, then pulse both clocks once
  task automatic capture();
    scan_en = 1'b0;
    scan_in = '0;
    foreach (pi_bit[index]) drive[pi_bit[index]] = pi_bits.getc(index) == "1";
    #Strobe;
    foreach (po_bit[index]) begin
      if (differs(po_bits.getc(index), observed[po_bit[index]])) begin
        $display("atpg: mismatch in pattern %0d, output %s: expected %s, seen %b", pattern_index, po_names[index],
                 po_bits.substr(index, index), observed[po_bit[index]]);
        mismatches++;
      end
    end
    pulse_clocks();
    drive = '0;
    drive[input_bit_of["rst_n"]] = 1'b1;
    drive[input_bit_of["s_axi_aresetn"]] = 1'b1;
    scan_en = 1'b1;
  endtask

  initial begin
    string path;
    int pattern_count;
    int limit;
    int run;

    if (!$value$plusargs("patterns=%s", path)) $fatal(1, "atpg: no +patterns=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "atpg: cannot open %s", path);
    flush_only = $test$plusargs("flush");
    read_header(pattern_count);
    if (!$value$plusargs("limit=%d", limit) || limit > pattern_count) limit = pattern_count;
    if (limit < 1) $fatal(1, "atpg: no pattern to run");
    $display("atpg: %s, %0d patterns, longest chain %0d, %0d inputs, %0d outputs", path, pattern_count, longest,
             InputBits, OutputBits);
    $display("atpg: running %0d patterns%s", limit, flush_only ? ", shift only" : "");

    // Hold the resets released through every shift
    drive[input_bit_of["rst_n"]] = 1'b1;
    drive[input_bit_of["s_axi_aresetn"]] = 1'b1;

    // Load each pattern while the previous one unloads
    for (run = 0; run < limit; run++) begin
      read_pattern();
      shift(1'b1);
      if (flush_only) begin
        owed_unload = load;
      end else begin
        capture();
        owed_unload = unload;
      end
      owed_pattern = pattern_index;
      if ((run + 1) % 8 == 0 || run + 1 == limit) begin
        $display("atpg: %0d of %0d patterns applied, %0d mismatches so far", run + 1, limit, mismatches);
      end
    end
    shift(1'b0);
    if (limit == pattern_count) begin
      bit found;
      next_record(found);
      if (found) $fatal(1, "atpg: line %0d: '%s' after the last pattern", line_number, words[0]);
    end
    $fclose(file);

    if (mismatches != 0) begin
      $display("ATPG_TB FAIL %0d mismatches", mismatches);
      $fatal(1, "atpg: %0d mismatches in %0d patterns", mismatches, limit);
    end
    $display("ATPG_TB PASS %0d patterns%s", limit, flush_only ? " shifted through" : "");
    $finish;
  end
endmodule
