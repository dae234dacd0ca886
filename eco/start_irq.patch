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
