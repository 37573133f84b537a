// Flag port testbench

`timescale 1ns/1ps

module core_flag_port_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fill_valid = 1'b0;
  logic [9:0]  fill_address = '0;
  logic [31:0] fill_data = '0;
  logic [31:0] fill_mask = '0;
  logic        update_valid = 1'b0;
  logic [9:0]  update_address = '0;
  logic [31:0] update_data = '0;
  logic        update_ready;
  logic        read_valid = 1'b0;
  logic [9:0]  read_address = '0;
  logic [31:0] read_data;
  logic        busy;
  logic        mem_read_enable;
  logic [9:0]  mem_read_address;
  logic [31:0] mem_read_data;
  logic        mem_write_enable;
  logic [9:0]  mem_write_address;
  logic [31:0] mem_write_data;
  logic [31:0] mem_write_mask;

  hawfinch_flag_port dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .fill_valid        (fill_valid),
    .fill_address      (fill_address),
    .fill_data         (fill_data),
    .fill_mask         (fill_mask),
    .update_valid      (update_valid),
    .update_address    (update_address),
    .update_data       (update_data),
    .update_ready      (update_ready),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_data         (read_data),
    .busy              (busy),
    .mem_read_enable   (mem_read_enable),
    .mem_read_address  (mem_read_address),
    .mem_read_data     (mem_read_data),
    .mem_write_enable  (mem_write_enable),
    .mem_write_address (mem_write_address),
    .mem_write_data    (mem_write_data),
    .mem_write_mask    (mem_write_mask)
  );

  hawfinch_sram_1024x32 u_flags (
    .clk           (clk),
    .read_enable   (mem_read_enable),
    .read_address  (mem_read_address),
    .read_data     (mem_read_data),
    .write_enable  (mem_write_enable),
    .write_address (mem_write_address),
    .write_data    (mem_write_data),
    .write_mask    (mem_write_mask)
  );

  always #5 clk = ~clk;

  int          errors = 0;
  int          fault = 0;
  int          reads = 0;
  int          updates_sent = 0;
  int          updates_written = 0;
  int          waits = 0;
  int          read_latency [$];
  logic [31:0] model [1024];
  logic [31:0] expected_reads [$];
  logic        ready_q = 1'b0;
  logic        ready_copy = 1'b0;
  logic [9:0]  updates_in_order [$];
  int          cycle = 0;
  int          read_issue_cycle [$];

  // Follow the macro: reads see the word before any write of the same edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    ready_q <= update_ready;
    ready_copy <= ready_q;
    if (read_valid) begin
      read_issue_cycle.push_back(cycle);
    end
    if (mem_read_enable) begin
      expected_reads.push_back(model[mem_read_address]);
      read_latency.push_back(cycle - read_issue_cycle.pop_front());
    end
    if (mem_write_enable) begin
      model[mem_write_address] = (model[mem_write_address] & ~mem_write_mask) | (mem_write_data & mem_write_mask);
      if (mem_write_mask == 32'hFFFF_FFFF && updates_in_order.size() != 0 && mem_write_address == updates_in_order[0]) begin
        void'(updates_in_order.pop_front());
        updates_written <= updates_written + 1;
      end
    end
    if (dut.head_valid && dut.head_meets_read && !fill_valid) begin
      waits <= waits + 1;
    end
  end

  // Compare each captured read, three cycles after its request
  logic [3:0] capture_pending = '0;
  always @(posedge clk) begin
    capture_pending <= {capture_pending[2:0], read_valid};
    if (capture_pending[2]) begin
      logic [31:0] expected;
      expected = expected_reads.pop_front();
      if (fault == 1) begin
        expected = expected ^ 32'h1;
      end
      #1;
      if (read_data !== expected) begin
        if (errors < 10) begin
          $display("FAIL: read gave %08h, expected %08h", read_data, expected);
        end
        errors++;
      end
      reads++;
    end
  end

  task automatic step();
    @(negedge clk);
  endtask

  initial begin
    if ($test$plusargs("fault_read")) begin
      fault = 1;
    end
    repeat (3) step();
    rst_n = 1'b1;
    repeat (3) step();

    $display("preload 16 words through the deinterleaver port");
    for (int a = 0; a < 16; a++) begin
      fill_valid = 1'b1;
      fill_address = 10'(a);
      fill_data = $urandom;
      fill_mask = 32'hFFFF_FFFF;
      step();
    end
    fill_valid = 1'b0;
    repeat (8) step();

    $display("random reads, updates and deinterleaver writes on 4 words");
    for (int i = 0; i < 20000; i++) begin
      read_valid = ($urandom % 3 != 0);
      read_address = 10'($urandom % 4);
      update_valid = ready_copy && ($urandom % 3 == 0);
      update_address = 10'($urandom % 4);
      update_data = $urandom;
      if (update_valid) begin
        updates_in_order.push_back(update_address);
        updates_sent++;
      end
      fill_valid = ($urandom % 5 == 0);
      fill_address = 10'(8 + $urandom % 4);
      fill_data = $urandom;
      fill_mask = 32'h0101_0101 << ($urandom % 8);
      step();
    end
    read_valid = 1'b0;
    update_valid = 1'b0;
    fill_valid = 1'b0;
    repeat (4) step();
    while (busy) begin
      step();
    end
    repeat (8) step();

    $display("%0d reads checked, %0d updates sent, %0d written in order, %0d writes waited for a read",
             reads, updates_sent, updates_written, waits);
    foreach (read_latency[i]) begin
      if (read_latency[i] != 2) begin
        $display("FAIL: read reached the macro %0d cycles after its request", read_latency[i]);
        errors++;
        break;
      end
    end
    if (updates_written != updates_sent) begin
      $display("FAIL: %0d of %0d updates reached the macro in order", updates_written, updates_sent);
      errors++;
    end
    if (waits == 0) begin
      $display("FAIL: no write met a read, so the wait was never exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
