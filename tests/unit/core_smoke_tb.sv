// Chip smoke testbench

`timescale 1ns/1ps

module core_smoke_tb;

  localparam int SYMBOLS = 16560;
  localparam int WORDS = 6600;
  localparam int MOST_BLOCKS = 4;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rc_clk = 1'b0;
  logic [7:0]  rc_data = '0;
  logic        rc_erasure = 1'b0;
  logic        rc_valid = 1'b0;
  logic        rc_block_start = 1'b0;
  logic        host_clk = 1'b0;
  logic        host_clk_out;
  logic [15:0] host_data;
  logic        host_valid;
  logic        host_last;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        irq;

  hawfinch_chip dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .rc_clk         (rc_clk),
    .rc_data        (rc_data),
    .rc_erasure     (rc_erasure),
    .rc_valid       (rc_valid),
    .rc_block_start (rc_block_start),
    .host_clk       (host_clk),
    .host_clk_out   (host_clk_out),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_last      (host_last),
    .host_ready     (1'b1),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .irq            (irq)
  );

  // Clocks, asynchronous to each other
  always #5 core_clk = ~core_clk;
  always #6.25 rc_clk = ~rc_clk;
  initial begin
    #2.3;
    forever #5 host_clk = ~host_clk;
  end

  logic [9:0]  symbols [MOST_BLOCKS * SYMBOLS];
  logic [15:0] words [MOST_BLOCKS * WORDS];
  int          blocks = 1;
  int          received = 0;
  int          errors = 0;
  int          core_cycle = 0;
  int          last_symbol_cycle = 0;
  int          last_word_cycle = 0;
  bit          done = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Take every host word on host_clk_out
  always @(posedge host_clk_out) begin
    if (host_valid) begin
      if (received >= blocks * WORDS) begin
        $display("FAIL: extra host word %04h", host_data);
        errors++;
      end else begin
        if (host_data !== words[received]) begin
          if (errors < 10) begin
            $display("FAIL: word %0d (row %0d, columns %0d and %0d) is %04h, expected %04h", received,
                     received / 55, 2 * (received % 55), 2 * (received % 55) + 1, host_data, words[received]);
          end
          errors++;
        end
        if (host_last !== (received % WORDS == WORDS - 1)) begin
          $display("FAIL: host_last is %0d on word %0d", host_last, received);
          errors++;
        end
      end
      received++;
      if (received % 1100 == 0) begin
        $display("  %0d words received", received);
      end
      if (host_last && received == blocks * WORDS) begin
        last_word_cycle = core_cycle;
        done = 1;
      end
    end
  end

  // Read one register over SPI in mode 0
  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    logic [31:0] frame;
    frame = {1'b0, address, 8'h00, 16'h0000};
    spi_cs_n = 1'b0;
    #25;
    for (int i = 31; i >= 0; i--) begin
      spi_mosi = frame[i];
      #25;
      spi_sclk = 1'b1;
      if (i < 16) begin
        value[i] = spi_miso;
      end
      #25;
      spi_sclk = 1'b0;
    end
    #25;
    spi_cs_n = 1'b1;
    #100;
  endtask

  // Print the registers that describe the drained block
  task automatic check_registers();
    logic [15:0] value;
    spi_read(7'h00, value);
    $display("  ID %04h", value);
    if (value !== 16'h4845) begin
      $display("FAIL: ID reads %04h", value);
      errors++;
    end
    spi_read(7'h02, value);
    $display("  STATUS %04h", value);
    if (value !== 16'h0030) begin
      $display("FAIL: STATUS should show block_decoded and block_drained only");
      errors++;
    end
    spi_read(7'h04, value);
    $display("  RESULT %04h (code %0d, %0d passes, sequence %0d)", value, value[1:0], value[4:2], value[15:8]);
    if (value !== {8'(blocks - 1), 3'b000, status_word[4:0]}) begin
      $display("FAIL: RESULT should be code %0d after %0d passes, sequence %0d", status_word[1:0], status_word[4:2],
               blocks - 1);
      errors++;
    end
    spi_read(7'h05, value);
    $display("  CORRECTED %0d", value);
    if (value !== status_word[31:16]) begin
      $display("FAIL: CORRECTED should be %0d", status_word[31:16]);
      errors++;
    end
    spi_read(7'h06, value);
    $display("  FAILED %0d", value);
    if (value !== status_word[47:32]) begin
      $display("FAIL: FAILED should be %0d", status_word[47:32]);
      errors++;
    end
  endtask

  int          block = 0;
  logic [63:0] status_word = 64'h0000_0000_0000_0009;

  // Read one block's lines of a case file
  function automatic int read_hex(input string name, input int count, input int kind);
    int    file;
    longint value;
    int    lines;
    int    skip;
    file = $fopen(name, "r");
    if (file == 0) begin
      return 0;
    end
    lines = 0;
    skip = (kind == 2) ? (block + blocks - 1) : block * count;
    while (lines < ((kind == 2) ? 1 : blocks * count) && $fscanf(file, "%h", value) == 1) begin
      if (skip > 0) begin
        skip--;
      end else begin
        case (kind)
          0: symbols[lines] = 10'(value);
          1: words[lines] = 16'(value);
          default: status_word = 64'(value);
        endcase
        lines++;
      end
    end
    $fclose(file);
    return lines;
  endfunction

  initial begin
    string input_file;
    string output_file;
    string status_file;
    int    limit;
    if (!$value$plusargs("symbols=%s", input_file)) begin
      input_file = "tests/cases/basic.in.hex";
    end
    if (!$value$plusargs("words=%s", output_file)) begin
      output_file = "tests/cases/basic.out.hex";
    end
    if (!$value$plusargs("status=%s", status_file)) begin
      status_file = "";
    end
    void'($value$plusargs("block=%d", block));
    void'($value$plusargs("blocks=%d", blocks));
    if (blocks < 1 || blocks > MOST_BLOCKS) begin
      $display("FAIL: +blocks must be 1 to %0d", MOST_BLOCKS);
      $finish;
    end
    if (read_hex(input_file, SYMBOLS, 0) != blocks * SYMBOLS || read_hex(output_file, WORDS, 1) != blocks * WORDS
        || (status_file != "" && read_hex(status_file, 1, 2) != 1)) begin
      $display("FAIL: could not read block %0d of %s, %s and %s", block, input_file, output_file, status_file);
      $finish;
    end
    $display("%0d blocks from block %0d of %s, expected words from %s", blocks, block, input_file, output_file);

    #200;
    rst_n = 1'b1;
    repeat (20) @(posedge rc_clk);

    // Send the block at the full line rate
    $display("sending %0d symbols on the read channel", blocks * SYMBOLS);
    for (int k = 0; k < blocks * SYMBOLS; k++) begin
      @(negedge rc_clk);
      rc_valid = 1'b1;
      rc_block_start = symbols[k][9];
      rc_erasure = symbols[k][8];
      rc_data = symbols[k][7:0];
    end
    @(negedge rc_clk);
    rc_valid = 1'b0;
    rc_block_start = 1'b0;
    last_symbol_cycle = core_cycle;

    // Wait for the drain
    limit = 0;
    while (!done && limit < 60000 * blocks) begin
      @(posedge core_clk);
      limit++;
    end
    if (!done) begin
      $display("FAIL: no last host_last in time, %0d words received", received);
      errors++;
    end else begin
      $display("last word %0d core cycles after the last symbol", last_word_cycle - last_symbol_cycle);
    end
    repeat (50) @(posedge core_clk);
    if (received != blocks * WORDS) begin
      $display("FAIL: %0d words received, expected %0d", received, blocks * WORDS);
      errors++;
    end

    $display("registers after the drain");
    check_registers();

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Report each pass of the decoder with the cycles that a ready held the partition back
  int pass_begin = 0;
  int scan_held = 0;
  int fix_held = 0;
  int flag_held = 0;
  always @(posedge core_clk) begin
    if (!dut.u_core.fix_ready_q && dut.u_core.u_decoder.fix_valid) begin
      fix_held <= fix_held + 1;
    end
    if (!dut.u_core.flag_wr_ready_q && dut.u_core.u_decoder.flag_wr_valid) begin
      flag_held <= flag_held + 1;
    end
    if (!dut.u_core.rd_ready_q && dut.u_core.u_scan_sequencer.state == 2'd1) begin
      scan_held <= scan_held + 1;
    end
    if (dut.u_core.pass_start || dut.u_core.block_decoded) begin
      if (core_cycle != 0 && pass_begin != 0) begin
        $display("    %0d cycles, scan waited %0d cycles for rd_ready, partition held %0d cycles by fix_ready and %0d by flag_wr_ready",
                 core_cycle - pass_begin, scan_held, fix_held, flag_held);
      end
      pass_begin <= core_cycle;
      scan_held <= 0;
      fix_held <= 0;
      flag_held <= 0;
    end
    if (dut.u_core.pass_start) begin
      $display("  pass %0d starts at core cycle %0d", dut.u_core.pass_number, core_cycle);
    end
    if (dut.u_core.block_decoded) begin
      $display("  block decoded at core cycle %0d", core_cycle);
    end
  end

endmodule
