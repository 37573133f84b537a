// Register block testbench

`timescale 1ns/1ps

module core_registers_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [6:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;
  logic        ev_overflow = 1'b0;
  logic        ev_cut_block = 1'b0;
  logic        ev_long_block = 1'b0;
  logic        ev_drain_abandoned = 1'b0;
  logic        ev_block_decoded = 1'b0;
  logic        ev_block_drained = 1'b0;
  logic [1:0]  drained_result = '0;
  logic [2:0]  drained_passes = '0;
  logic [15:0] drained_corrected = '0;
  logic [7:0]  drained_failed = '0;
  logic        ctrl_rc_reset;
  logic        ctrl_host_reset;
  logic        ctrl_decoder_reset;
  logic        irq;

  hawfinch_registers dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int fault = 0;

  task automatic step();
    @(negedge clk);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = value;
    step();
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string what);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    step();
    reg_req = 1'b0;
    if (fault == 1 && address == 7'h07) begin
      expected = expected + 16'd1;
    end
    if (reg_rdata !== expected) begin
      $display("FAIL: %s: register %02h reads %04h, expected %04h", what, address, reg_rdata, expected);
      errors++;
    end
  endtask

  task automatic pulse_events(input logic [5:0] events);
    {ev_block_drained, ev_block_decoded, ev_drain_abandoned, ev_long_block, ev_cut_block, ev_overflow} = events;
    step();
    {ev_block_drained, ev_block_decoded, ev_drain_abandoned, ev_long_block, ev_cut_block, ev_overflow} = '0;
  endtask

  task automatic drain_block(input logic [1:0] result, input logic [2:0] passes, input logic [15:0] corrected,
                             input logic [7:0] failed);
    drained_result = result;
    drained_passes = passes;
    drained_corrected = corrected;
    drained_failed = failed;
    pulse_events(6'b100000);
    drained_result = $urandom;
    drained_passes = $urandom;
    drained_corrected = $urandom;
    drained_failed = $urandom;
  endtask

  initial begin
    if ($test$plusargs("fault_dropped")) begin
      fault = 1;
    end
    repeat (3) step();
    rst_n = 1'b1;
    step();

    $display("reset values and the identifier");
    expect_register(7'h00, 16'h4845, "ID");
    for (int a = 1; a < 8; a++) begin
      expect_register(7'(a), 16'h0000, "reset value");
    end
    expect_register(7'h08, 16'h0300, "REVISION");
    expect_register(7'h09, 16'h0000, "unmapped");
    expect_register(7'h7F, 16'h0000, "unmapped");

    $display("CONTROL drives the soft resets");
    write_register(7'h01, 16'hFFFF);
    expect_register(7'h01, 16'h0007, "CONTROL");
    if (!ctrl_rc_reset || !ctrl_host_reset || !ctrl_decoder_reset) begin
      $display("FAIL: soft resets not asserted");
      errors++;
    end
    write_register(7'h01, 16'h0002);
    if (ctrl_rc_reset || !ctrl_host_reset || ctrl_decoder_reset) begin
      $display("FAIL: CONTROL bits do not follow the write");
      errors++;
    end
    write_register(7'h01, 16'h0000);

    $display("writes to read-only and unmapped registers are ignored");
    write_register(7'h00, 16'h1234);
    write_register(7'h04, 16'hFFFF);
    write_register(7'h07, 16'hFFFF);
    write_register(7'h08, 16'hFDFF);
    write_register(7'h40, 16'hFFFF);
    expect_register(7'h00, 16'h4845, "ID after a write");
    expect_register(7'h04, 16'h0000, "RESULT after a write");
    expect_register(7'h07, 16'h0000, "DROPPED after a write");
    expect_register(7'h08, 16'h0300, "REVISION after a write");
    expect_register(7'h40, 16'h0000, "unmapped after a write");

    $display("STATUS events, write-1-to-clear, and an event that meets its clear");
    pulse_events(6'b010101);
    expect_register(7'h02, 16'h0015, "STATUS after events");
    write_register(7'h02, 16'h0005);
    expect_register(7'h02, 16'h0010, "STATUS after a partial clear");
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 7'h02;
    reg_wdata = 16'h003F;
    ev_cut_block = 1'b1;
    step();
    reg_req = 1'b0;
    reg_write = 1'b0;
    ev_cut_block = 1'b0;
    expect_register(7'h02, 16'h0002, "event beside its clear");
    write_register(7'h02, 16'h003F);

    $display("irq follows STATUS and IRQ_ENABLE");
    write_register(7'h03, 16'h0008);
    expect_register(7'h03, 16'h0008, "IRQ_ENABLE");
    pulse_events(6'b000100);
    step();
    if (irq) begin
      $display("FAIL: irq set by a disabled bit");
      errors++;
    end
    pulse_events(6'b001000);
    step();
    if (!irq) begin
      $display("FAIL: irq not set by an enabled bit");
      errors++;
    end
    write_register(7'h02, 16'h0008);
    step();
    if (irq) begin
      $display("FAIL: irq not cleared with its STATUS bit");
      errors++;
    end
    write_register(7'h02, 16'h003F);

    $display("results of drained blocks and the sequence number");
    drain_block(2'd1, 3'd3, 16'd170, 8'd0);
    expect_register(7'h04, 16'h000D, "RESULT of block 0");
    expect_register(7'h05, 16'd170, "CORRECTED of block 0");
    expect_register(7'h06, 16'd0, "FAILED of block 0");
    drain_block(2'd3, 3'd6, 16'hFFFF, 8'd12);
    expect_register(7'h04, 16'h011B, "RESULT of block 1");
    expect_register(7'h05, 16'hFFFF, "CORRECTED of block 1");
    expect_register(7'h06, 16'd12, "FAILED of block 1");
    for (int i = 2; i < 300; i++) begin
      drain_block(2'd2, 3'd6, 16'(i), 8'd0);
    end
    expect_register(7'h04, 16'h2B1A, "RESULT of block 299 (sequence wraps)");
    expect_register(7'h02, 16'h00E0, "STATUS after drains, block 1 FAILED, blocks 2 to 299 UNVERIFIED");
    write_register(7'h02, 16'h00FF);

    $display("DROPPED counts overflows and saturates");
    for (int i = 0; i < 5; i++) begin
      pulse_events(6'b000001);
    end
    expect_register(7'h07, 16'd6, "DROPPED after 6 overflow events");
    ev_overflow = 1'b1;
    repeat (65535) step();
    ev_overflow = 1'b0;
    expect_register(7'h07, 16'hFFFF, "DROPPED saturated");

    $display("rst_n clears everything");
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    step();
    for (int a = 1; a < 8; a++) begin
      expect_register(7'(a), 16'h0000, "value after rst_n");
    end
    expect_register(7'h08, 16'h0300, "REVISION after rst_n");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
