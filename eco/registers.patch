--- a/rtl/hawfinch_registers.sv
+++ b/rtl/hawfinch_registers.sv
@@ -43,15 +43,17 @@
 
   localparam logic [15:0] CHIP_ID = 16'h4845;
   localparam logic [7:0] BASE_REVISION = 8'h02;
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
+  localparam logic [1:0] RESULT_UNVERIFIED = 2'd2;
   localparam logic [1:0] RESULT_FAILED = 2'd3;
 
   logic        write_strobe;
   logic        ev_block_failed;
-  logic [6:0]  status;
-  logic [6:0]  status_events;
-  logic [6:0]  status_clear;
-  logic [6:0]  irq_enable;
+  logic        ev_block_unverified;
+  logic [7:0]  status;
+  logic [7:0]  status_events;
+  logic [7:0]  status_clear;
+  logic [7:0]  irq_enable;
   logic [1:0]  result_code;
   logic [2:0]  result_passes;
   logic [7:0]  result_sequence;
@@ -66,11 +68,12 @@
 
   // Set status bits on events, clear on write of 1
   // An event in the cycle of the clearing write wins, so that it is never lost.
-  // A failed block sets its bit in the cycle of block_drained
+  // A failed or unverified block sets its bit in the cycle of block_drained
   assign ev_block_failed = ev_block_drained && (drained_result == RESULT_FAILED);
-  assign status_events = {ev_block_failed, ev_block_drained, ev_block_decoded, ev_drain_abandoned, ev_long_block, ev_cut_block,
-                          ev_overflow};
-  assign status_clear = (write_strobe && (reg_addr == ADDR_STATUS)) ? reg_wdata[6:0] : 7'b0000000;
+  assign ev_block_unverified = ev_block_drained && (drained_result == RESULT_UNVERIFIED);
+  assign status_events = {ev_block_unverified, ev_block_failed, ev_block_drained, ev_block_decoded, ev_drain_abandoned,
+                          ev_long_block, ev_cut_block, ev_overflow};
+  assign status_clear = (write_strobe && (reg_addr == ADDR_STATUS)) ? reg_wdata[7:0] : 8'b00000000;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -88,7 +91,7 @@
         ctrl_decoder_reset <= reg_wdata[2];
       end
       if (write_strobe && (reg_addr == ADDR_IRQ_ENABLE)) begin
-        irq_enable <= reg_wdata[6:0];
+        irq_enable <= reg_wdata[7:0];
       end
       irq <= |(((status & ~status_clear) | status_events) & irq_enable);
     end
@@ -133,8 +136,8 @@
     case (reg_addr)
       ADDR_ID: read_value = CHIP_ID;
       ADDR_CONTROL: read_value = {13'h0000, ctrl_decoder_reset, ctrl_host_reset, ctrl_rc_reset};
-      ADDR_STATUS: read_value = {9'h000, status};
-      ADDR_IRQ_ENABLE: read_value = {9'h000, irq_enable};
+      ADDR_STATUS: read_value = {8'h00, status};
+      ADDR_IRQ_ENABLE: read_value = {8'h00, irq_enable};
       ADDR_RESULT: read_value = {result_sequence, 3'b000, result_passes, result_code};
       ADDR_CORRECTED: read_value = corrected;
       ADDR_FAILED: read_value = {8'h00, failed};
