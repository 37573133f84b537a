--- a/tb/hawfinch_tb.sv
+++ b/tb/hawfinch_tb.sv
@@ -28,7 +28,7 @@
   localparam logic [6:0] REG_DROPPED = 7'h07;
   localparam logic [6:0] REG_REVISION = 7'h08;
   localparam logic [15:0] ID_VALUE = 16'h4845;
-  localparam logic [15:0] REVISION_VALUE = 16'h0200;
+  localparam logic [15:0] REVISION_VALUE = 16'h0201;
 
   localparam int ST_OVERFLOW = 0;
   localparam int ST_CUT_BLOCK = 1;
@@ -37,10 +37,12 @@
   localparam int ST_BLOCK_DECODED = 4;
   localparam int ST_BLOCK_DRAINED = 5;
   localparam int ST_BLOCK_FAILED = 6;
-  localparam logic [15:0] STATUS_BITS = 16'h007f;
+  localparam int ST_BLOCK_UNVERIFIED = 7;
+  localparam logic [15:0] STATUS_BITS = 16'h00ff;
   localparam logic [15:0] ERROR_BITS = 16'h000f;
-  localparam logic [15:0] EVENT_BITS = 16'h004f;
-  localparam logic [15:0] DRAIN_BITS = 16'h0060;
+  localparam logic [15:0] EVENT_BITS = 16'h00cf;
+  localparam logic [15:0] DRAIN_BITS = 16'h00e0;
+  localparam logic [1:0] RESULT_UNVERIFIED = 2'd2;
   localparam logic [1:0] RESULT_FAILED = 2'd3;
 
   localparam logic [15:0] CONTROL_RC = 16'h0001;
@@ -294,7 +296,25 @@
   localparam int STALL_CORRECTED = 128;
   localparam int STALL_PASSES = 3;
 
-  // Pattern for the next block sent: 1 fills a bank, 2 places every root at position 1, 3 stalls the output
+  // Every row of SLOW_EARLY_ROWS, SLOW_MIDDLE_ROWS and SLOW_LAST_ROWS takes six errors and fails in pass 1,
+  // and the block needs all six passes. Pass 2 corrects the SLOW_FIRST_COLUMNS, which leaves each early row
+  // five errors for pass 3. That leaves each of SLOW_MIDDLE_COLUMNS six or seven for pass 4, which leaves
+  // each middle row one for pass 5. The last rows keep six errors in SLOW_LAST_COLUMNS, so they fail in
+  // pass 5 too, and pass 6 corrects them with the 16 failed rows as erasures. Passes 1 to 4 each fail more
+  // rows or columns than the next pass takes as erasures, so passes 2 to 5 run without flags. On the SPI
+  // case's clean block 0 the reference model gives UNVERIFIED after six passes, with 186 corrections, none
+  // failed and every error corrected.
+  localparam int SLOW_FIRST_COLUMNS [4] = '{3, 17, 31, 45};
+  localparam int SLOW_MIDDLE_COLUMNS [8] = '{6, 20, 34, 48, 62, 76, 90, 104};
+  localparam int SLOW_LAST_COLUMNS [11] = '{9, 19, 29, 39, 49, 59, 69, 79, 89, 99, 109};
+  localparam int SLOW_EARLY_ROWS [4] = '{7, 39, 71, 103};
+  localparam int SLOW_MIDDLE_ROWS [11] = '{5, 17, 29, 41, 53, 65, 77, 89, 101, 113, 125};
+  localparam int SLOW_LAST_ROWS [16] = '{2, 10, 18, 26, 34, 42, 50, 58, 66, 74, 82, 90, 98, 106, 114, 122};
+  localparam int SLOW_CORRECTED = 186;
+  localparam int SLOW_PASSES = 6;
+
+  // Pattern for the next block sent: 1 fills a bank, 2 places every root at position 1, 3 stalls the output,
+  // 4 ends UNVERIFIED
   int add_errors_next = 0;
   int added_errors_instance = -1;
   int added_errors_pattern = 0;
@@ -326,6 +346,23 @@
     end else if (added_errors_pattern == 3) begin
       foreach (STALL_ROWS[i]) error_row |= (row == STALL_ROWS[i]);
       foreach (ERROR_COLUMNS[i]) error_column |= (column == ERROR_COLUMNS[i]);
+    end else if (added_errors_pattern == 4) begin
+      // Deal the errors of each layer to its columns in turn
+      error_row = 1'b1;
+      foreach (SLOW_EARLY_ROWS[i]) begin
+        if (row != SLOW_EARLY_ROWS[i]) continue;
+        error_column |= (column == SLOW_FIRST_COLUMNS[i]);
+        for (int j = 0; j < 5; j++) error_column |= (column == SLOW_MIDDLE_COLUMNS[(5 * i + j + 7) % 8]);
+      end
+      foreach (SLOW_MIDDLE_ROWS[i]) begin
+        if (row != SLOW_MIDDLE_ROWS[i]) continue;
+        error_column |= (column == SLOW_LAST_COLUMNS[i]);
+        for (int j = 0; j < 5; j++) error_column |= (column == SLOW_MIDDLE_COLUMNS[(5 * i + j) % 8]);
+      end
+      foreach (SLOW_LAST_ROWS[i]) begin
+        if (row != SLOW_LAST_ROWS[i]) continue;
+        for (int j = 0; j < 6; j++) error_column |= (column == SLOW_LAST_COLUMNS[(6 * i + j) % 11]);
+      end
     end else begin
       foreach (ERROR_ROWS[i]) error_row |= (row == ERROR_ROWS[i]);
       foreach (ERROR_COLUMNS[i]) error_column |= (column == ERROR_COLUMNS[i]);
@@ -355,6 +392,11 @@
         instance_status[id][31:16] = 16'(STALL_CORRECTED);
         instance_status[id][4:2] = 3'(STALL_PASSES);
       end
+      4: begin
+        instance_status[id][31:16] = 16'(SLOW_CORRECTED);
+        instance_status[id][4:2] = 3'(SLOW_PASSES);
+        instance_status[id][1:0] = RESULT_UNVERIFIED;
+      end
       default: begin
         instance_status[id][31:16] = 16'(ADDED_CORRECTED);
         instance_status[id][4:2] = 3'(ADDED_PASSES);
@@ -744,15 +786,18 @@
       polls++;
       if (status[ST_BLOCK_FAILED] && !status[ST_BLOCK_DRAINED] && !block_failed_kept)
         fail($sformatf("block %0d: STATUS.block_failed set before block_drained (STATUS %04h)", block, status));
+      if (status[ST_BLOCK_UNVERIFIED] && !status[ST_BLOCK_DRAINED])
+        fail($sformatf("block %0d: STATUS.block_unverified set before block_drained (STATUS %04h)", block, status));
       if (!status[ST_BLOCK_DRAINED] && polls == 3) fail("STATUS.block_drained not set after host_last");
     end while (!status[ST_BLOCK_DRAINED]);
-    if (status[ST_BLOCK_FAILED] !== (instance_status[id][1:0] == RESULT_FAILED || block_failed_kept))
+    if (status[ST_BLOCK_FAILED] !== (instance_status[id][1:0] == RESULT_FAILED || block_failed_kept) ||
+        status[ST_BLOCK_UNVERIFIED] !== (instance_status[id][1:0] == RESULT_UNVERIFIED) || status[15:8] !== 8'h00)
       fail($sformatf("block %0d: STATUS %04h with block_drained, result code %0d", block, status,
                      instance_status[id][1:0]));
     spi_read_frame(REG_RESULT, result);
     spi_read_frame(REG_CORRECTED, corrected);
     spi_read_frame(REG_FAILED, failed);
-    spi_write_frame(REG_STATUS, block_failed_kept ? 16'(1 << ST_BLOCK_DRAINED) : DRAIN_BITS);
+    spi_write_frame(REG_STATUS, block_failed_kept ? DRAIN_BITS & ~16'(1 << ST_BLOCK_FAILED) : DRAIN_BITS);
     spi_lock.put();
 
     if (result !== expected)
@@ -765,39 +810,42 @@
                    corrected, failed));
   endtask
 
-  // STATUS.block_failed kept from the FAILED block, with nothing else set and no block left
-  task automatic check_block_failed();
+  // A STATUS bit kept alone, with no block left: its interrupt and its clear
+  task automatic check_kept_bit(input int number, input string name);
+    logic [15:0] kept;
+    logic [15:0] others;
     string what;
-    what = "block_failed kept";
-    note("checking block_failed and its interrupt");
+    kept = 16'(1 << number);
+    others = STATUS_BITS & ~kept;
+    what = {name, " kept"};
+    note({"checking ", name, " and its interrupt"});
     spi_lock.get();
-    expect_frame(REG_STATUS, 16'(1 << ST_BLOCK_FAILED), what);
+    expect_frame(REG_STATUS, kept, what);
 
-    // Interrupt from IRQ_ENABLE bit 6 alone
+    // Interrupt from its IRQ_ENABLE bit alone
     write_expect_irq(REG_IRQ_ENABLE, 16'h0000, 1'b0, {what, ", no bit enabled"});
-    write_expect_irq(REG_IRQ_ENABLE, 16'(1 << ST_BLOCK_FAILED), 1'b1, {what, ", bit 6 enabled"});
-    write_expect_irq(REG_IRQ_ENABLE, 16'h003f, 1'b0, {what, ", every other bit enabled"});
-    write_expect_irq(REG_IRQ_ENABLE, 16'hffbf, 1'b0, {what, ", every bit but 6 written"});
-    expect_frame(REG_IRQ_ENABLE, 16'h003f, {what, ", every bit but 6 written"});
-    write_expect_irq(REG_IRQ_ENABLE, 16'(1 << ST_BLOCK_FAILED), 1'b1, {what, ", bit 6 enabled again"});
+    write_expect_irq(REG_IRQ_ENABLE, kept, 1'b1, $sformatf("%s, bit %0d enabled", what, number));
+    write_expect_irq(REG_IRQ_ENABLE, others, 1'b0, {what, ", every other bit enabled"});
+    write_expect_irq(REG_IRQ_ENABLE, ~kept, 1'b0, $sformatf("%s, every bit but %0d written", what, number));
+    expect_frame(REG_IRQ_ENABLE, others, $sformatf("%s, every bit but %0d written", what, number));
+    write_expect_irq(REG_IRQ_ENABLE, kept, 1'b1, $sformatf("%s, bit %0d enabled again", what, number));
 
-    // Only a 1 in bit 6 clears it
+    // Only a 1 in its place clears it
     write_expect_irq(REG_STATUS, 16'h0000, 1'b1, {what, ", STATUS written with 0"});
-    expect_frame(REG_STATUS, 16'(1 << ST_BLOCK_FAILED), {what, ", STATUS written with 0"});
-    write_expect_irq(REG_STATUS, 16'hffbf, 1'b1, {what, ", STATUS written with every bit but 6"});
-    expect_frame(REG_STATUS, 16'(1 << ST_BLOCK_FAILED), {what, ", STATUS written with every bit but 6"});
-    write_expect_irq(REG_STATUS, 16'(1 << ST_BLOCK_FAILED), 1'b0, {what, ", STATUS bit 6 written with 1"});
-    expect_frame(REG_STATUS, 16'h0000, {what, ", STATUS bit 6 written with 1"});
+    expect_frame(REG_STATUS, kept, {what, ", STATUS written with 0"});
+    write_expect_irq(REG_STATUS, ~kept, 1'b1, $sformatf("%s, STATUS written with every bit but %0d", what, number));
+    expect_frame(REG_STATUS, kept, $sformatf("%s, STATUS written with every bit but %0d", what, number));
+    write_expect_irq(REG_STATUS, kept, 1'b0, $sformatf("%s, STATUS bit %0d written with 1", what, number));
+    expect_frame(REG_STATUS, 16'h0000, $sformatf("%s, STATUS bit %0d written with 1", what, number));
     write_expect_irq(REG_IRQ_ENABLE, 16'h0000, 1'b0, {what, ", IRQ_ENABLE cleared"});
     spi_lock.put();
-    block_failed_kept = 1'b0;
   endtask
 
   // Event and clear in one cycle (Hawfinch-ECC interface, section Where requests meet). The failed
   // block's block_decoded is kept set, and irq shows it and block_failed. A write of 1 to
-  // block_decoded, block_drained and block_failed must reach STATUS in the cycle that sets the last
-  // two. Then irq never falls: an earlier write leaves it low until block_failed is set, and a later
-  // one (or a clear that wins) leaves it low with block_failed clear.
+  // block_decoded and the three drain bits must reach STATUS in the cycle that sets block_drained
+  // and block_failed. Then irq never falls: an earlier write leaves it low until block_failed is
+  // set, and a later one (or a clear that wins) leaves it low with block_failed clear.
   // Edge 24 of the write stands MEET_CYCLES core periods after the host_last transfer, at the same
   // phase of core_clk, so that the two requests cross into core_clk alike. With one cycle less
   // irq falls for a cycle, and with one more block_failed is cleared.
@@ -850,7 +898,7 @@
     if (instance_last_word[id] < last_time - 0.5 || instance_last_word[id] > last_time + 0.5)
       fail($sformatf("host_last transferred at %0.3f ns, expected at %0.3f ns", instance_last_word[id], last_time));
     spi_read_frame(REG_STATUS, status);
-    note($sformatf("write of 1 to STATUS bits 6:4 with edge 24 %0d core cycles after host_last: STATUS %04h, %0d irq falls",
+    note($sformatf("write of 1 to STATUS bits 7:4 with edge 24 %0d core cycles after host_last: STATUS %04h, %0d irq falls",
                    MEET_CYCLES, status, meet_falls));
     if (meet_falls != 0 && status[ST_BLOCK_FAILED])
       fail($sformatf("the clearing write reached STATUS before block_failed was set (irq fell at %0.1f ns)",
@@ -858,9 +906,9 @@
     if (!status[ST_BLOCK_FAILED])
       fail($sformatf("block_failed cleared by a write that met its event, or came after it (STATUS %04h, irq fell at %0.1f ns)",
                      status, meet_fall_time));
-    if (status !== DRAIN_BITS)
+    if (status !== (16'(1 << ST_BLOCK_DRAINED) | 16'(1 << ST_BLOCK_FAILED)))
       fail($sformatf("STATUS reads %04h after a clearing write that met block_drained and block_failed, expected %04h",
-                     status, DRAIN_BITS));
+                     status, 16'(1 << ST_BLOCK_DRAINED) | 16'(1 << ST_BLOCK_FAILED)));
 
     // Keep block_failed for the end of the run and hand irq back to the decode timing
     block_failed_kept = 1'b1;
@@ -870,6 +918,55 @@
     spi_lock.put();
   endtask
 
+  // The same meeting for block_unverified in the SPI run, whose UNVERIFIED block keeps block_decoded set
+  // with IRQ_ENABLE bits 4 and 7 set. Halfway through the drain block_unverified must still be clear.
+  task automatic meet_block_unverified(input int id);
+    realtime last_time;
+    realtime start;
+    logic [15:0] status;
+    logic [15:0] expected;
+
+    wait_drain_position(id, DRAIN_WORDS / 2, 30000, "drain of the UNVERIFIED block");
+    spi_read(REG_STATUS, status);
+    if (status[ST_BLOCK_UNVERIFIED] || !status[ST_BLOCK_DECODED])
+      fail($sformatf("STATUS reads %04h halfway through the UNVERIFIED block's drain", status));
+    wait_drain_position(id, DRAIN_WORDS - MEET_WORDS, 10000, "end of the UNVERIFIED block's drain");
+    if (irq !== 1'b1) fail("block_decoded of the UNVERIFIED block was not kept for the meeting");
+
+    // Place edge 24 of the clearing write as for block_failed
+    spi_lock.get();
+    last_time = last_word_time + (DRAIN_WORDS - drain_position) * HOST_PERIOD;
+    start = last_time + MEET_CYCLES * core_period - (SPI_LEAD + 23.0 * 2.0 * SPI_HALF);
+    if ($realtime > start || start < spi_ready_time)
+      fail("no time left to place the write that meets block_unverified");
+    #(start - $realtime);
+    meet_falls = 0;
+    meet_watch = 1'b1;
+    spi_write_frame(REG_STATUS, 16'(1 << ST_BLOCK_DECODED) | DRAIN_BITS);
+    wait_access();
+    meet_watch = 1'b0;
+    if (drained_count == 0 || drained_list[drained_count - 1] != id)
+      fail("the UNVERIFIED block did not drain before the meeting was judged");
+    if (instance_last_word[id] < last_time - 0.5 || instance_last_word[id] > last_time + 0.5)
+      fail($sformatf("host_last transferred at %0.3f ns, expected at %0.3f ns", instance_last_word[id], last_time));
+    spi_read_frame(REG_STATUS, status);
+    spi_lock.put();
+
+    // Judge as for block_failed
+    note($sformatf("write of 1 to STATUS bits 7:4 with edge 24 %0d core cycles after host_last: STATUS %04h, %0d irq falls",
+                   MEET_CYCLES, status, meet_falls));
+    if (meet_falls != 0 && status[ST_BLOCK_UNVERIFIED])
+      fail($sformatf("the clearing write reached STATUS before block_unverified was set (irq fell at %0.1f ns)",
+                     meet_fall_time));
+    if (!status[ST_BLOCK_UNVERIFIED])
+      fail($sformatf("block_unverified cleared by a write that met its event or came later (STATUS %04h, irq fell at %0.1f ns)",
+                     status, meet_fall_time));
+    expected = 16'(1 << ST_BLOCK_DRAINED) | 16'(1 << ST_BLOCK_UNVERIFIED);
+    if ((status & 16'hfff0) !== expected)
+      fail($sformatf("STATUS reads %04h after a clearing write that met block_unverified, expected %04h in bits 15:4",
+                     status, expected));
+  endtask
+
   // Halfway through a drain the result registers still describe the block before
   bit mid_drain_checks = 1'b0;
   int mid_checked = 0;
@@ -1039,7 +1136,8 @@
     if (name == "failure") begin
       if (meet_armed || irq_claimed || !block_failed_kept) fail("the meeting of block_failed and its clear did not run");
       decode_timing = 1'b0;
-      check_block_failed();
+      check_kept_bit(ST_BLOCK_FAILED, "block_failed");
+      block_failed_kept = 1'b0;
     end
 
     // Throughput. Each block is decoded as soon as its last symbol arrives, so its decode
@@ -1245,36 +1343,41 @@
     spi_tail = SPI_HALF;
     spi_write(REG_IRQ_ENABLE, 16'h0000);
 
-    // Raise events: a cut block, a block that decodes and drains, stray symbols
+    // Raise events: a cut block, an UNVERIFIED block that decodes and drains, stray symbols. The clearing
+    // write that meets the block's host_last clears block_decoded.
     note("events");
     register_checks = 1'b0;
-    send_partial(0, 200);
-    send_block(1, 1'b1, 0, id);
+    spi_write(REG_IRQ_ENABLE, 16'(1 << ST_BLOCK_DECODED) | 16'(1 << ST_BLOCK_UNVERIFIED));
+    send_partial(1, 200);
+    add_errors_next = 4;
+    send_block(0, 1'b1, 0, id);
     rc_send_stray(20);
     rc_idle(1);
-    wait_drained(1, 25000, "block of the SPI run");
-    raised = 16'(1 << ST_CUT_BLOCK) | 16'(1 << ST_LONG_BLOCK) | 16'(1 << ST_BLOCK_DECODED) |
-             16'(1 << ST_BLOCK_DRAINED);
+    meet_block_unverified(id);
+    wait_drained(1, 1000, "UNVERIFIED block of the SPI run");
+    raised = 16'(1 << ST_CUT_BLOCK) | 16'(1 << ST_LONG_BLOCK) | 16'(1 << ST_BLOCK_DRAINED) |
+             16'(1 << ST_BLOCK_UNVERIFIED);
     expect_register(REG_STATUS, raised, "events of the SPI run");
-    expect_register(REG_RESULT, expected_result(1, 0), "RESULT");
-    expect_register(REG_CORRECTED, case_status[1][31:16], "CORRECTED");
-    expect_register(REG_FAILED, case_status[1][47:32], "FAILED");
+    expect_register(REG_RESULT, instance_result(id), "RESULT");
+    expect_register(REG_CORRECTED, instance_status[id][31:16], "CORRECTED");
+    expect_register(REG_FAILED, instance_status[id][47:32], "FAILED");
     expect_register(REG_DROPPED, 16'h0, "DROPPED");
 
     // Interrupt of each bit alone
-    for (int number = 0; number <= ST_BLOCK_FAILED; number++) begin
+    for (int number = 0; number <= ST_BLOCK_UNVERIFIED; number++) begin
       spi_write(REG_IRQ_ENABLE, 16'(1 << number));
       expect_irq(raised[number], $sformatf("IRQ_ENABLE bit %0d alone", number));
     end
     spi_write(REG_IRQ_ENABLE, STATUS_BITS);
     expect_irq(1'b1, "every bit enabled");
 
-    // A write of 0 clears nothing; then clear one bit at a time, back to back with a read
+    // A write of 0 clears nothing; then clear one bit at a time, back to back with a read, up to
+    // block_unverified alone
     spi_write(REG_STATUS, 16'h0000);
     expect_register(REG_STATUS, raised, "write of 0 to STATUS");
     value = raised;
     spi_tail = 0.5;
-    for (int number = 0; number <= ST_BLOCK_FAILED; number++) begin
+    for (int number = 0; number < ST_BLOCK_UNVERIFIED; number++) begin
       if (!value[number]) continue;
       spi_write(REG_STATUS, 16'(1 << number));
       value[number] = 1'b0;
@@ -1282,8 +1385,8 @@
       expect_irq(value != 16'h0, $sformatf("STATUS %04h with every bit enabled", value));
     end
     spi_tail = SPI_HALF;
-    spi_write(REG_IRQ_ENABLE, 16'h0000);
-    expect_register(REG_RESULT, expected_result(1, 0), "RESULT after the STATUS writes");
+    check_kept_bit(ST_BLOCK_UNVERIFIED, "block_unverified");
+    expect_register(REG_RESULT, instance_result(id), "RESULT after the STATUS writes");
   endtask
 
   // Soft resets. Each is held while a block arrives and another drains, and the next
