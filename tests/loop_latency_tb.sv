// Correction-loop latency at the bank pins

`timescale 1ns / 1ps

// Watch one bank macro: for every port-B write in a decode pass, count the core_clk periods
// since the last port-A read of the same address
module loop_latency_bank #(
  parameter string NAME = "bank",
  parameter real PERIOD = 10.0
) (
  input logic a_clk,
  input logic a_men,
  input logic a_ren,
  input logic [9:0] a_address,
  input logic b_clk,
  input logic b_men,
  input logic b_wen,
  input logic [9:0] b_address,
  input logic [31:0] b_mask,
  input int pass_number,
  output int worst_row,
  output int worst_column,
  output int row_writes,
  output int column_writes,
  output int unmatched
);

  realtime last_read [1024];

  initial begin
    worst_row = 0;
    worst_column = 0;
    row_writes = 0;
    column_writes = 0;
    unmatched = 0;
    foreach (last_read[a]) last_read[a] = -1.0;
  end

  always @(posedge a_clk) begin
    if (a_men === 1'b1 && a_ren === 1'b1) last_read[a_address] = $realtime;
  end

  always @(posedge b_clk) begin
    if (b_men === 1'b1 && b_wen === 1'b1 && b_mask != 32'h0 && pass_number >= 1) begin
      int loop;
      if (last_read[b_address] < 0.0) begin
        unmatched++;
        $display("%s: write of %03h in pass %0d with no read before it", NAME, b_address, pass_number);
      end else begin
        loop = int'(($realtime - last_read[b_address]) / PERIOD);
        if (pass_number % 2 == 1) begin
          row_writes++;
          if (loop > worst_row) worst_row = loop;
        end else begin
          column_writes++;
          if (loop > worst_column) worst_column = loop;
        end
      end
    end
  end

endmodule

module loop_latency_tb;

  localparam int BLOCK_SYMBOLS = 16560;
  localparam int DRAIN_WORDS = 6600;
  localparam int MAX_SYMBOLS = 131072;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rc_clk = 1'b0;
  logic [7:0] rc_data = 8'h00;
  logic rc_erasure = 1'b0;
  logic rc_valid = 1'b0;
  logic rc_block_start = 1'b0;
  logic host_clk = 1'b0;
  wire host_clk_out;
  wire [15:0] host_data;
  wire host_valid;
  wire host_last;
  wire spi_miso;
  wire irq;

  hawfinch_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .rc_clk(rc_clk),
    .rc_data(rc_data),
    .rc_erasure(rc_erasure),
    .rc_valid(rc_valid),
    .rc_block_start(rc_block_start),
    .host_clk(host_clk),
    .host_clk_out(host_clk_out),
    .host_data(host_data),
    .host_valid(host_valid),
    .host_last(host_last),
    .host_ready(1'b1),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  // Clocks
  always #5.0 core_clk = ~core_clk;
  always #6.25 rc_clk = ~rc_clk;
  initial begin
    #2.5;
    forever #5.007 host_clk = ~host_clk;
  end

  // Follow the pass from the partition's pass command
  int pass_number = -1;
  int passes_seen [8];

  always @(posedge core_clk) begin
    if (dut.u_core.u_decoder.pass_start === 1'b1) begin
      pass_number = int'(dut.u_core.u_decoder.pass_number);
      passes_seen[pass_number]++;
    end
  end

  // Watch the eight bank macros
  int worst_row [8];
  int worst_column [8];
  int row_writes [8];
  int column_writes [8];
  int unmatched [8];

`define WATCH_BANK(INDEX, BANK) \
  loop_latency_bank #(.NAME(`"BANK`")) u_watch_``INDEX ( \
    .a_clk(dut.u_core.BANK.u_macro.A_CLK), \
    .a_men(dut.u_core.BANK.u_macro.A_MEN), \
    .a_ren(dut.u_core.BANK.u_macro.A_REN), \
    .a_address(dut.u_core.BANK.u_macro.A_ADDR), \
    .b_clk(dut.u_core.BANK.u_macro.B_CLK), \
    .b_men(dut.u_core.BANK.u_macro.B_MEN), \
    .b_wen(dut.u_core.BANK.u_macro.B_WEN), \
    .b_address(dut.u_core.BANK.u_macro.B_ADDR), \
    .b_mask(dut.u_core.BANK.u_macro.B_BM), \
    .pass_number(pass_number), \
    .worst_row(worst_row[INDEX]), \
    .worst_column(worst_column[INDEX]), \
    .row_writes(row_writes[INDEX]), \
    .column_writes(column_writes[INDEX]), \
    .unmatched(unmatched[INDEX]) \
  );

  `WATCH_BANK(0, u_buf0_bank0)
  `WATCH_BANK(1, u_buf0_bank1)
  `WATCH_BANK(2, u_buf0_bank2)
  `WATCH_BANK(3, u_buf0_bank3)
  `WATCH_BANK(4, u_buf1_bank0)
  `WATCH_BANK(5, u_buf1_bank1)
  `WATCH_BANK(6, u_buf1_bank2)
  `WATCH_BANK(7, u_buf1_bank3)

  // Case and drained words
  logic [11:0] symbols [MAX_SYMBOLS];
  logic [15:0] words [MAX_SYMBOLS];
  logic [63:0] status [64];
  int words_seen;
  int mismatches;
  int word_offset;

  always @(posedge host_clk_out) begin
    if (host_valid === 1'b1 && rst_n) begin
      if (host_data !== words[word_offset + words_seen]) mismatches++;
      words_seen++;
    end
  end

  initial begin
    string case_name;
    int block;
    int limit;
    int first;
    int worst_row_all;
    int worst_column_all;
    int row_total;
    int column_total;
    int unmatched_total;
    int starts;
    bit failed;

    // A block of the basic case that needs corrections in rows and columns
    case_name = "basic";
    block = 1;
    limit = 7;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("block=%d", block));
    void'($value$plusargs("limit=%d", limit));
    foreach (symbols[k]) symbols[k] = 12'hfff;
    $readmemh({"tests/cases/", case_name, ".in.hex"}, symbols);
    $readmemh({"tests/cases/", case_name, ".out.hex"}, words);
    $readmemh({"tests/cases/", case_name, ".status.hex"}, status);

    // Skip the words of the drained blocks before it
    word_offset = 0;
    for (int b = 0; b < block; b++) if (!status[b][5]) word_offset += DRAIN_WORDS;

    // Find the block
    first = -1;
    starts = 0;
    for (int k = 0; k < MAX_SYMBOLS && symbols[k] != 12'hfff; k++) begin
      if (symbols[k][9]) begin
        if (starts == block) first = k;
        starts++;
      end
    end
    if (first < 0) begin
      $display("FAIL: block %0d not found in tests/cases/%s.in.hex", block, case_name);
      $finish;
    end
    $display("loop latency: block %0d of case %s, limit %0d cycles", block, case_name, limit);

    // Reset, then send the block at the full line rate
    #200.0;
    rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    for (int k = first; k < first + BLOCK_SYMBOLS; k++) begin
      @(posedge rc_clk);
      #2.0;
      rc_valid = 1'b1;
      {rc_block_start, rc_erasure, rc_data} = symbols[k][9:0];
    end
    @(posedge rc_clk);
    #2.0;
    rc_valid = 1'b0;
    $display("loop latency: block sent at %0.1f ns", $realtime);

    // Wait for the drain, 40,000 core_clk periods at most
    for (int wait_cycles = 0; wait_cycles < 40000 && words_seen < DRAIN_WORDS; wait_cycles++) @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    $display("loop latency: %0d words drained, %0d differ from the model", words_seen, mismatches);

    // Gather the banks
    worst_row_all = 0;
    worst_column_all = 0;
    row_total = 0;
    column_total = 0;
    unmatched_total = 0;
    for (int i = 0; i < 8; i++) begin
      if (worst_row[i] > worst_row_all) worst_row_all = worst_row[i];
      if (worst_column[i] > worst_column_all) worst_column_all = worst_column[i];
      row_total += row_writes[i];
      column_total += column_writes[i];
      unmatched_total += unmatched[i];
    end
    $display("loop latency: passes started %0d %0d %0d %0d %0d %0d %0d", passes_seen[0], passes_seen[1],
             passes_seen[2], passes_seen[3], passes_seen[4], passes_seen[5], passes_seen[6]);
    $display("loop latency: %0d correction writes in row passes, %0d in column passes", row_total, column_total);
    $display("FIGURE loop_cycles_row %0d", worst_row_all);
    $display("FIGURE loop_cycles_column %0d", worst_column_all);

    // Judge
    failed = 1'b0;
    if (words_seen != DRAIN_WORDS || mismatches != 0) begin
      $display("FAIL: the block did not drain as the model gives");
      failed = 1'b1;
    end
    if (row_total == 0 || column_total == 0) begin
      $display("FAIL: no correction writes seen in row or in column passes");
      failed = 1'b1;
    end
    if (unmatched_total != 0) begin
      $display("FAIL: %0d correction writes with no read of their address", unmatched_total);
      failed = 1'b1;
    end
    if (worst_row_all > limit || worst_column_all > limit) begin
      $display("FAIL: correction loop of %0d cycles in a row pass and %0d in a column pass, limit %0d",
               worst_row_all, worst_column_all, limit);
      failed = 1'b1;
    end
    if (failed) $display("FAIL");
    else $display("PASS");
    $finish;
  end

endmodule
