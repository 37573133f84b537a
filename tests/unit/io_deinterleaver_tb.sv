// Input deinterleaver testbench

`timescale 1ns/1ps

module io_deinterleaver_tb;

  localparam int ROWS = 136;
  localparam int COLUMNS = 120;
  localparam int SYMBOLS = 16560;
  localparam int BIS_SYMBOLS = 240;

  logic        core_clk;
  logic        rc_clk;
  logic        rst_n;
  logic        ctrl_rc_reset;
  logic        ctrl_host_reset;
  logic        ctrl_decoder_reset;
  logic        core_rst_n;
  logic        decoder_rst_n;
  logic        rc_rst_n;
  logic        host_rst_n;

  logic [7:0]  rc_data;
  logic        rc_erasure;
  logic        rc_valid;
  logic        rc_block_start;

  logic        fill_ready;
  logic        fill_buffer;
  logic        fill_claim;
  logic        fill_done;
  logic        fill_abort;
  logic        ev_overflow;
  logic        ev_cut_block;
  logic        ev_long_block;

  logic        dil_bank_wr_valid;
  logic [1:0]  dil_bank_wr_bank;
  logic [9:0]  dil_bank_wr_addr;
  logic [1:0]  dil_bank_wr_lane;
  logic [7:0]  dil_bank_wr_symbol;
  logic        dil_flag_wr_valid;
  logic [9:0]  dil_flag_wr_addr;
  logic [31:0] dil_flag_wr_data;
  logic [31:0] dil_flag_wr_mask;
  logic        dil_bis_wr_valid;
  logic [7:0]  dil_bis_wr_addr;
  logic        dil_bis_wr_lane;
  logic [7:0]  dil_bis_wr_symbol;

  bit          corrupt;
  int          errors;

  hawfinch_reset_control u_reset_control (
    .core_clk           (core_clk),
    .rc_clk             (rc_clk),
    .host_clk           (core_clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .ctrl_rc_reset      (ctrl_rc_reset),
    .ctrl_host_reset    (ctrl_host_reset),
    .ctrl_decoder_reset (ctrl_decoder_reset),
    .core_rst_n         (core_rst_n),
    .decoder_rst_n      (decoder_rst_n),
    .rc_rst_n           (rc_rst_n),
    .host_rst_n         (host_rst_n)
  );

  hawfinch_deinterleaver dut (
    .rc_clk             (rc_clk),
    .rc_rst_n           (rc_rst_n),
    .rc_data            (rc_data),
    .rc_erasure         (rc_erasure),
    .rc_valid           (rc_valid),
    .rc_block_start     (rc_block_start),
    .core_clk           (core_clk),
    .decoder_rst_n      (decoder_rst_n),
    .fill_ready         (fill_ready),
    .fill_buffer        (fill_buffer),
    .fill_claim         (fill_claim),
    .fill_done          (fill_done),
    .fill_abort         (fill_abort),
    .ev_overflow        (ev_overflow),
    .ev_cut_block       (ev_cut_block),
    .ev_long_block      (ev_long_block),
    .dil_bank_wr_valid  (dil_bank_wr_valid),
    .dil_bank_wr_bank   (dil_bank_wr_bank),
    .dil_bank_wr_addr   (dil_bank_wr_addr),
    .dil_bank_wr_lane   (dil_bank_wr_lane),
    .dil_bank_wr_symbol (dil_bank_wr_symbol),
    .dil_flag_wr_valid  (dil_flag_wr_valid),
    .dil_flag_wr_addr   (dil_flag_wr_addr),
    .dil_flag_wr_data   (dil_flag_wr_data),
    .dil_flag_wr_mask   (dil_flag_wr_mask),
    .dil_bis_wr_valid   (dil_bis_wr_valid),
    .dil_bis_wr_addr    (dil_bis_wr_addr),
    .dil_bis_wr_lane    (dil_bis_wr_lane),
    .dil_bis_wr_symbol  (dil_bis_wr_symbol)
  );

  // Run the clocks
  initial begin
    core_clk = 1'b0;
    forever #5ns core_clk = ~core_clk;
  end

  initial begin
    rc_clk = 1'b0;
    #2.9ns;
    forever #6.25ns rc_clk = ~rc_clk;
  end

  // Give every block its own content
  int sent_block;

  function automatic logic [31:0] mix(input int block, input int kind, input int index);
    logic [31:0] value;
    value = block * 32'h9E37_79B9 + kind * 32'h85EB_CA6B + index * 32'hC2B2_AE35;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value;
  endfunction

  function automatic logic [7:0] block_symbol(input int block, input int row, input int column);
    return mix(block, 0, row * COLUMNS + column) >> 8;
  endfunction

  function automatic logic block_erasure(input int block, input int row, input int column);
    return mix(block, 1, row * COLUMNS + column) % 10 == 0;
  endfunction

  function automatic logic [7:0] block_bis(input int block, input int p);
    return mix(block, 2, p) >> 8;
  endfunction

  task automatic new_block();
    sent_block++;
  endtask

  // Model the buffers and the pass controller's part in filling them
  typedef enum int {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_FULL
  } buffer_state_t;

  buffer_state_t buffer_state [2];
  int            buffer_block [2];
  logic [31:0]   banks [2][4][1024];
  logic [31:0]   flags [1024];
  logic [15:0]   bis [256];
  int            filling;
  int            claims;
  int            dones;
  int            aborts;
  int            overflows;
  int            cuts;
  int            longs;
  int            bank_writes;
  int            checked_blocks;
  bit            keep_full;

  // Fill a claimed buffer with garbage so that no stale content can pass
  task automatic scramble(input int buffer);
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 1024; address++) begin
        banks[buffer][bank][address] = $urandom;
      end
    end
    for (int address = 512 * buffer; address < 512 * buffer + 512; address++) begin
      flags[address] = $urandom;
    end
    for (int address = 128 * buffer; address < 128 * buffer + 128; address++) begin
      bis[address] = 16'($urandom);
    end
  endtask

  // Compare a filled buffer with the block that was sent
  task automatic check_buffer(input int buffer);
    int bad;
    int block;
    block = buffer_block[buffer];
    bad = 0;
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        int tile_row;
        int tile_column;
        int bank;
        int address;
        int lane;
        int flag_address;
        int flag_bit;
        logic [7:0] stored;
        tile_row = row / 2;
        tile_column = column / 2;
        bank = (tile_row + tile_column) % 4;
        address = 15 * tile_row + tile_column / 4;
        lane = 2 * (row % 2) + column % 2;
        stored = banks[buffer][bank][address][8*lane +: 8];
        if (corrupt && checked_blocks == 1 && row == 77 && column == 31) begin
          stored = ~stored;
        end
        if (stored !== block_symbol(block, row, column)) begin
          bad++;
          if (bad < 5) begin
            $display("ERROR: buffer %0d symbol (%0d, %0d) is %h, sent %h", buffer, row, column, stored,
                     block_symbol(block, row, column));
          end
        end
        flag_address = 512 * buffer + 15 * (row / 4) + column / 8;
        flag_bit = 8 * (row % 4) + column % 8;
        if (flags[flag_address][flag_bit] !== block_erasure(block, row, column)) begin
          bad++;
          if (bad < 5) begin
            $display("ERROR: buffer %0d flag (%0d, %0d) is %b, sent %b", buffer, row, column,
                     flags[flag_address][flag_bit], block_erasure(block, row, column));
          end
        end
      end
    end
    for (int p = 0; p < BIS_SYMBOLS; p++) begin
      int codeword;
      int index;
      logic [7:0] stored;
      codeword = p % 6;
      index = p / 6;
      stored = bis[128 * buffer + 20 * codeword + index / 2][8*(index % 2) +: 8];
      if (stored !== block_bis(block, p)) begin
        bad++;
        if (bad < 5) begin
          $display("ERROR: buffer %0d burst-indicator symbol %0d is %h, sent %h", buffer, p, stored, block_bis(block, p));
        end
      end
    end
    if (bad != 0) begin
      errors++;
      $display("ERROR: buffer %0d has %0d wrong entries", buffer, bad);
    end
    checked_blocks++;
  endtask

  always @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      fill_ready <= 1'b0;
      fill_buffer <= 1'b0;
      filling <= -1;
    end else begin
      // Take fill_done before a fill_claim of the same cycle
      if (fill_done) begin
        if (filling < 0) begin
          errors++;
          $display("ERROR: fill_done with no buffer filling");
        end else begin
          check_buffer(filling);
          buffer_state[filling] <= keep_full ? BUFFER_FULL : BUFFER_FREE;
        end
        filling <= -1;
        dones++;
      end
      if (ev_cut_block && filling >= 0) begin
        buffer_block[filling] <= sent_block;
      end
      if (fill_abort) begin
        if (filling >= 0) begin
          buffer_state[filling] <= BUFFER_FREE;
        end
        filling <= -1;
        aborts++;
      end
      if (fill_claim) begin
        if (buffer_state[fill_buffer] != BUFFER_FREE || !fill_ready) begin
          errors++;
          $display("ERROR: fill_claim of buffer %0d, which is not free", fill_buffer);
        end
        buffer_state[fill_buffer] <= BUFFER_FILLING;
        filling <= int'(fill_buffer);
        buffer_block[fill_buffer] <= sent_block;
        scramble(int'(fill_buffer));
        claims++;
      end
      if (!keep_full) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
          if (buffer_state[buffer] == BUFFER_FULL) begin
            buffer_state[buffer] <= BUFFER_FREE;
          end
        end
      end

      // Offer a free buffer, the lowest first
      if (buffer_state[0] == BUFFER_FREE && !(fill_claim && fill_buffer == 1'b0)) begin
        fill_ready <= 1'b1;
        fill_buffer <= 1'b0;
      end else if (buffer_state[1] == BUFFER_FREE && !(fill_claim && fill_buffer == 1'b1)) begin
        fill_ready <= 1'b1;
        fill_buffer <= 1'b1;
      end else begin
        fill_ready <= 1'b0;
      end
    end
  end

  // Apply the memory writes
  always @(posedge core_clk) begin
    if (dil_bank_wr_valid) begin
      if (filling < 0) begin
        errors++;
        $display("ERROR: bank write with no buffer filling");
      end else begin
        banks[filling][dil_bank_wr_bank][dil_bank_wr_addr][8*dil_bank_wr_lane +: 8] <= dil_bank_wr_symbol;
      end
      bank_writes++;
    end
    if (dil_flag_wr_valid) begin
      if (filling < 0) begin
        errors++;
        $display("ERROR: flag write with no buffer filling");
      end else if (int'(dil_flag_wr_addr[9]) != filling || dil_flag_wr_addr[8:0] > 509) begin
        errors++;
        $display("ERROR: flag write to address %0d while buffer %0d fills", dil_flag_wr_addr, filling);
      end
      if ($countones(dil_flag_wr_mask) != 4 || (dil_flag_wr_data & ~dil_flag_wr_mask) != 0) begin
        errors++;
        $display("ERROR: flag write mask %h data %h", dil_flag_wr_mask, dil_flag_wr_data);
      end
      flags[dil_flag_wr_addr] <= (flags[dil_flag_wr_addr] & ~dil_flag_wr_mask) | (dil_flag_wr_data & dil_flag_wr_mask);
    end
    if (dil_bis_wr_valid) begin
      if (filling < 0) begin
        errors++;
        $display("ERROR: burst-indicator write with no buffer filling");
      end else if (int'(dil_bis_wr_addr[7]) != filling) begin
        errors++;
        $display("ERROR: burst-indicator write to address %0d while buffer %0d fills", dil_bis_wr_addr, filling);
      end
      bis[dil_bis_wr_addr][8*dil_bis_wr_lane +: 8] <= dil_bis_wr_symbol;
    end
  end

  // Count the events
  always @(posedge core_clk) begin
    if (ev_overflow) begin
      overflows++;
    end
    if (ev_cut_block) begin
      cuts++;
    end
    if (ev_long_block) begin
      longs++;
    end
  end

  // Send symbols of the current block on the read channel
  // Symbol k of the block is column k div 138: rows 0 to 67, one burst-indicator symbol, rows 68 to 135 and
  // a second burst-indicator symbol.
  task automatic send_symbols(input int first, input int count, input bit with_start, input int valid_percent);
    for (int k = first; k < first + count; k++) begin
      int column;
      int position;
      @(posedge rc_clk);
      while ($urandom_range(99) >= valid_percent) begin
        rc_valid <= #1ns 1'b0;
        rc_data <= #1ns 8'($urandom);
        rc_block_start <= #1ns ($urandom_range(1) == 0);
        @(posedge rc_clk);
      end
      column = k / 138;
      position = k % 138;
      rc_valid <= #1ns 1'b1;
      rc_block_start <= #1ns (with_start && k == first);
      if (position == 68) begin
        rc_data <= #1ns block_bis(sent_block, 2 * column);
        rc_erasure <= #1ns 1'($urandom);
      end else if (position == 137) begin
        rc_data <= #1ns block_bis(sent_block, 2 * column + 1);
        rc_erasure <= #1ns 1'($urandom);
      end else begin
        rc_data <= #1ns block_symbol(sent_block, (position < 68) ? position : position - 1, column);
        rc_erasure <= #1ns block_erasure(sent_block, (position < 68) ? position : position - 1, column);
      end
    end
    @(posedge rc_clk);
    rc_valid <= #1ns 1'b0;
    rc_block_start <= #1ns 1'b0;
  endtask

  // Send symbols with no block start
  task automatic send_stray(input int count);
    for (int k = 0; k < count; k++) begin
      @(posedge rc_clk);
      rc_valid <= #1ns 1'b1;
      rc_block_start <= #1ns 1'b0;
      rc_data <= #1ns 8'($urandom);
      rc_erasure <= #1ns 1'b1;
    end
    @(posedge rc_clk);
    rc_valid <= #1ns 1'b0;
  endtask

  task automatic settle();
    repeat (40) @(posedge core_clk);
  endtask

  // Compare event counts with what a scenario must give
  task automatic expect_counts(input string scenario, input int claim, input int done, input int abort, input int overflow,
                               input int cut, input int long_block);
    settle();
    if (claims != claim || dones != done || aborts != abort || overflows != overflow || cuts != cut || longs != long_block) begin
      errors++;
      $display("ERROR: %s: claims %0d done %0d abort %0d overflow %0d cut %0d long %0d, expected %0d %0d %0d %0d %0d %0d",
               scenario, claims, dones, aborts, overflows, cuts, longs, claim, done, abort, overflow, cut, long_block);
    end
    $display("%s done: claims %0d, done %0d, abort %0d, overflow %0d, cut %0d, long %0d, %0d blocks checked", scenario,
             claims, dones, aborts, overflows, cuts, longs, checked_blocks);
  endtask

  task automatic zero_counts();
    claims = 0;
    dones = 0;
    aborts = 0;
    overflows = 0;
    cuts = 0;
    longs = 0;
  endtask

  int open_cycles;

  initial begin
    corrupt = $test$plusargs("corrupt");
    errors = 0;
    sent_block = 0;
    checked_blocks = 0;
    bank_writes = 0;
    keep_full = 0;
    zero_counts();
    rc_valid = 1'b0;
    rc_block_start = 1'b0;
    rc_data = '0;
    rc_erasure = 1'b0;
    ctrl_rc_reset = 1'b0;
    ctrl_host_reset = 1'b0;
    ctrl_decoder_reset = 1'b0;
    rst_n = 1'b0;
    #150ns;
    rst_n = 1'b1;
    #300ns;

    // Send whole blocks, at full rate and with gaps
    new_block();
    send_symbols(0, SYMBOLS, 1, 100);
    new_block();
    send_symbols(0, SYMBOLS, 1, 70);
    new_block();
    send_symbols(0, SYMBOLS, 1, 97);
    expect_counts("whole blocks", 3, 3, 0, 0, 0, 0);

    // Cut a block with a new block start
    zero_counts();
    new_block();
    send_symbols(0, 5000, 1, 100);
    new_block();
    send_symbols(0, SYMBOLS, 1, 90);
    expect_counts("cut block", 1, 1, 0, 0, 1, 0);

    // Send stray symbols after a block
    zero_counts();
    send_stray(25);
    settle();
    send_stray(3);
    new_block();
    send_symbols(0, SYMBOLS, 1, 100);
    send_stray(1);
    expect_counts("long block", 1, 1, 0, 0, 0, 2);

    // Find no free buffer
    zero_counts();
    keep_full = 1;
    new_block();
    send_symbols(0, SYMBOLS, 1, 100);
    new_block();
    send_symbols(0, SYMBOLS, 1, 100);
    new_block();
    send_symbols(0, SYMBOLS, 1, 100);
    expect_counts("overflow", 2, 2, 0, 1, 0, 0);
    keep_full = 0;
    settle();
    new_block();
    send_symbols(0, SYMBOLS, 1, 100);
    expect_counts("after overflow", 3, 3, 0, 1, 0, 0);

    // Reset the read-channel interface in mid-block
    zero_counts();
    new_block();
    send_symbols(0, 7000, 1, 100);
    ctrl_rc_reset = 1'b1;
    #1000ns;
    ctrl_rc_reset = 1'b0;
    @(posedge rc_rst_n);
    send_symbols(0, 500, 1, 100);
    settle();
    new_block();
    send_symbols(0, SYMBOLS, 1, 100);
    expect_counts("read-channel reset", 2, 1, 1, 0, 0, 0);

    // Start a block in the first cycle that the port is open after a reset
    // A block that starts while the port is still closed is dropped whole, with no event.
    zero_counts();
    new_block();
    send_symbols(0, 4000, 1, 100);
    ctrl_rc_reset = 1'b1;
    #1000ns;
    ctrl_rc_reset = 1'b0;
    @(posedge rc_rst_n);
    open_cycles = 0;
    while (!dut.u_rc_fifo.write_up) begin
      @(posedge rc_clk);
      open_cycles++;
    end
    $display("read-channel port open %0d rc_clk cycles after the reset ends", open_cycles);
    if (open_cycles > 8) begin
      errors++;
      $display("ERROR: the read-channel port took %0d cycles to open", open_cycles);
    end
    new_block();
    send_symbols(0, SYMBOLS, 1, 100);
    expect_counts("block at port opening", 2, 1, 1, 0, 0, 0);

    // Reset the decoder in mid-block
    zero_counts();
    new_block();
    send_symbols(0, 9000, 1, 100);
    ctrl_decoder_reset = 1'b1;
    #1000ns;
    ctrl_decoder_reset = 1'b0;
    settle();
    new_block();
    send_symbols(0, SYMBOLS, 1, 100);
    expect_counts("decoder reset", 2, 1, 0, 0, 0, 0);

    // Reset the chip in mid-block
    zero_counts();
    new_block();
    send_symbols(0, 3000, 1, 100);
    rst_n = 1'b0;
    #150ns;
    rst_n = 1'b1;
    settle();
    new_block();
    send_symbols(0, SYMBOLS, 1, 100);
    expect_counts("chip reset", 2, 1, 0, 0, 0, 0);

    $display("%0d blocks checked, %0d bank writes", checked_blocks, bank_writes);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
