// Memory test group run for power

`timescale 1ns / 1ps

module mbist_power_tb;
  localparam real CorePeriod = 8.51;
  localparam int Memories = 13;
  localparam int TimeoutCycles = 40000;

  localparam logic [11:0] IdAddress = 12'h000;
  localparam logic [11:0] CtrlAddress = 12'h040;
  localparam logic [11:0] StatusAddress = 12'h044;
  localparam logic [11:0] FailAddress = 12'h048;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic tap_valid;
  logic [31:0] tap_data;
  logic [9:0] tap_index;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic [7:0] scan_out;

  // Run both clocks at their functional periods, the AXI clock at half rate in phase
  always #(CorePeriod / 2) clk = ~clk;
  always @(posedge clk) s_axi_aclk <= ~s_axi_aclk;

  chest dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(1'b0),
    .sym_first(1'b0),
    .sym_i(12'd0),
    .sym_q(12'd0),
    .tap_valid(tap_valid),
    .tap_ready(1'b1),
    .tap_data(tap_data),
    .tap_index(tap_index),
    .s_axi_aclk(s_axi_aclk),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Memory enables, numbered as MBIST_CTRL.MEMORIES numbers the memories
  logic [Memories-1:0] enable;

  assign enable[0] = dut.\u_buf0_bank0.u_sram .A_MEN;
  assign enable[1] = dut.\u_buf0_bank1.u_sram .A_MEN;
  assign enable[2] = dut.\u_buf0_bank2.u_sram .A_MEN;
  assign enable[3] = dut.\u_buf0_bank3.u_sram .A_MEN;
  assign enable[4] = dut.\u_buf1_bank0.u_sram .A_MEN;
  assign enable[5] = dut.\u_buf1_bank1.u_sram .A_MEN;
  assign enable[6] = dut.\u_buf1_bank2.u_sram .A_MEN;
  assign enable[7] = dut.\u_buf1_bank3.u_sram .A_MEN;
  assign enable[8] = dut.\u_ref_port.u_ref_ram.u_sram .A_MEN;
  assign enable[9] = dut.\u_bin.u_avg_bank0.u_sram .A_MEN;
  assign enable[10] = dut.\u_bin.u_avg_bank1.u_sram .A_MEN;
  assign enable[11] = dut.\u_bin.u_avg_bank2.u_sram .A_MEN;
  assign enable[12] = dut.\u_bin.u_avg_bank3.u_sram .A_MEN;

  // Members of each group and words of each memory
  function automatic logic [Memories-1:0] group_members(int lanes, int group);
    if (lanes == 4) begin
      case (group)
        0: return 13'h000F;
        1: return 13'h00F0;
        2: return 13'h1F00;
        default: return '0;
      endcase
    end
    case (group)
      0: return 13'h0003;
      1: return 13'h000C;
      2: return 13'h0030;
      3: return 13'h00C0;
      4: return 13'h0100;
      5: return 13'h0200;
      6: return 13'h0400;
      7: return 13'h0800;
      8: return 13'h1000;
      default: return '0;
    endcase
  endfunction

  function automatic int memory_words(int lanes, int memory);
    if (memory == 8) return 512;
    if (memory < 8 && lanes == 4) return 128;
    return 256;
  endfunction

  // Count the accesses at each clock edge, as the macros take their pins there
  bit watching = 1'b0;
  longint cycle = 0;
  longint first_access = -1;
  longint last_access = -1;
  longint window_start = -1;
  int accesses [Memories];

  always @(posedge clk) begin
    cycle++;
    if (watching) begin
      for (int memory = 0; memory < Memories; memory++) begin
        if (enable[memory] === 1'b1) begin
          accesses[memory]++;
          if (first_access < 0) first_access = cycle;
          last_access = cycle;
        end
      end
    end
  end

  // Start the dump as the first enable rises, ahead of the edge that takes the first access
  string vcd_file;

  initial begin
    wait (watching);
    @(posedge (|enable));
    window_start = cycle;
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    $display("mbist_power: first enable at %0.3f ns, dumping to %s", $realtime, vcd_file);
  end

  // Access the slave one transfer at a time
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;

    @(negedge s_axi_aclk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do begin
      @(posedge s_axi_aclk);
      if (++waited > 64) $fatal(1, "mbist_power: write of 0x%03h not taken", address);
    end while (!s_axi_awready);
    @(negedge s_axi_aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid) begin
      @(negedge s_axi_aclk);
      if (++waited > 64) $fatal(1, "mbist_power: write of 0x%03h has no response", address);
    end
    if (s_axi_bresp !== 2'b00) $fatal(1, "mbist_power: write of 0x%03h answered %b", address, s_axi_bresp);
    @(negedge s_axi_aclk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;

    @(negedge s_axi_aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      @(posedge s_axi_aclk);
      if (++waited > 64) $fatal(1, "mbist_power: read of 0x%03h not taken", address);
    end while (!s_axi_arready);
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      @(negedge s_axi_aclk);
      if (++waited > 64) $fatal(1, "mbist_power: read of 0x%03h has no response", address);
    end
    if (s_axi_rresp !== 2'b00) $fatal(1, "mbist_power: read of 0x%03h answered %b", address, s_axi_rresp);
    data = s_axi_rdata;
    @(negedge s_axi_aclk);
    s_axi_rready = 1'b0;
  endtask

  initial begin
    int group;
    int lanes;
    int expected_cycles;
    int deepest;
    int failures;
    logic [Memories-1:0] members;
    logic [31:0] value;
    logic [31:0] status;
    longint started;
    longint done_cycle;

    // Read the group, the lanes of the configuration and the dump file
    if (!$value$plusargs("group=%d", group)) $fatal(1, "mbist_power: no +group given");
    if (!$value$plusargs("lanes=%d", lanes)) $fatal(1, "mbist_power: no +lanes given");
    if (!$value$plusargs("vcd=%s", vcd_file)) $fatal(1, "mbist_power: no +vcd given");
    members = group_members(lanes, group);
    if (members == '0) $fatal(1, "mbist_power: LANES %0d has no group %0d", lanes, group);
    deepest = 0;
    for (int memory = 0; memory < Memories; memory++) begin
      if (members[memory] && memory_words(lanes, memory) > deepest) deepest = memory_words(lanes, memory);
    end
    expected_cycles = 24 * deepest;
    $display("mbist_power: group %0d at LANES %0d, memories 0x%04h, %0d cycles of memory operations",
             group, lanes, members, expected_cycles);

    // Release the resets and check the netlist's version and lanes
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (16) @(posedge clk);
    axi_read(IdAddress, value);
    $display("mbist_power: ID 0x%08h", value);
    if (value !== {16'd3, 16'(lanes)}) $fatal(1, "mbist_power: ID 0x%08h, expected version 3 at LANES %0d", value, lanes);

    // Start the group's memories alone
    watching = 1'b1;
    axi_write(CtrlAddress, {3'd0, members, 16'd1});
    started = cycle;
    $display("mbist_power: MBIST_CTRL written at cycle %0d", started);

    // Poll until the test is done
    do begin
      axi_read(StatusAddress, status);
      if (cycle - started > TimeoutCycles) $fatal(1, "mbist_power: no DONE after %0d cycles", TimeoutCycles);
    end while (!status[1]);
    done_cycle = cycle;
    $dumpflush;
    watching = 1'b0;
    $display("mbist_power: DONE read at %0.3f ns, cycle %0d, status 0x%08h", $realtime, done_cycle, status);

    // Judge the run and the window
    failures = 0;
    if (status[2] !== 1'b1 || status[0] !== 1'b0 || status[3] !== 1'b0 || status[28:16] !== '0) begin
      axi_read(FailAddress, value);
      $error("mbist_power: status 0x%08h, MBIST_FAIL 0x%08h, expected PASS", status, value);
      failures++;
    end
    if (first_access < 0) begin
      $error("mbist_power: no memory was accessed");
      failures++;
    end else if (last_access - first_access + 1 != expected_cycles) begin
      $error("mbist_power: accesses span %0d cycles, expected %0d", last_access - first_access + 1, expected_cycles);
      failures++;
    end
    for (int memory = 0; memory < Memories; memory++) begin
      automatic int expected = members[memory] ? 24 * memory_words(lanes, memory) : 0;

      if (accesses[memory] != expected) begin
        $error("mbist_power: memory %0d accessed %0d times, expected %0d", memory, accesses[memory], expected);
        failures++;
      end else if (expected != 0) begin
        $display("mbist_power: memory %0d accessed %0d times", memory, accesses[memory]);
      end
    end
    $display("mbist_power: window %0d cycles from the first enable to DONE, accesses over %0d cycles",
             done_cycle - window_start, last_access - first_access + 1);
    if (failures != 0) $fatal(1, "mbist_power: FAIL, %0d findings", failures);
    $display("mbist_power: pass");
    $finish;
  end
endmodule
