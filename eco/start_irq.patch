diff --git a/design.json b/design.json
index b271467..7a5cafe 100644
--- a/design.json
+++ b/design.json
@@ -70,6 +70,7 @@
       "+test=saturate",
       "+test=reset_core",
       "+test=reset_axi",
+      "+test=start_irq",
       "+test=reset_both +sweep=ref_data +verilator+rand+reset+2 +verilator+seed+3",
       "+test=reset_both +sweep=status +verilator+rand+reset+2 +verilator+seed+4"
     ]
diff --git a/rtl/chest.sv b/rtl/chest.sv
index dcf9488..ad63532 100644
--- a/rtl/chest.sv
+++ b/rtl/chest.sv
@@ -83,6 +83,7 @@ module chest #(
   logic        event_overrun;
   logic        event_restart;
   logic        event_overflow;
+  logic        event_start;
 
   // AXI slave and registers
   logic        access_valid;
@@ -166,6 +167,7 @@ module chest #(
     .event_overrun    (event_overrun),
     .event_restart    (event_restart),
     .event_overflow   (event_overflow),
+    .event_start      (event_start),
     .host_request     (host_request),
     .host_write       (host_write),
     .host_index       (host_index),
@@ -275,7 +277,8 @@ module chest #(
     .event_done      (event_done),
     .event_overrun   (event_overrun),
     .event_restart   (event_restart),
-    .event_overflow  (event_overflow)
+    .event_overflow  (event_overflow),
+    .event_start     (event_start)
   );
 
   // Address generation
diff --git a/rtl/chest_regs.sv b/rtl/chest_regs.sv
index 12fc7de..d141138 100644
--- a/rtl/chest_regs.sv
+++ b/rtl/chest_regs.sv
@@ -34,6 +34,7 @@ module chest_regs #(
   input  logic        event_overrun,
   input  logic        event_restart,
   input  logic        event_overflow,
+  input  logic        event_start,
   output logic        host_request,
   output logic        host_write,
   output logic [9:0]  host_index,
@@ -65,8 +66,8 @@ module chest_regs #(
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
 
-  logic [3:0]  irq_status;
-  logic [3:0]  irq_enable;
+  logic [4:0]  irq_status;
+  logic [4:0]  irq_enable;
   logic        reference_pending;
   logic        core_up;
   logic [31:0] register_value;
@@ -79,7 +80,7 @@ module chest_regs #(
   logic        acknowledged;
   logic        reference_reply;
   logic        write_enable;
-  logic [3:0]  irq_clear;
+  logic [4:0]  irq_clear;
 
   // Read the addressed register
   // Core status reads as its reset value while the core reset is seen, because
@@ -88,13 +89,13 @@ module chest_regs #(
 
   always_comb begin
     case (access_word)
-      ID[11:2]:         register_value = {16'd1, 16'(LANES)};
+      ID[11:2]:         register_value = {16'd2, 16'(LANES)};
       CTRL[11:2]:       register_value = {31'd0, set_enable};
       STATUS[11:2]:     register_value = {status_fields & {16{core_up}}, 13'd0,
                                           status_avg_full & core_up, core_reset,
                                           status_busy & core_up};
-      IRQ_STATUS[11:2]: register_value = {28'd0, irq_status};
-      IRQ_ENABLE[11:2]: register_value = {28'd0, irq_enable};
+      IRQ_STATUS[11:2]: register_value = {27'd0, irq_status};
+      IRQ_ENABLE[11:2]: register_value = {27'd0, irq_enable};
       COUNTS[11:2]:     register_value = {status_restarts, status_drops} & {32{core_up}};
       MASK0[11:2]:      register_value = {6'd0, set_mask0_end, 6'd0, set_mask0_start};
       MASK1[11:2]:      register_value = {6'd0, set_mask1_end, 6'd0, set_mask1_start};
@@ -130,7 +131,7 @@ module chest_regs #(
   always_ff @(posedge s_axi_aclk) begin
     if (axi_reset) begin
       set_enable <= 1'b0;
-      irq_enable <= 4'd0;
+      irq_enable <= 5'd0;
       set_mask0_start <= 10'd578;
       set_mask0_end <= 10'd640;
       set_mask1_start <= 10'd728;
@@ -147,7 +148,7 @@ module chest_regs #(
           set_enable <= merged[0];
         end
         IRQ_ENABLE[11:2]: begin
-          irq_enable <= merged[3:0];
+          irq_enable <= merged[4:0];
         end
         MASK0[11:2]: begin
           set_mask0_start <= merged[9:0];
@@ -179,16 +180,16 @@ module chest_regs #(
 
   // Set and clear interrupt status
   // An event sets its bit even in the cycle of a clearing write.
-  assign irq_clear = (write_enable & (access_word == IRQ_STATUS[11:2])) ? access_wdata[3:0] & write_mask[3:0]
-                                                                         : 4'd0;
+  assign irq_clear = (write_enable & (access_word == IRQ_STATUS[11:2])) ? access_wdata[4:0] & write_mask[4:0]
+                                                                         : 5'd0;
 
   always_ff @(posedge s_axi_aclk) begin
     if (axi_reset) begin
-      irq_status <= 4'd0;
+      irq_status <= 5'd0;
       irq <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear)
-                  | {event_overflow, event_restart, event_overrun, event_done};
+                  | {event_start, event_overflow, event_restart, event_overrun, event_done};
       irq <= |(irq_status & irq_enable);
     end
   end
diff --git a/rtl/chest_sequencer.sv b/rtl/chest_sequencer.sv
index bfbeb7e..85dc46c 100644
--- a/rtl/chest_sequencer.sv
+++ b/rtl/chest_sequencer.sv
@@ -60,7 +60,8 @@ module chest_sequencer (
   output logic        event_done,
   output logic        event_overrun,
   output logic        event_restart,
-  output logic        event_overflow
+  output logic        event_overflow,
+  output logic        event_start
 );
 
   typedef enum logic [3:0] {
@@ -264,11 +265,11 @@ module chest_sequencer (
   end
 
   // Stretch each event to two cycles so that one AXI clock edge sees it
-  logic [3:0] event_pulse;
-  logic [3:0] event_delayed;
-  logic [3:0] event_level;
+  logic [4:0] event_pulse;
+  logic [4:0] event_delayed;
+  logic [4:0] event_level;
 
-  assign event_pulse = {overflow && tap_done, restart, drop, tap_done};
+  assign event_pulse = {capture_start, overflow && tap_done, restart, drop, tap_done};
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -280,6 +281,6 @@ module chest_sequencer (
     end
   end
 
-  assign {event_overflow, event_restart, event_overrun, event_done} = event_level;
+  assign {event_start, event_overflow, event_restart, event_overrun, event_done} = event_level;
 
 endmodule
diff --git a/tb/chest_tb.sv b/tb/chest_tb.sv
index b279d59..1d86e85 100644
--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -29,12 +29,13 @@ module chest_tb;
   localparam logic [31:0] IRQ_OVERRUN  = 32'h2;
   localparam logic [31:0] IRQ_RESTART  = 32'h4;
   localparam logic [31:0] IRQ_OVERFLOW = 32'h8;
-  localparam logic [31:0] IRQ_ALL      = 32'hF;
+  localparam logic [31:0] IRQ_START    = 32'h10;
+  localparam logic [31:0] IRQ_ALL      = 32'h1F;
 
   localparam logic [31:0] SIGMA2_RESET = 32'h0002_0000;
 
   localparam int LANES = 1;
-  localparam logic [31:0] ID_VALUE = {16'h0001, 16'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h0002, 16'(LANES)};
 
   localparam int CORE_RESET_CYCLES = 8;
   localparam int AXI_RESET_CYCLES = 4;
@@ -212,6 +213,13 @@ module chest_tb;
   always @(posedge s_axi_aresetn) axi_release_edge = aclk_cycle;
   always @(posedge rst_n) core_release_cycle = cycle;
 
+  // Record the s_axi_aclk edge of every irq change
+  longint irq_rise_edge = 0;
+  longint irq_fall_edge = 0;
+
+  always @(posedge irq) irq_rise_edge = aclk_cycle;
+  always @(negedge irq) irq_fall_edge = aclk_cycle;
+
   // Follow NOISE as written on the bus
   // The AXI reset returns it to its reset value. The core takes it at each field sync, so the
   // latency check uses the value that the symbol process saw there.
@@ -852,7 +860,7 @@ module chest_tb;
     write_reg(IRQ_STATUS, IRQ_DONE | IRQ_OVERFLOW);
     read_reg(IRQ_STATUS, value);
     if ((value & (IRQ_DONE | IRQ_OVERFLOW)) != 0) fail($sformatf("%s: IRQ_STATUS not cleared (0x%08h)", label, value));
-    check_irq(|value[3:0], label);
+    check_irq(|value[4:0], label);
     check_reg(STATUS, {16'(fields_done), 16'h0004}, {label, ": STATUS.FIELDS, AVG_FULL, CORE_RESET"},
               32'hFFFF_0006);
     read_reg(LATENCY, value);
@@ -1088,11 +1096,14 @@ module chest_tb;
     set_field_regs(1);
     wait_tap_valid();
     note("field N waits at its first tap");
+    write_reg(IRQ_STATUS, IRQ_START);
     send_field(1);
     sent[1] = last_field;
     note("field N+1 captured during the taps of field N");
     tick(300);
     check_reg(STATUS, 32'h1, "STATUS.BUSY while N+1 waits", 32'h1);
+    check_reg(IRQ_STATUS, IRQ_START, "IRQ_STATUS after a capture in the tap output");
+    write_reg(IRQ_STATUS, IRQ_START);
 
     // Drop field N+2
     send_symbols(2, 0, 64, 0);
@@ -1120,7 +1131,7 @@ module chest_tb;
     sent[0] = last_field;
     tick(4);
     check_reg(COUNTS, 32'h0001_0001, "COUNTS after the restart");
-    check_reg(IRQ_STATUS, IRQ_RESTART, "IRQ_STATUS after the restart");
+    check_reg(IRQ_STATUS, IRQ_RESTART | IRQ_START, "IRQ_STATUS after the restart");
     write_reg(IRQ_STATUS, IRQ_RESTART);
     note("capture restarted");
     check_taps(2, "field N+3 after the restart", last_cycle, last_time);
@@ -1154,7 +1165,7 @@ module chest_tb;
     logic [11:0] rw_address [9] = '{CTRL, IRQ_ENABLE, MASK0, MASK1, NOISE, AVG, SIGMA2, SCALE, REF_INDEX};
     logic [31:0] rw_reset [9] = '{32'h0, 32'h0, 32'h0280_0242, 32'h033F_02D8, 32'hA008_0180,
                                   32'h2, SIGMA2_RESET, 32'hA, 32'h0};
-    logic [31:0] rw_bits [9] = '{32'h1, 32'hF, 32'h03FF_03FF, 32'h03FF_03FF, 32'hFF0F_03FF,
+    logic [31:0] rw_bits [9] = '{32'h1, 32'h1F, 32'h03FF_03FF, 32'h03FF_03FF, 32'hFF0F_03FF,
                                  32'h7, 32'hFFFF_FFFF, 32'hF, 32'h3FF};
     logic [11:0] ro_address [4] = '{ID, STATUS, COUNTS, LATENCY};
     logic [11:0] unmapped [6] = '{12'h03C, 12'h040, 12'h07C, 12'h100, 12'h434, 12'hFFC};
@@ -1312,7 +1323,7 @@ module chest_tb;
     send_symbols(0, 0, 20, 0);
     tick(8);
     check_reg(COUNTS, 32'h0001_0000, "COUNTS after a restart");
-    check_reg(IRQ_STATUS, IRQ_RESTART, "IRQ_STATUS after a restart");
+    check_reg(IRQ_STATUS, IRQ_RESTART | IRQ_START, "IRQ_STATUS after a restart");
     check_reg(STATUS, 32'h1, "STATUS.BUSY during a capture", 32'h1);
     check_irq(1'b0, "RESTART not enabled");
     write_reg(IRQ_ENABLE, IRQ_RESTART);
@@ -1322,11 +1333,11 @@ module chest_tb;
     write_reg(IRQ_ENABLE, IRQ_RESTART);
     check_irq(1'b1, "RESTART enabled again");
     write_reg(IRQ_STATUS, IRQ_DONE | IRQ_OVERRUN | IRQ_OVERFLOW);
-    check_reg(IRQ_STATUS, IRQ_RESTART, "IRQ_STATUS after clearing other bits");
+    check_reg(IRQ_STATUS, IRQ_RESTART | IRQ_START, "IRQ_STATUS after clearing other bits");
     write_reg(IRQ_STATUS, IRQ_RESTART, 4'h2);
-    check_reg(IRQ_STATUS, IRQ_RESTART, "IRQ_STATUS after a write without byte 0");
+    check_reg(IRQ_STATUS, IRQ_RESTART | IRQ_START, "IRQ_STATUS after a write without byte 0");
     write_reg(IRQ_STATUS, IRQ_RESTART);
-    check_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing RESTART");
+    check_reg(IRQ_STATUS, IRQ_START, "IRQ_STATUS after clearing RESTART");
     check_irq(1'b0, "RESTART cleared");
     note("interrupts checked");
 
@@ -1706,7 +1717,7 @@ module chest_tb;
       join
       aclk_tick(4);
       read_reg(IRQ_STATUS, value);
-      check_irq(|value[3:0], $sformatf("AXI reset trial %0d", trial));
+      check_irq(|value[4:0], $sformatf("AXI reset trial %0d", trial));
       if (delay >= 5 && value[0] !== 1'b1)
         fail($sformatf("last tap %0d cycles after the AXI reset: DONE lost (IRQ_STATUS 0x%08h)", delay, value));
       note($sformatf("trial %0d: last tap %0d cycles after the AXI reset, DONE %b, irq %b",
@@ -1960,6 +1971,242 @@ module chest_tb;
                    first_error_count));
   endtask
 
+  // Race a capture start against a clearing write and a reset
+  // The capture unit registers the symbol port, so a field sync taken at clk edge sync_cycle
+  // starts its capture in the next cycle, and the two-cycle event is seen at the first
+  // s_axi_aclk edge from sync_cycle + 2 on. The clearing write is aimed write_offset s_axi_aclk
+  // edges from that edge, and the reset pin falls reset_offset clk cycles after sym_first rises.
+  typedef enum {NO_RESET, CORE_RESET, AXI_RESET} reset_kind_t;
+
+  longint     race_base_cycle;
+  longint     race_sync_cycle;
+  longint     race_event_edge;
+  longint     race_write_edge;
+  longint     race_fall_edge;
+  bit         race_answered;
+  logic [1:0] race_response;
+
+  task automatic race_capture_start(input int phase, input int write_offset, input logic [31:0] clear,
+                                    input logic [3:0] strobe, input reset_kind_t kind, input int reset_offset,
+                                    input string label);
+    int     event_step;
+    longint taken_edge = 0;
+
+    // Take the field sync 8 or 9 clk edges after an s_axi_aclk edge
+    align_to_aclk();
+    race_base_cycle = cycle;
+    race_sync_cycle = cycle + 8 + phase;
+    event_step = (11 + phase) / 2;
+    race_event_edge = aclk_cycle + event_step;
+    race_write_edge = race_event_edge + write_offset;
+    race_fall_edge = irq_fall_edge;
+    fork
+      begin
+        tick(7 + phase);
+        send_symbols(0, 0, 20, 0);
+      end
+
+      // Present the write two s_axi_aclk edges ahead, since the slave raises ready one edge late
+      begin
+        tick(2 * (event_step + write_offset - 2));
+        axi_write_split(IRQ_STATUS, clear, strobe, 0, 0, race_response);
+        race_answered = !axi_abandoned;
+        taken_edge = address_edge;
+      end
+      if (kind != NO_RESET) begin
+        tick(7 + phase + reset_offset);
+        if (kind == CORE_RESET) pulse_core_reset(CORE_RESET_CYCLES);
+        else pulse_axi_reset(AXI_RESET_CYCLES);
+      end
+    join
+    tick(8);
+
+    // Check where the write landed
+    if (race_answered && taken_edge != race_write_edge)
+      fail($sformatf("%s: clearing write taken at s_axi_aclk edge %0d of the event, aimed at %0d", label,
+                     taken_edge - race_event_edge, write_offset));
+  endtask
+
+  // Check the irq edges of a race against the START bit that it left
+  task automatic check_race_irq(input logic start, input bit rose, input string label);
+    if (rose && irq_rise_edge != race_event_edge + 1)
+      fail($sformatf("%s: irq rose at s_axi_aclk edge %0d of the event, expected 1", label,
+                     irq_rise_edge - race_event_edge));
+    if (!start && irq_fall_edge != race_write_edge + 1)
+      fail($sformatf("%s: irq fell at s_axi_aclk edge %0d of the event, expected %0d, one after the write", label,
+                     irq_fall_edge - race_event_edge, race_write_edge + 1 - race_event_edge));
+    if (start && irq_fall_edge != race_fall_edge)
+      fail($sformatf("%s: irq fell with START set", label));
+    check_irq(start, label);
+  endtask
+
+  task automatic run_start_irq();
+    logic [31:0] value;
+    logic [31:0] counts;
+    bit          accepted;
+    longint      sample_cycle;
+    string       write_outcome;
+    string       restart_outcome;
+
+    load_case("multipath", 4);
+    power_up();
+
+    // Check the version and the reset values
+    check_reg(ID, ID_VALUE, "ID");
+    check_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
+    check_reg(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
+
+    // Write IRQ_ENABLE.START with and without byte 0
+    write_reg(IRQ_ENABLE, IRQ_START, 4'hE);
+    check_reg(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after START written without byte 0");
+    write_reg(IRQ_ENABLE, IRQ_START, 4'h1);
+    check_reg(IRQ_ENABLE, IRQ_START, "IRQ_ENABLE after START written with byte 0");
+    write_reg(IRQ_ENABLE, 32'h0, 4'hE);
+    check_reg(IRQ_ENABLE, IRQ_START, "IRQ_ENABLE after 0 written without byte 0");
+    note("IRQ_ENABLE.START written with and without byte 0");
+
+    // Start a capture from idle
+    write_reg(CTRL, 32'h1);
+    check_irq(1'b0, "START enabled before any capture");
+    send_symbols(0, 0, 20, 0);
+    check_reg(IRQ_STATUS, IRQ_START, "IRQ_STATUS after a capture from idle");
+    check_reg(COUNTS, 32'h0, "COUNTS after a capture from idle");
+    check_irq(1'b1, "START set and enabled");
+    note("a capture from idle sets START");
+
+    // Clear START with and without byte 0
+    write_reg(IRQ_STATUS, IRQ_START, 4'hE);
+    check_reg(IRQ_STATUS, IRQ_START, "IRQ_STATUS after clearing START without byte 0");
+    write_reg(IRQ_STATUS, ~IRQ_START);
+    check_reg(IRQ_STATUS, IRQ_START, "IRQ_STATUS after clearing every other bit");
+    write_reg(IRQ_STATUS, IRQ_START, 4'h1);
+    if (irq_fall_edge != address_edge + 1)
+      fail($sformatf("irq fell %0d s_axi_aclk edges after the clearing write, expected 1",
+                     irq_fall_edge - address_edge));
+    check_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing START");
+    check_irq(1'b0, "START cleared");
+
+    // Restart the capture
+    send_symbols(0, 0, 20, 0);
+    check_reg(IRQ_STATUS, IRQ_RESTART | IRQ_START, "IRQ_STATUS after a restart");
+    check_reg(COUNTS, 32'h0001_0000, "COUNTS after a restart");
+    check_irq(1'b1, "START set by a restart");
+    note("a restart sets START");
+
+    // Follow START alone into irq, with RESTART set and not enabled
+    write_reg(IRQ_ENABLE, 32'h0);
+    if (irq_fall_edge != address_edge + 1)
+      fail($sformatf("irq fell %0d s_axi_aclk edges after START was disabled, expected 1",
+                     irq_fall_edge - address_edge));
+    check_irq(1'b0, "START disabled");
+    write_reg(IRQ_ENABLE, IRQ_START);
+    if (irq_rise_edge != address_edge + 1)
+      fail($sformatf("irq rose %0d s_axi_aclk edges after START was enabled, expected 1",
+                     irq_rise_edge - address_edge));
+    check_irq(1'b1, "START enabled again");
+    write_reg(IRQ_ENABLE, IRQ_DONE | IRQ_OVERRUN | IRQ_OVERFLOW);
+    check_irq(1'b0, "other interrupts enabled, RESTART set");
+    write_reg(IRQ_ENABLE, IRQ_START);
+    write_reg(IRQ_STATUS, IRQ_START);
+    check_reg(IRQ_STATUS, IRQ_RESTART, "IRQ_STATUS after clearing START");
+    check_irq(1'b0, "START cleared, RESTART set");
+    note("irq follows START alone");
+
+    // Aim the clearing write around the event in both phases of the stretch
+    // In phase 0 the field sync is taken on an s_axi_aclk edge and the event is seen in the first
+    // cycle of its stretch, in phase 1 in the second. A write before the event or in its edge
+    // leaves START set, and one after it clears START.
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int offset = -2; offset <= 2; offset++) begin
+        string label = $sformatf("phase %0d, clearing write at event %0d", phase, offset);
+        logic  start = offset <= 0;
+
+        race_capture_start(phase, offset, IRQ_START, 4'hF, NO_RESET, 0, label);
+        check_reg(IRQ_STATUS, IRQ_RESTART | (start ? IRQ_START : 32'h0), label);
+        check_race_irq(start, 1'b1, label);
+        note($sformatf("%s: START %b, irq from edge %0d to %0d", label, start, irq_rise_edge - race_event_edge,
+                       start ? 0 : irq_fall_edge - race_event_edge));
+        write_reg(IRQ_STATUS, IRQ_START);
+      end
+    end
+    race_capture_start(1, 1, IRQ_START, 4'hE, NO_RESET, 0, "clearing write without byte 0");
+    check_reg(IRQ_STATUS, IRQ_RESTART | IRQ_START, "IRQ_STATUS after a clearing write without byte 0");
+    check_reg(COUNTS, 32'h000C_0000, "COUNTS after the restarts");
+
+    // Keep START through a core reset
+    align_to_aclk();
+    pulse_core_reset(CORE_RESET_CYCLES);
+    tick(8);
+    check_reg(IRQ_STATUS, IRQ_RESTART | IRQ_START, "IRQ_STATUS after a core reset");
+    check_reg(COUNTS, 32'h0, "COUNTS after a core reset");
+    check_irq(1'b1, "START kept through a core reset");
+    note("START kept through a core reset");
+
+    // Assert the core reset around a restart, with the clearing write in the event's edge
+    // A reset acting in the cycle of the field sync stops the restart. One acting in the next
+    // cycle clears the stretch after its first cycle, so START may be lost in phase 1, where no
+    // s_axi_aclk edge ends that cycle. A later reset keeps it.
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int offset = -4; offset <= 6; offset++) begin
+        string label = $sformatf("phase %0d, core reset at %0d", phase, offset);
+
+        write_reg(IRQ_STATUS, IRQ_ALL);
+        send_symbols(0, 0, 20, 0);
+        check_reg(IRQ_STATUS, IRQ_START, {label, ": IRQ_STATUS after a new capture"});
+        race_capture_start(phase, 0, IRQ_ALL, 4'hF, CORE_RESET, offset, label);
+        if (!race_answered) fail($sformatf("%s: clearing write abandoned in a core reset", label));
+        else if (race_response !== OKAY)
+          fail($sformatf("%s: clearing write answered %s", label, response_name(race_response)));
+        read_reg(IRQ_STATUS, value);
+        if (offset < 0 && value !== 32'h0)
+          fail($sformatf("%s: IRQ_STATUS 0x%08h, expected 0", label, value));
+        if (offset > 0 && value !== (IRQ_RESTART | IRQ_START))
+          fail($sformatf("%s: IRQ_STATUS 0x%08h, expected 0x%08h", label, value, IRQ_RESTART | IRQ_START));
+        if (offset == 0 && phase == 0 && value !== (IRQ_RESTART | IRQ_START))
+          fail($sformatf("%s: IRQ_STATUS 0x%08h, expected 0x%08h", label, value, IRQ_RESTART | IRQ_START));
+        if (offset == 0 && phase == 1 && value !== 32'h0 && value !== (IRQ_RESTART | IRQ_START))
+          fail($sformatf("%s: IRQ_STATUS 0x%08h, expected 0 or 0x%08h", label, value, IRQ_RESTART | IRQ_START));
+        check_race_irq(value[4], 1'b0, label);
+        check_reg(STATUS, 32'h0, {label, ": STATUS"});
+        check_reg(COUNTS, 32'h0, {label, ": COUNTS"});
+        note($sformatf("%s: clearing write OKAY, START %b", label, value[4]));
+      end
+    end
+
+    // Assert the AXI reset around a restart, with the clearing write in the event's edge
+    // The AXI internal reset is set from the second s_axi_aclk edge that samples the pin low, and
+    // the core ignores field syncs from then on. Every AXI reset clears START.
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int offset = -4; offset <= 6; offset++) begin
+        string label = $sformatf("phase %0d, AXI reset at %0d", phase, offset);
+
+        write_reg(CTRL, 32'h1);
+        write_reg(IRQ_ENABLE, IRQ_START);
+        send_symbols(0, 0, 20, 0);
+        check_reg(IRQ_STATUS, IRQ_START, {label, ": IRQ_STATUS.START before the reset"}, IRQ_START);
+        check_irq(1'b1, {label, ": START before the reset"});
+        read_reg(COUNTS, counts);
+        race_capture_start(phase, 0, IRQ_ALL, 4'hF, AXI_RESET, offset, label);
+        if (race_answered && race_response !== OKAY)
+          fail($sformatf("%s: clearing write answered %s", label, response_name(race_response)));
+        sample_cycle = race_sync_cycle + offset;
+        sample_cycle += (sample_cycle - race_base_cycle) % 2;
+        accepted = sample_cycle >= race_sync_cycle - 1;
+        check_reg(IRQ_STATUS, 32'h0, {label, ": IRQ_STATUS"});
+        check_reg(IRQ_ENABLE, 32'h0, {label, ": IRQ_ENABLE"});
+        check_reg(CTRL, 32'h0, {label, ": CTRL"});
+        check_reg(COUNTS, counts + (accepted ? 32'h0001_0000 : 32'h0), {label, ": COUNTS"});
+        write_reg(IRQ_ENABLE, IRQ_START);
+        check_irq(1'b0, {label, ": START enabled after the reset"});
+        if (race_answered) write_outcome = "OKAY";
+        else write_outcome = "abandoned";
+        if (accepted) restart_outcome = "taken";
+        else restart_outcome = "ignored";
+        note($sformatf("%s: clearing write %s, restart %s, START cleared", label, write_outcome, restart_outcome));
+      end
+    end
+  endtask
+
   // Select the test and start the watchdog
   string  test = "workload";
   longint limit = 0;
@@ -1977,6 +2224,7 @@ module chest_tb;
       "reset_core":   limit = 150_000;
       "reset_axi":    limit = 250_000;
       "reset_both":   limit = 3_500_000;
+      "start_irq":    limit = 20_000;
       default: begin
         fail($sformatf("unknown test %s", test));
         finish_bench();
@@ -2006,5 +2254,6 @@ module chest_tb;
   initial if (test_selected("reset_core")) begin run_reset_core(); end_run(); end
   initial if (test_selected("reset_axi")) begin run_reset_axi(); end_run(); end
   initial if (test_selected("reset_both")) begin run_reset_both(); end_run(); end
+  initial if (test_selected("start_irq")) begin run_start_irq(); end_run(); end
 
 endmodule
