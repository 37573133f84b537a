--- a/tb/hawfinch_tb.sv
+++ b/tb/hawfinch_tb.sv
@@ -34,8 +34,12 @@
   localparam int ST_DRAIN_ABANDONED = 3;
   localparam int ST_BLOCK_DECODED = 4;
   localparam int ST_BLOCK_DRAINED = 5;
-  localparam logic [15:0] STATUS_BITS = 16'h003f;
-  localparam logic [15:0] EVENT_BITS = 16'h000f;
+  localparam int ST_BLOCK_FAILED = 6;
+  localparam logic [15:0] STATUS_BITS = 16'h007f;
+  localparam logic [15:0] ERROR_BITS = 16'h000f;
+  localparam logic [15:0] EVENT_BITS = 16'h004f;
+  localparam logic [15:0] DRAIN_BITS = 16'h0060;
+  localparam logic [1:0] RESULT_FAILED = 2'd3;
 
   localparam logic [15:0] CONTROL_RC = 16'h0001;
   localparam logic [15:0] CONTROL_HOST = 16'h0002;
@@ -233,6 +237,7 @@
   int drained_list [MAX_INSTANCES];
   int last_drained = -1;
   int host_words = 0;
+  realtime last_word_time = 0.0;
 
   task automatic new_instance(input int block, output int id);
     if (instance_count == MAX_INSTANCES) fail("more block instances than the testbench store");
@@ -499,6 +504,7 @@
       fail($sformatf("block %0d word %0d has host_last %0b", block, drain_position, last));
     host_words++;
     drain_position++;
+    last_word_time = $realtime;
     if (drain_position == DRAIN_WORDS / 2) begin
       mid_drain_previous[mid_drain_count] = last_drained;
       mid_drain_count++;
@@ -638,6 +644,20 @@
       fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
   endtask
 
+  // Same checks for a caller that holds spi_lock
+  task automatic expect_frame(input logic [6:0] address, input logic [15:0] expected, input string what);
+    logic [15:0] value;
+    spi_read_frame(address, value);
+    if (value !== expected)
+      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
+  endtask
+
+  task automatic write_expect_irq(input logic [6:0] address, input logic [15:0] data, input logic expected,
+                                  input string what);
+    spi_write_frame(address, data);
+    expect_irq(expected, what);
+  endtask
+
   task automatic expect_status(input logic [15:0] expected, input logic [15:0] mask, input string what);
     logic [15:0] value;
     spi_read(REG_STATUS, value);
@@ -662,8 +682,12 @@
     if (irq !== 1'b0) fail({what, ": irq high"});
   endtask
 
-  // Result registers after every drained block
+  // Result registers after every drained block. block_failed_kept leaves block_failed set for
+  // the checks at the end of the failure run.
   bit register_checks = 1'b1;
+  bit block_failed_kept = 1'b0;
+  bit meet_armed = 1'b0;
+  bit irq_claimed = 1'b0;
   int checked_count = 0;
 
   initial forever begin
@@ -690,12 +714,17 @@
     do begin
       spi_read_frame(REG_STATUS, status);
       polls++;
+      if (status[ST_BLOCK_FAILED] && !status[ST_BLOCK_DRAINED] && !block_failed_kept)
+        fail($sformatf("block %0d: STATUS.block_failed set before block_drained (STATUS %04h)", block, status));
       if (!status[ST_BLOCK_DRAINED] && polls == 3) fail("STATUS.block_drained not set after host_last");
     end while (!status[ST_BLOCK_DRAINED]);
+    if (status[ST_BLOCK_FAILED] !== (instance_status[id][1:0] == RESULT_FAILED || block_failed_kept))
+      fail($sformatf("block %0d: STATUS %04h with block_drained, result code %0d", block, status,
+                     instance_status[id][1:0]));
     spi_read_frame(REG_RESULT, result);
     spi_read_frame(REG_CORRECTED, corrected);
     spi_read_frame(REG_FAILED, failed);
-    spi_write_frame(REG_STATUS, 16'(1 << ST_BLOCK_DRAINED));
+    spi_write_frame(REG_STATUS, block_failed_kept ? 16'(1 << ST_BLOCK_DRAINED) : DRAIN_BITS);
     spi_lock.put();
 
     if (result !== expected)
@@ -708,6 +737,111 @@
                    corrected, failed));
   endtask
 
+  // STATUS.block_failed kept from the FAILED block, with nothing else set and no block left
+  task automatic check_block_failed();
+    string what;
+    what = "block_failed kept";
+    note("checking block_failed and its interrupt");
+    spi_lock.get();
+    expect_frame(REG_STATUS, 16'(1 << ST_BLOCK_FAILED), what);
+
+    // Interrupt from IRQ_ENABLE bit 6 alone
+    write_expect_irq(REG_IRQ_ENABLE, 16'h0000, 1'b0, {what, ", no bit enabled"});
+    write_expect_irq(REG_IRQ_ENABLE, 16'(1 << ST_BLOCK_FAILED), 1'b1, {what, ", bit 6 enabled"});
+    write_expect_irq(REG_IRQ_ENABLE, 16'h003f, 1'b0, {what, ", every other bit enabled"});
+    write_expect_irq(REG_IRQ_ENABLE, 16'hffbf, 1'b0, {what, ", every bit but 6 written"});
+    expect_frame(REG_IRQ_ENABLE, 16'h003f, {what, ", every bit but 6 written"});
+    write_expect_irq(REG_IRQ_ENABLE, 16'(1 << ST_BLOCK_FAILED), 1'b1, {what, ", bit 6 enabled again"});
+
+    // Only a 1 in bit 6 clears it
+    write_expect_irq(REG_STATUS, 16'h0000, 1'b1, {what, ", STATUS written with 0"});
+    expect_frame(REG_STATUS, 16'(1 << ST_BLOCK_FAILED), {what, ", STATUS written with 0"});
+    write_expect_irq(REG_STATUS, 16'hffbf, 1'b1, {what, ", STATUS written with every bit but 6"});
+    expect_frame(REG_STATUS, 16'(1 << ST_BLOCK_FAILED), {what, ", STATUS written with every bit but 6"});
+    write_expect_irq(REG_STATUS, 16'(1 << ST_BLOCK_FAILED), 1'b0, {what, ", STATUS bit 6 written with 1"});
+    expect_frame(REG_STATUS, 16'h0000, {what, ", STATUS bit 6 written with 1"});
+    write_expect_irq(REG_IRQ_ENABLE, 16'h0000, 1'b0, {what, ", IRQ_ENABLE cleared"});
+    spi_lock.put();
+    block_failed_kept = 1'b0;
+  endtask
+
+  // Event and clear in one cycle (Hawfinch-ECC interface, section Where requests meet). The failed
+  // block's block_decoded is kept set, and irq shows it and block_failed. A write of 1 to
+  // block_decoded, block_drained and block_failed must reach STATUS in the cycle that sets the last
+  // two. Then irq never falls: an earlier write leaves it low until block_failed is set, and a later
+  // one (or a clear that wins) leaves it low with block_failed clear.
+  // Edge 24 of the write stands MEET_CYCLES core periods after the host_last transfer, at the same
+  // phase of core_clk, so that the two requests cross into core_clk alike. With one cycle less
+  // irq falls for a cycle, and with one more block_failed is cleared.
+  localparam int MEET_CYCLES = 2;
+  localparam int MEET_WORDS = 320;
+  bit meet_watch = 1'b0;
+  int meet_falls = 0;
+  realtime meet_fall_time = 0.0;
+
+  always @(negedge irq) begin
+    if (meet_watch) begin
+      meet_falls++;
+      meet_fall_time = $realtime;
+    end
+  end
+
+  task automatic meet_block_failed();
+    int id;
+    realtime last_time;
+    realtime access_time;
+    realtime start;
+    logic [15:0] status;
+
+    // Wait for the failed block's drain to near its end
+    forever begin
+      @(posedge host_clk_out);
+      #(0.1);
+      if (drain_queue.size() > 0 && instance_status[drain_queue[0]][1:0] == RESULT_FAILED &&
+          drain_position >= DRAIN_WORDS - MEET_WORDS)
+        break;
+    end
+    id = drain_queue[0];
+    if (!irq_claimed || irq !== 1'b1) fail("block_decoded of the failed block was not kept for the meeting");
+    spi_lock.get();
+
+    // host_ready stays at 1, so the words follow one per host_clk period
+    last_time = last_word_time + (DRAIN_WORDS - drain_position) * HOST_PERIOD;
+    access_time = last_time + MEET_CYCLES * core_period;
+    spi_write_frame(REG_IRQ_ENABLE, 16'(1 << ST_BLOCK_DECODED) | 16'(1 << ST_BLOCK_FAILED));
+    start = access_time - (SPI_LEAD + 23.0 * 2.0 * SPI_HALF);
+    if ($realtime > start || start < spi_ready_time) fail("no time left to place the write that meets block_failed");
+    #(start - $realtime);
+    meet_falls = 0;
+    meet_watch = 1'b1;
+    spi_write_frame(REG_STATUS, 16'(1 << ST_BLOCK_DECODED) | DRAIN_BITS);
+    wait_access();
+    meet_watch = 1'b0;
+    if (drained_count == 0 || drained_list[drained_count - 1] != id)
+      fail("the failed block did not drain before the meeting was judged");
+    if (instance_last_word[id] < last_time - 0.5 || instance_last_word[id] > last_time + 0.5)
+      fail($sformatf("host_last transferred at %0.3f ns, expected at %0.3f ns", instance_last_word[id], last_time));
+    spi_read_frame(REG_STATUS, status);
+    note($sformatf("write of 1 to STATUS bits 6:4 with edge 24 %0d core cycles after host_last: STATUS %04h, %0d irq falls",
+                   MEET_CYCLES, status, meet_falls));
+    if (meet_falls != 0 && status[ST_BLOCK_FAILED])
+      fail($sformatf("the clearing write reached STATUS before block_failed was set (irq fell at %0.1f ns)",
+                     meet_fall_time));
+    if (!status[ST_BLOCK_FAILED])
+      fail($sformatf("block_failed cleared by a write that met its event, or came after it (STATUS %04h, irq fell at %0.1f ns)",
+                     status, meet_fall_time));
+    if (status !== DRAIN_BITS)
+      fail($sformatf("STATUS reads %04h after a clearing write that met block_drained and block_failed, expected %04h",
+                     status, DRAIN_BITS));
+
+    // Keep block_failed for the end of the run and hand irq back to the decode timing
+    block_failed_kept = 1'b1;
+    spi_write_frame(REG_IRQ_ENABLE, 16'(1 << ST_BLOCK_DECODED));
+    expect_irq(1'b0, "decode timing after the meeting");
+    irq_claimed = 1'b0;
+    spi_lock.put();
+  endtask
+
   // Halfway through a drain the result registers still describe the block before
   bit mid_drain_checks = 1'b0;
   int mid_checked = 0;
@@ -743,7 +877,7 @@
     int id;
     logic [15:0] status;
     @(posedge irq);
-    if (decode_timing) begin
+    if (decode_timing && !irq_claimed) begin
       if (decode_queue.size() == 0) fail("block_decoded interrupt with no block to decode");
       id = decode_queue.pop_front();
       instance_decoded[id] = $realtime;
@@ -752,11 +886,17 @@
                      core_cycles(instance_last_symbol[id], instance_decoded[id])));
       spi_lock.get();
       spi_read_frame(REG_STATUS, status);
-      if (!status[ST_BLOCK_DECODED] || (status & EVENT_BITS) != 16'h0)
+      if (!status[ST_BLOCK_DECODED] || (status & ERROR_BITS) != 16'h0)
         fail($sformatf("irq high with STATUS %04h", status));
-      spi_write_frame(REG_STATUS, 16'(1 << ST_BLOCK_DECODED));
-      wait_access();
-      if (irq !== 1'b0) fail("irq still high after block_decoded was cleared");
+      if (meet_armed && instance_status[id][1:0] == RESULT_FAILED) begin
+        // Keep block_decoded for the meeting at this block's host_last
+        meet_armed = 1'b0;
+        irq_claimed = 1'b1;
+      end else begin
+        spi_write_frame(REG_STATUS, 16'(1 << ST_BLOCK_DECODED));
+        wait_access();
+        if (irq !== 1'b0) fail("irq still high after block_decoded was cleared");
+      end
       spi_lock.put();
     end
   end
@@ -851,7 +991,13 @@
     host_mode = HOST_READY;
 
     for (int b = 0; b < block_count; b++) order.push_back(b);
-    if (name == "failure") order = '{1, 0, 2};
+    if (name == "failure") begin
+      order = '{1, 0, 2};
+      meet_armed = 1'b1;
+      fork
+        meet_block_failed();
+      join_none
+    end
     foreach (order[i]) begin
       // Put every root of basic block 0 at search position 1
       if (name == "basic" && order[i] == 0) add_errors_next = 2;
@@ -862,6 +1008,11 @@
     wait_drained(block_count, 30000, "last block");
     if (decoded_count != block_count)
       fail($sformatf("%0d block_decoded interrupts for %0d blocks", decoded_count, block_count));
+    if (name == "failure") begin
+      if (meet_armed || irq_claimed || !block_failed_kept) fail("the meeting of block_failed and its clear did not run");
+      decode_timing = 1'b0;
+      check_block_failed();
+    end
 
     // Throughput. Each block is decoded as soon as its last symbol arrives, so its decode
     // time is that of its passes. pass_cycles is the mean pass of a block, as the interrupt
@@ -1073,11 +1224,11 @@
     expect_register(REG_DROPPED, 16'h0, "DROPPED");
 
     // Interrupt of each bit alone
-    for (int number = 0; number < 6; number++) begin
+    for (int number = 0; number <= ST_BLOCK_FAILED; number++) begin
       spi_write(REG_IRQ_ENABLE, 16'(1 << number));
       expect_irq(raised[number], $sformatf("IRQ_ENABLE bit %0d alone", number));
     end
-    spi_write(REG_IRQ_ENABLE, 16'h003f);
+    spi_write(REG_IRQ_ENABLE, STATUS_BITS);
     expect_irq(1'b1, "every bit enabled");
 
     // A write of 0 clears nothing; then clear one bit at a time, back to back with a read
@@ -1085,7 +1236,7 @@
     expect_register(REG_STATUS, raised, "write of 0 to STATUS");
     value = raised;
     spi_tail = 0.5;
-    for (int number = 0; number < 6; number++) begin
+    for (int number = 0; number <= ST_BLOCK_FAILED; number++) begin
       if (!value[number]) continue;
       spi_write(REG_STATUS, 16'(1 << number));
       value[number] = 1'b0;
