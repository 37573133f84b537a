// Hawfinch-ECC chip testbench

`timescale 1ns / 1ps

module hawfinch_tb;

  // Block and limits
  localparam int BLOCK_SYMBOLS = 16560;
  localparam int DRAIN_WORDS = 6600;
  localparam int TURNAROUND_LIMIT = 20700;
  localparam int PASS_LIMIT = 2300;
  localparam int PASS_ZERO_ALLOWANCE = 300;

  // Case storage
  localparam int MAX_SYMBOLS = 131072;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_BLOCKS = 32;
  localparam int MAX_INSTANCES = 256;

  // Registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h03;
  localparam logic [6:0] REG_RESULT = 7'h04;
  localparam logic [6:0] REG_CORRECTED = 7'h05;
  localparam logic [6:0] REG_FAILED = 7'h06;
  localparam logic [6:0] REG_DROPPED = 7'h07;
  localparam logic [6:0] REG_REVISION = 7'h08;
  localparam logic [15:0] ID_VALUE = 16'h4845;
  localparam logic [15:0] REVISION_VALUE = 16'h0300;

  localparam int ST_OVERFLOW = 0;
  localparam int ST_CUT_BLOCK = 1;
  localparam int ST_LONG_BLOCK = 2;
  localparam int ST_DRAIN_ABANDONED = 3;
  localparam int ST_BLOCK_DECODED = 4;
  localparam int ST_BLOCK_DRAINED = 5;
  localparam int ST_BLOCK_FAILED = 6;
  localparam int ST_BLOCK_UNVERIFIED = 7;
  localparam logic [15:0] STATUS_BITS = 16'h00ff;
  localparam logic [15:0] ERROR_BITS = 16'h000f;
  localparam logic [15:0] EVENT_BITS = 16'h00cf;
  localparam logic [15:0] DRAIN_BITS = 16'h00e0;
  localparam logic [1:0] RESULT_UNVERIFIED = 2'd2;
  localparam logic [1:0] RESULT_FAILED = 2'd3;

  localparam logic [15:0] CONTROL_RC = 16'h0001;
  localparam logic [15:0] CONTROL_HOST = 16'h0002;
  localparam logic [15:0] CONTROL_DECODER = 16'h0004;

  // Pin timing
  localparam realtime RC_PERIOD = 12.5;
  localparam realtime HOST_PERIOD = 10.014;
  localparam realtime SPI_HALF = 25.0;
  localparam realtime SPI_LEAD = 30.0;
  localparam realtime SPI_GAP = 50.0;
  localparam realtime LAUNCH = 2.0;
  localparam realtime RESET_MIN = 150.0;
  localparam realtime CROSSING_WINDOW = 200.0;
  localparam realtime TEST_PERIOD = 50.0;

  // Host ready modes
  localparam int HOST_READY = 0;
  localparam int HOST_STALLED = 1;
  localparam int HOST_RANDOM = 2;

  // Pins
  logic core_clk = 1'b0;
  // Start rst_n high and pull it low at once, so that every asynchronous reset sees its falling edge
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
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
  logic host_ready = 1'b1;
  logic spi_sclk = 1'b0;
  // Start selected and deselect with the first reset, so that the frame logic's reset (rst_n and
  // spi_cs_n high) sees a falling edge in simulation too
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;

  hawfinch_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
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
    .host_ready(host_ready),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  // Run settings
  string test_name = "workload";
  realtime core_period = 10.0;
  int seed = 1;

  // Report and stop
  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (at %0.1f ns, run %s)", reason, $realtime, test_name);
    $error("%s", reason);
    $finish;
  endtask

  task automatic note(input string message);
    $display("%10.1f ns  %s: %s", $realtime, test_name, message);
  endtask

  // Count core_clk periods between two pin events, rounding up
  function automatic int core_cycles(input realtime first, input realtime last);
    return int'($ceil((last - first) / core_period - 0.001));
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial forever #(RC_PERIOD / 2.0) rc_clk = ~rc_clk;

  // Start host_clk a quarter period late. Its period is 0.14% long, so its phase against
  // core_clk sweeps a whole period every 7 us.
  initial begin
    #(HOST_PERIOD / 4.0);
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  // Case files
  logic [11:0] case_symbols [MAX_SYMBOLS];
  logic [16:0] case_words [MAX_WORDS];
  logic [64:0] case_status [MAX_BLOCKS];
  int symbol_count = 0;
  int word_count = 0;
  int block_count = 0;
  int block_first [MAX_BLOCKS];
  int block_end [MAX_BLOCKS];
  int block_words [MAX_BLOCKS];

  // Read a case. Unread entries keep a value that no line can give, which counts the lines.
  task automatic load_case(input string name);
    string stem;
    int drained_blocks;

    stem = {"tests/cases/", name};
    foreach (case_symbols[k]) case_symbols[k] = 12'hfff;
    foreach (case_words[k]) case_words[k] = 17'h10000;
    foreach (case_status[k]) case_status[k] = {1'b1, 64'h0};
    $readmemh({stem, ".in.hex"}, case_symbols);
    $readmemh({stem, ".out.hex"}, case_words);
    $readmemh({stem, ".status.hex"}, case_status);

    symbol_count = 0;
    while (symbol_count < MAX_SYMBOLS && case_symbols[symbol_count] != 12'hfff) symbol_count++;
    word_count = 0;
    while (word_count < MAX_WORDS && !case_words[word_count][16]) word_count++;
    if (symbol_count == 0) fail({"no symbols read from ", stem, ".in.hex"});
    if (symbol_count == MAX_SYMBOLS) fail({stem, ".in.hex is larger than the testbench store"});

    // Find the blocks
    block_count = 0;
    for (int k = 0; k < symbol_count; k++) begin
      if (case_symbols[k][11:10] != 2'b00) fail($sformatf("%s.in.hex line %0d is not a symbol", stem, k + 1));
      if (case_symbols[k][9]) begin
        if (block_count == MAX_BLOCKS) fail({stem, " has more blocks than the testbench store"});
        if (block_count > 0) block_end[block_count - 1] = k;
        block_first[block_count] = k;
        block_count++;
      end
    end
    if (block_count == 0) fail({stem, ".in.hex holds no block start"});
    block_end[block_count - 1] = symbol_count;

    // Place each drained block's words
    drained_blocks = 0;
    for (int b = 0; b < block_count; b++) begin
      if (case_status[b][64]) fail($sformatf("%s.status.hex has %0d lines for %0d blocks", stem, b, block_count));
      if (case_status[b][5]) begin
        block_words[b] = -1;
      end else begin
        block_words[b] = drained_blocks * DRAIN_WORDS;
        drained_blocks++;
      end
    end
    if (!case_status[block_count][64]) fail({stem, ".status.hex has more lines than blocks"});
    if (word_count != drained_blocks * DRAIN_WORDS)
      fail($sformatf("%s.out.hex has %0d words, %0d expected", stem, word_count, drained_blocks * DRAIN_WORDS));
    note($sformatf("case %s: %0d symbols, %0d blocks, %0d drained words", name, symbol_count, block_count,
                   word_count));
  endtask

  function automatic bit block_whole(input int block);
    return block_end[block] - block_first[block] >= BLOCK_SYMBOLS;
  endfunction

  function automatic int block_passes(input int block);
    return int'(case_status[block][4:2]);
  endfunction

  function automatic logic [15:0] expected_result(input int block, input int number);
    return {8'(number), 3'b000, case_status[block][4:2], case_status[block][1:0]};
  endfunction

  // Block instances, one for every block start sent
  int instance_count = 0;
  int instance_block [MAX_INSTANCES];
  int instance_number [MAX_INSTANCES];
  realtime instance_last_symbol [MAX_INSTANCES];
  realtime instance_decoded [MAX_INSTANCES];
  realtime instance_last_word [MAX_INSTANCES];
  logic [63:0] instance_status [MAX_INSTANCES];

  int drain_queue [$];
  int decode_queue [$];
  int drain_position = 0;
  int drained_count = 0;
  int drained_since_reset = 0;
  int drained_list [MAX_INSTANCES];
  int last_drained = -1;
  int host_words = 0;
  realtime last_word_time = 0.0;

  task automatic new_instance(input int block, output int id);
    if (instance_count == MAX_INSTANCES) fail("more block instances than the testbench store");
    id = instance_count;
    instance_count++;
    instance_block[id] = block;
    instance_number[id] = -1;
    instance_last_symbol[id] = 0.0;
    instance_decoded[id] = 0.0;
    instance_last_word[id] = 0.0;
    instance_status[id] = case_status[block][63:0];
  endtask

  function automatic logic [15:0] instance_result(input int id);
    return {8'(instance_number[id]), 3'b000, instance_status[id][4:2], instance_status[id][1:0]};
  endfunction

  // Added errors
  // Each row of ERROR_ROWS gets eight errors and fails in pass 1, so each column of ERROR_COLUMNS
  // holds 16 wrong flagged symbols in pass 2 and fills a whole bank of 16 correction slots
  // (Hawfinch-ECC specification, section Chien search and Forney evaluation). Row 1 is the last
  // root of every such search and row 93 the eleventh. ERASED_ROWS take ten wrong erasures each
  // in the row pairs scanned just before row 93, so that row 93's search ends after the clean rows
  // 92, 94 and 95 of its flag word are decided, and its failure must still flag it for pass 2. On
  // the host case's clean block the reference model gives VERIFIED after three passes, with 228
  // corrections.
  localparam int ERROR_ROWS [16] = '{129, 128, 121, 120, 113, 112, 105, 104, 97, 96, 93, 89, 88, 81, 80, 1};
  localparam int ERROR_COLUMNS [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
  localparam int ERASED_ROWS [10] = '{22, 23, 90, 91, 56, 57, 124, 125, 24, 25};
  localparam int ERASED_COLUMNS [10] = '{10, 18, 26, 34, 42, 50, 58, 66, 74, 82};
  localparam int ADDED_CORRECTED = 228;
  localparam int ADDED_PASSES = 3;

  // A column search tests row 135 - 4m - p at position p of its cycle m (Hawfinch-ECC specification,
  // section Chien search and Forney evaluation), and each root takes the next free slot. Every row of
  // POSITION_ROWS lies 4m + 1 below row 135, so position 1 finds every root of a column of
  // POSITION_COLUMNS and writes slots 0 to 15 in turn. The rows fail in pass 1 as above. On the basic
  // case's block 0 the reference model gives VERIFIED after three passes, with 128 corrections.
  localparam int POSITION_ROWS [16] = '{118, 114, 110, 106, 102, 98, 94, 90, 86, 82, 78, 74, 70, 66, 62, 58};
  localparam int POSITION_COLUMNS [8] = '{100, 101, 102, 103, 104, 105, 106, 107};
  localparam int POSITION_CORRECTED = 128;
  localparam int POSITION_PASSES = 3;

  // Each row of STALL_ROWS fails in pass 1 as above, so each column of ERROR_COLUMNS holds 16 wrong flagged
  // symbols and makes 16 corrections in pass 2. Rows 2k and 2k + 1 share a word of the decoding buffer, and
  // where the first of them is issued at once, the second waits for the distributor's interlock while the
  // corrections behind it queue up. The queue then passes 8, fix_ready falls and the partition's correction
  // output stalls with corrections waiting behind it (11 queued in a probe of the RTL). On the blocks case's
  // block 0 the reference model gives VERIFIED after three passes, with 128 corrections
  // (tests/mutants/stall_block.py).
  localparam int STALL_ROWS [16] = '{135, 134, 115, 114, 111, 110, 81, 78, 64, 57, 45, 44, 25, 24, 21, 20};
  localparam int STALL_CORRECTED = 128;
  localparam int STALL_PASSES = 3;

  // Every row of SLOW_EARLY_ROWS, SLOW_MIDDLE_ROWS and SLOW_LAST_ROWS takes six errors and fails in pass 1,
  // and the block needs all six passes. Pass 2 corrects the SLOW_FIRST_COLUMNS, which leaves each early row
  // five errors for pass 3. That leaves each of SLOW_MIDDLE_COLUMNS six or seven for pass 4, which leaves
  // each middle row one for pass 5. The last rows keep six errors in SLOW_LAST_COLUMNS, so they fail in
  // pass 5 too, and pass 6 corrects them with the 16 failed rows as erasures. Passes 1 to 4 each fail more
  // rows or columns than the next pass takes as erasures, so passes 2 to 5 run without flags. On the SPI
  // case's clean block 0 the reference model gives UNVERIFIED after six passes, with 186 corrections, none
  // failed and every error corrected.
  localparam int SLOW_FIRST_COLUMNS [4] = '{3, 17, 31, 45};
  localparam int SLOW_MIDDLE_COLUMNS [8] = '{6, 20, 34, 48, 62, 76, 90, 104};
  localparam int SLOW_LAST_COLUMNS [11] = '{9, 19, 29, 39, 49, 59, 69, 79, 89, 99, 109};
  localparam int SLOW_EARLY_ROWS [4] = '{7, 39, 71, 103};
  localparam int SLOW_MIDDLE_ROWS [11] = '{5, 17, 29, 41, 53, 65, 77, 89, 101, 113, 125};
  localparam int SLOW_LAST_ROWS [16] = '{2, 10, 18, 26, 34, 42, 50, 58, 66, 74, 82, 90, 98, 106, 114, 122};
  localparam int SLOW_CORRECTED = 186;
  localparam int SLOW_PASSES = 6;

  // Pattern for the next block sent: 1 fills a bank, 2 places every root at position 1, 3 stalls the output,
  // 4 ends UNVERIFIED
  int add_errors_next = 0;
  int added_errors_instance = -1;
  int added_errors_pattern = 0;

  // Symbol k of the stream XORed with this gives what is sent
  function automatic logic [9:0] added_error(input int id, input int k);
    int column;
    int place;
    int row;
    bit error_row;
    bit error_column;
    bit erased_row;
    bit erased_column;
    logic [9:0] pattern;
    if (id < 0 || id != added_errors_instance) return 10'h0;
    k = k - block_first[instance_block[id]];
    if (k < 0 || k >= BLOCK_SYMBOLS) return 10'h0;
    column = k / 138;
    place = k % 138;
    if (place == 68 || place == 137) return 10'h0;
    row = (place < 68) ? place : place - 1;
    error_row = 1'b0;
    error_column = 1'b0;
    erased_row = 1'b0;
    erased_column = 1'b0;
    if (added_errors_pattern == 2) begin
      foreach (POSITION_ROWS[i]) error_row |= (row == POSITION_ROWS[i]);
      foreach (POSITION_COLUMNS[i]) error_column |= (column == POSITION_COLUMNS[i]);
    end else if (added_errors_pattern == 3) begin
      foreach (STALL_ROWS[i]) error_row |= (row == STALL_ROWS[i]);
      foreach (ERROR_COLUMNS[i]) error_column |= (column == ERROR_COLUMNS[i]);
    end else if (added_errors_pattern == 4) begin
      // Deal the errors of each layer to its columns in turn
      error_row = 1'b1;
      foreach (SLOW_EARLY_ROWS[i]) begin
        if (row != SLOW_EARLY_ROWS[i]) continue;
        error_column |= (column == SLOW_FIRST_COLUMNS[i]);
        for (int j = 0; j < 5; j++) error_column |= (column == SLOW_MIDDLE_COLUMNS[(5 * i + j + 7) % 8]);
      end
      foreach (SLOW_MIDDLE_ROWS[i]) begin
        if (row != SLOW_MIDDLE_ROWS[i]) continue;
        error_column |= (column == SLOW_LAST_COLUMNS[i]);
        for (int j = 0; j < 5; j++) error_column |= (column == SLOW_MIDDLE_COLUMNS[(5 * i + j) % 8]);
      end
      foreach (SLOW_LAST_ROWS[i]) begin
        if (row != SLOW_LAST_ROWS[i]) continue;
        for (int j = 0; j < 6; j++) error_column |= (column == SLOW_LAST_COLUMNS[(6 * i + j) % 11]);
      end
    end else begin
      foreach (ERROR_ROWS[i]) error_row |= (row == ERROR_ROWS[i]);
      foreach (ERROR_COLUMNS[i]) error_column |= (column == ERROR_COLUMNS[i]);
      foreach (ERASED_ROWS[i]) erased_row |= (row == ERASED_ROWS[i]);
      foreach (ERASED_COLUMNS[i]) erased_column |= (column == ERASED_COLUMNS[i]);
    end
    pattern = 10'((row * 37 + column * 11) % 255 + 1);
    if (error_row && error_column) return pattern;
    if (erased_row && erased_column) return 10'h100 | pattern;
    return 10'h0;
  endfunction

  // The case block must be clean, so that every added error is one correction
  task automatic add_errors(input int id, input int pattern);
    int block;
    block = instance_block[id];
    if (case_status[block][31:16] != 16'h0 || case_status[block][4:0] != 5'b01001)
      fail($sformatf("block %0d of the case is not clean and cannot take added errors", block));
    added_errors_instance = id;
    added_errors_pattern = pattern;
    case (pattern)
      2: begin
        instance_status[id][31:16] = 16'(POSITION_CORRECTED);
        instance_status[id][4:2] = 3'(POSITION_PASSES);
      end
      3: begin
        instance_status[id][31:16] = 16'(STALL_CORRECTED);
        instance_status[id][4:2] = 3'(STALL_PASSES);
      end
      4: begin
        instance_status[id][31:16] = 16'(SLOW_CORRECTED);
        instance_status[id][4:2] = 3'(SLOW_PASSES);
        instance_status[id][1:0] = RESULT_UNVERIFIED;
      end
      default: begin
        instance_status[id][31:16] = 16'(ADDED_CORRECTED);
        instance_status[id][4:2] = 3'(ADDED_PASSES);
      end
    endcase
  endtask

  // Read channel. Inputs change LAUNCH after the rc_clk edge, as the board delays allow.
  int rc_pending_last = -1;
  bit rc_edge_taken = 1'b0;
  realtime rc_stop_time = 1.0e9;
  int rc_symbols_sent = 0;
  bit rc_driven = 1'b0;

  task automatic rc_edge();
    if (rc_edge_taken) begin
      rc_edge_taken = 1'b0;
    end else begin
      @(posedge rc_clk);
      if (rc_pending_last >= 0) begin
        instance_last_symbol[rc_pending_last] = $realtime;
        rc_pending_last = -1;
      end
    end
  endtask

  task automatic rc_drive(input logic [9:0] symbol, input bit valid);
    rc_edge();
    #(LAUNCH);
    rc_valid = valid;
    {rc_block_start, rc_erasure, rc_data} = symbol;
    rc_driven = 1'b1;
    if (valid) rc_symbols_sent++;
  endtask

  // Drop rc_valid in every cycle that no task drives, so that a symbol is never repeated. A run
  // that drives the pins on core_clk in test mode sets rc_on_core_clk.
  bit rc_on_core_clk = 1'b0;

  always @(posedge rc_clk) begin
    #(LAUNCH + 0.5);
    if (!rc_driven && !rc_on_core_clk) rc_valid = 1'b0;
    rc_driven = 1'b0;
  end

  // Idle cycles carry random pins, block start included, which rc_valid at 0 must mask
  task automatic rc_idle(input int cycles);
    repeat (cycles) rc_drive(10'($urandom), 1'b0);
  endtask

  // A stoppable stream ends before the first symbol that would be taken at or after
  // rc_stop_time, leaving that edge for the caller's next symbol
  task automatic rc_send(input int first, input int last, input int gap_percent, input int id,
                         input bit stoppable);
    int last_of_block;
    last_of_block = (id >= 0) ? block_first[instance_block[id]] + BLOCK_SYMBOLS - 1 : -1;
    for (int k = first; k < last; k++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) rc_drive(10'($urandom), 1'b0);
      if (stoppable) begin
        rc_edge();
        rc_edge_taken = 1'b1;
        if ($realtime + RC_PERIOD >= rc_stop_time) return;
      end
      rc_drive(case_symbols[k][9:0] ^ added_error(id, k), 1'b1);
      if (k == last_of_block) rc_pending_last = id;
    end
  endtask

  task automatic rc_send_stray(input int count);
    repeat (count) rc_drive({1'b0, 9'($urandom)}, 1'b1);
  endtask

  // Send one block of the case, with any stray symbols that follow it
  task automatic send_block(input int block, input bit drains, input int gap_percent, output int id);
    new_instance(block, id);
    if (add_errors_next != 0) begin
      add_errors(id, add_errors_next);
      add_errors_next = 0;
      note($sformatf("block %0d carries added errors for %0d corrections", block, instance_status[id][31:16]));
    end
    if (drains) begin
      if (!block_whole(block)) fail($sformatf("block %0d of the case is not whole and cannot drain", block));
      drain_queue.push_back(id);
      if (decode_timing) decode_queue.push_back(id);
    end
    note($sformatf("sending block %0d", block));
    rc_send(block_first[block], block_end[block], gap_percent, id, 1'b0);
  endtask

  // Send the first count symbols of a block
  task automatic send_partial(input int block, input int count);
    int id;
    new_instance(block, id);
    note($sformatf("sending %0d symbols of block %0d", count, block));
    rc_send(block_first[block], block_first[block] + count, 0, -1, 1'b0);
  endtask

  // Host ready, launched LAUNCH after the host_clk edge
  int host_mode = HOST_READY;

  initial forever begin
    @(posedge host_clk);
    #(LAUNCH);
    case (host_mode)
      HOST_READY: host_ready = 1'b1;
      HOST_STALLED: host_ready = 1'b0;
      default: if ($urandom_range(99) < 30) host_ready = ($urandom_range(99) < 60);
    endcase
  end

  // Host monitor. A word launched on one host_clk_out edge transfers on the next, so the
  // pins are read at the falling edge between the two. The chip launches a word on edge n
  // only after sampling host_ready at 1 on edge n-1, so a transfer on edge k needs
  // host_ready sampled at 1 on edge k-2.
  logic seen_valid = 1'b0;
  logic seen_last = 1'b0;
  logic seen_ready = 1'b0;
  logic seen_reset = 1'b0;
  logic [15:0] seen_data = 16'h0;
  bit monitor_armed = 1'b0;
  logic ready_sampled [3] = '{1'b0, 1'b0, 1'b0};
  bit host_discard = 1'b0;
  bit host_quiet = 1'b0;
  string host_quiet_reason = "";
  int discarded_words = 0;
  int mid_drain_count = 0;
  int mid_drain_previous [MAX_INSTANCES];

  // Count wrong symbols rather than stop at the first, for a run that judges them after the drain
  bit count_wrong = 1'b0;
  int wrong_symbols = 0;
  string first_wrong = "";

  always @(negedge host_clk_out) begin
    seen_valid = host_valid;
    seen_last = host_last;
    seen_data = host_data;
    seen_ready = host_ready;
    seen_reset = !rst_n;
  end

  always @(posedge host_clk_out) begin
    if (!monitor_armed) seen_valid = 1'b0;
    ready_sampled[2] = ready_sampled[1];
    ready_sampled[1] = ready_sampled[0];
    ready_sampled[0] = seen_ready;
    if (seen_reset && seen_valid !== 1'b0) fail("host_valid not 0 while rst_n is low");
    if (seen_valid === 1'b1) host_transfer(seen_data, seen_last);
    seen_valid = 1'b0;
  end

  task automatic host_transfer(input logic [15:0] data, input logic last);
    int id;
    int block;
    logic [15:0] expected;

    if (host_discard) begin
      discarded_words++;
      return;
    end
    if (host_quiet) fail({"host word transferred while ", host_quiet_reason});
    if (ready_sampled[2] !== 1'b1) fail("host word transferred without host_ready sampled at 1 two edges before");
    if (drain_queue.size() == 0) fail($sformatf("unexpected host word %04h, no block is due", data));
    id = drain_queue[0];
    block = instance_block[id];
    expected = case_words[block_words[block] + drain_position][15:0];
    if (data !== expected) begin
      if (!count_wrong)
        fail($sformatf("block %0d word %0d is %04h, expected %04h", block, drain_position, data, expected));
      if (wrong_symbols == 0)
        first_wrong = $sformatf("block %0d word %0d is %04h, expected %04h", block, drain_position, data, expected);
      wrong_symbols += int'(data[15:8] !== expected[15:8]) + int'(data[7:0] !== expected[7:0]);
    end
    if (last !== (drain_position == DRAIN_WORDS - 1))
      fail($sformatf("block %0d word %0d has host_last %0b", block, drain_position, last));
    host_words++;
    drain_position++;
    last_word_time = $realtime;
    if (drain_position == DRAIN_WORDS / 2) begin
      mid_drain_previous[mid_drain_count] = last_drained;
      mid_drain_count++;
    end
    if (drain_position == DRAIN_WORDS) begin
      void'(drain_queue.pop_front());
      drain_position = 0;
      instance_last_word[id] = $realtime;
      instance_number[id] = drained_since_reset;
      drained_since_reset++;
      drained_list[drained_count] = id;
      drained_count++;
      last_drained = id;
      note($sformatf("block %0d drained as block %0d since reset, %0d words checked", block,
                     instance_number[id], DRAIN_WORDS));
    end
  endtask

  // Cut the drain at the head of the queue when a reset's setting frame reaches edge 24.
  // Words in the next crossing window are discarded, and none may move after it until
  // the reset is over.
  bit spi_cuts_drain = 1'b0;

  task automatic cut_drain();
    int id;
    if (drain_queue.size() == 0) fail("no drain in progress to cut");
    id = drain_queue.pop_front();
    note($sformatf("cutting the drain of block %0d after %0d words", instance_block[id], drain_position));
    drain_position = 0;
    discarded_words = 0;
    host_discard = 1'b1;
    fork
      begin
        #(CROSSING_WINDOW);
        host_discard = 1'b0;
        host_quiet = 1'b1;
        if (discarded_words > 0) note($sformatf("%0d words discarded after the reset frame", discarded_words));
      end
    join_none
  endtask

  task automatic clear_expectations();
    drain_queue.delete();
    decode_queue.delete();
    drain_position = 0;
    drained_since_reset = 0;
    last_drained = -1;
    rc_pending_last = -1;
  endtask

  // SPI master, mode 0. spi_miso changes on a rising edge and is read just before the next.
  semaphore spi_lock = new(1);
  realtime spi_tail = SPI_HALF;
  realtime spi_ready_time = 0.0;
  realtime spi_last_edge = 0.0;
  int spi_frames = 0;

  task automatic spi_shift(input logic [39:0] mosi_bits, input int bits, output logic [39:0] miso_bits);
    if ($realtime < spi_ready_time) #(spi_ready_time - $realtime);
    if (spi_miso !== 1'b0) fail("spi_miso not 0 between frames");
    miso_bits = '0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_bits[bits - 1];
    #(SPI_LEAD);
    for (int i = 0; i < bits; i++) begin
      miso_bits = {miso_bits[38:0], spi_miso};
      spi_sclk = 1'b1;
      if (i < bits - 1) begin
        #(SPI_HALF);
        spi_sclk = 1'b0;
        spi_mosi = mosi_bits[bits - 2 - i];
        #(SPI_HALF);
      end
    end
    spi_last_edge = $realtime;
    if (spi_cuts_drain) begin
      spi_cuts_drain = 1'b0;
      cut_drain();
    end

    // Close the frame: spi_cs_n rises spi_tail after the last edge
    if (spi_tail < SPI_HALF) begin
      #(spi_tail);
      spi_cs_n = 1'b1;
      #(SPI_HALF - spi_tail);
      spi_sclk = 1'b0;
      spi_ready_time = $realtime + SPI_GAP - (SPI_HALF - spi_tail);
    end else begin
      #(SPI_HALF);
      spi_sclk = 1'b0;
      #(spi_tail - SPI_HALF);
      spi_cs_n = 1'b1;
      spi_ready_time = $realtime + SPI_GAP;
    end
    spi_mosi = 1'b0;
    spi_frames++;
  endtask

  task automatic spi_write_frame(input logic [6:0] address, input logic [15:0] data);
    logic [39:0] miso_bits;
    spi_shift({16'h0, 1'b1, address, data}, 24, miso_bits);
    if (miso_bits[23:0] !== 24'h0) fail($sformatf("spi_miso not 0 in a write frame (%06h)", miso_bits[23:0]));
  endtask

  task automatic spi_read_frame(input logic [6:0] address, output logic [15:0] data);
    logic [39:0] miso_bits;
    spi_shift({8'h0, 1'b0, address, 24'h0}, 32, miso_bits);
    if (miso_bits[31:16] !== 16'h0)
      fail($sformatf("read of %02h: spi_miso not 0 up to edge 16 (%04h)", address, miso_bits[31:16]));
    if ($isunknown(miso_bits[15:0])) fail($sformatf("read of %02h: spi_miso unknown", address));
    data = miso_bits[15:0];
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    spi_lock.get();
    spi_write_frame(address, data);
    spi_lock.put();
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_lock.get();
    spi_read_frame(address, data);
    spi_lock.put();
  endtask

  // Wait until the last frame's access has crossed, and irq has followed it
  task automatic wait_access();
    realtime settled;
    settled = spi_last_edge + CROSSING_WINDOW + 3.0 * core_period;
    if ($realtime < settled) #(settled - $realtime);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
  endtask

  // Same checks for a caller that holds spi_lock
  task automatic expect_frame(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read_frame(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
  endtask

  task automatic write_expect_irq(input logic [6:0] address, input logic [15:0] data, input logic expected,
                                  input string what);
    spi_write_frame(address, data);
    expect_irq(expected, what);
  endtask

  task automatic expect_status(input logic [15:0] expected, input logic [15:0] mask, input string what);
    logic [15:0] value;
    spi_read(REG_STATUS, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS reads %04h, expected %04h in bits %04h", what, value, expected, mask));
  endtask

  task automatic expect_irq(input logic expected, input string what);
    wait_access();
    if (irq !== expected) fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
  endtask

  task automatic expect_reset_values(input string what);
    expect_register(REG_ID, ID_VALUE, what);
    expect_register(REG_CONTROL, 16'h0, what);
    expect_register(REG_STATUS, 16'h0, what);
    expect_register(REG_IRQ_ENABLE, 16'h0, what);
    expect_register(REG_RESULT, 16'h0, what);
    expect_register(REG_CORRECTED, 16'h0, what);
    expect_register(REG_FAILED, 16'h0, what);
    expect_register(REG_DROPPED, 16'h0, what);
    if (irq !== 1'b0) fail({what, ": irq high"});
  endtask

  // Result registers after every drained block. block_failed_kept leaves block_failed set for
  // the checks at the end of the failure run.
  bit register_checks = 1'b1;
  bit block_failed_kept = 1'b0;
  bit meet_armed = 1'b0;
  bit irq_claimed = 1'b0;
  int checked_count = 0;

  initial forever begin
    int id;
    wait (checked_count < drained_count);
    id = drained_list[checked_count];
    if (register_checks) check_result_registers(id);
    checked_count++;
  end

  task automatic check_result_registers(input int id);
    logic [15:0] status;
    logic [15:0] result;
    logic [15:0] corrected;
    logic [15:0] failed;
    logic [15:0] expected;
    int block;
    int polls;

    block = instance_block[id];
    expected = instance_result(id);
    spi_lock.get();
    polls = 0;
    do begin
      spi_read_frame(REG_STATUS, status);
      polls++;
      if (status[ST_BLOCK_FAILED] && !status[ST_BLOCK_DRAINED] && !block_failed_kept)
        fail($sformatf("block %0d: STATUS.block_failed set before block_drained (STATUS %04h)", block, status));
      if (status[ST_BLOCK_UNVERIFIED] && !status[ST_BLOCK_DRAINED])
        fail($sformatf("block %0d: STATUS.block_unverified set before block_drained (STATUS %04h)", block, status));
      if (!status[ST_BLOCK_DRAINED] && polls == 3) fail("STATUS.block_drained not set after host_last");
    end while (!status[ST_BLOCK_DRAINED]);
    if (status[ST_BLOCK_FAILED] !== (instance_status[id][1:0] == RESULT_FAILED || block_failed_kept) ||
        status[ST_BLOCK_UNVERIFIED] !== (instance_status[id][1:0] == RESULT_UNVERIFIED) || status[15:8] !== 8'h00)
      fail($sformatf("block %0d: STATUS %04h with block_drained, result code %0d", block, status,
                     instance_status[id][1:0]));
    spi_read_frame(REG_RESULT, result);
    spi_read_frame(REG_CORRECTED, corrected);
    spi_read_frame(REG_FAILED, failed);
    spi_write_frame(REG_STATUS, block_failed_kept ? DRAIN_BITS & ~16'(1 << ST_BLOCK_FAILED) : DRAIN_BITS);
    spi_lock.put();

    if (result !== expected)
      fail($sformatf("block %0d: RESULT %04h, expected %04h", block, result, expected));
    if (corrected !== instance_status[id][31:16])
      fail($sformatf("block %0d: CORRECTED %0d, expected %0d", block, corrected, instance_status[id][31:16]));
    if (failed !== instance_status[id][47:32])
      fail($sformatf("block %0d: FAILED %0d, expected %0d", block, failed, instance_status[id][47:32]));
    note($sformatf("block %0d: RESULT %04h, CORRECTED %0d, FAILED %0d, as the model gives", block, result,
                   corrected, failed));
  endtask

  // A STATUS bit kept alone, with no block left: its interrupt and its clear
  task automatic check_kept_bit(input int number, input string name);
    logic [15:0] kept;
    logic [15:0] others;
    string what;
    kept = 16'(1 << number);
    others = STATUS_BITS & ~kept;
    what = {name, " kept"};
    note({"checking ", name, " and its interrupt"});
    spi_lock.get();
    expect_frame(REG_STATUS, kept, what);

    // Interrupt from its IRQ_ENABLE bit alone
    write_expect_irq(REG_IRQ_ENABLE, 16'h0000, 1'b0, {what, ", no bit enabled"});
    write_expect_irq(REG_IRQ_ENABLE, kept, 1'b1, $sformatf("%s, bit %0d enabled", what, number));
    write_expect_irq(REG_IRQ_ENABLE, others, 1'b0, {what, ", every other bit enabled"});
    write_expect_irq(REG_IRQ_ENABLE, ~kept, 1'b0, $sformatf("%s, every bit but %0d written", what, number));
    expect_frame(REG_IRQ_ENABLE, others, $sformatf("%s, every bit but %0d written", what, number));
    write_expect_irq(REG_IRQ_ENABLE, kept, 1'b1, $sformatf("%s, bit %0d enabled again", what, number));

    // Only a 1 in its place clears it
    write_expect_irq(REG_STATUS, 16'h0000, 1'b1, {what, ", STATUS written with 0"});
    expect_frame(REG_STATUS, kept, {what, ", STATUS written with 0"});
    write_expect_irq(REG_STATUS, ~kept, 1'b1, $sformatf("%s, STATUS written with every bit but %0d", what, number));
    expect_frame(REG_STATUS, kept, $sformatf("%s, STATUS written with every bit but %0d", what, number));
    write_expect_irq(REG_STATUS, kept, 1'b0, $sformatf("%s, STATUS bit %0d written with 1", what, number));
    expect_frame(REG_STATUS, 16'h0000, $sformatf("%s, STATUS bit %0d written with 1", what, number));
    write_expect_irq(REG_IRQ_ENABLE, 16'h0000, 1'b0, {what, ", IRQ_ENABLE cleared"});
    spi_lock.put();
  endtask

  // Event and clear in one cycle (Hawfinch-ECC interface, section Where requests meet). The failed
  // block's block_decoded is kept set, and irq shows it and block_failed. A write of 1 to
  // block_decoded and the three drain bits must reach STATUS in the cycle that sets block_drained
  // and block_failed. Then irq never falls: an earlier write leaves it low until block_failed is
  // set, and a later one (or a clear that wins) leaves it low with block_failed clear.
  // Edge 24 of the write stands MEET_CYCLES core periods after the host_last transfer, at the same
  // phase of core_clk, so that the two requests cross into core_clk alike. With one cycle less
  // irq falls for a cycle, and with one more block_failed is cleared.
  localparam int MEET_CYCLES = 2;
  localparam int MEET_WORDS = 320;
  bit meet_watch = 1'b0;
  int meet_falls = 0;
  realtime meet_fall_time = 0.0;

  always @(negedge irq) begin
    if (meet_watch) begin
      meet_falls++;
      meet_fall_time = $realtime;
    end
  end

  task automatic meet_block_failed();
    int id;
    realtime last_time;
    realtime access_time;
    realtime start;
    logic [15:0] status;

    // Wait for the failed block's drain to near its end
    forever begin
      @(posedge host_clk_out);
      #(0.1);
      if (drain_queue.size() > 0 && instance_status[drain_queue[0]][1:0] == RESULT_FAILED &&
          drain_position >= DRAIN_WORDS - MEET_WORDS)
        break;
    end
    id = drain_queue[0];
    if (!irq_claimed || irq !== 1'b1) fail("block_decoded of the failed block was not kept for the meeting");
    spi_lock.get();

    // host_ready stays at 1, so the words follow one per host_clk period
    last_time = last_word_time + (DRAIN_WORDS - drain_position) * HOST_PERIOD;
    access_time = last_time + MEET_CYCLES * core_period;
    spi_write_frame(REG_IRQ_ENABLE, 16'(1 << ST_BLOCK_DECODED) | 16'(1 << ST_BLOCK_FAILED));
    start = access_time - (SPI_LEAD + 23.0 * 2.0 * SPI_HALF);
    if ($realtime > start || start < spi_ready_time) fail("no time left to place the write that meets block_failed");
    #(start - $realtime);
    meet_falls = 0;
    meet_watch = 1'b1;
    spi_write_frame(REG_STATUS, 16'(1 << ST_BLOCK_DECODED) | DRAIN_BITS);
    wait_access();
    meet_watch = 1'b0;
    if (drained_count == 0 || drained_list[drained_count - 1] != id)
      fail("the failed block did not drain before the meeting was judged");
    if (instance_last_word[id] < last_time - 0.5 || instance_last_word[id] > last_time + 0.5)
      fail($sformatf("host_last transferred at %0.3f ns, expected at %0.3f ns", instance_last_word[id], last_time));
    spi_read_frame(REG_STATUS, status);
    note($sformatf("write of 1 to STATUS bits 7:4 with edge 24 %0d core cycles after host_last: STATUS %04h, %0d irq falls",
                   MEET_CYCLES, status, meet_falls));
    if (meet_falls != 0 && status[ST_BLOCK_FAILED])
      fail($sformatf("the clearing write reached STATUS before block_failed was set (irq fell at %0.1f ns)",
                     meet_fall_time));
    if (!status[ST_BLOCK_FAILED])
      fail($sformatf("block_failed cleared by a write that met its event, or came after it (STATUS %04h, irq fell at %0.1f ns)",
                     status, meet_fall_time));
    if (status !== (16'(1 << ST_BLOCK_DRAINED) | 16'(1 << ST_BLOCK_FAILED)))
      fail($sformatf("STATUS reads %04h after a clearing write that met block_drained and block_failed, expected %04h",
                     status, 16'(1 << ST_BLOCK_DRAINED) | 16'(1 << ST_BLOCK_FAILED)));

    // Keep block_failed for the end of the run and hand irq back to the decode timing
    block_failed_kept = 1'b1;
    spi_write_frame(REG_IRQ_ENABLE, 16'(1 << ST_BLOCK_DECODED));
    expect_irq(1'b0, "decode timing after the meeting");
    irq_claimed = 1'b0;
    spi_lock.put();
  endtask

  // The same meeting for block_unverified in the SPI run, whose UNVERIFIED block keeps block_decoded set
  // with IRQ_ENABLE bits 4 and 7 set. Halfway through the drain block_unverified must still be clear.
  task automatic meet_block_unverified(input int id);
    realtime last_time;
    realtime start;
    logic [15:0] status;
    logic [15:0] expected;

    wait_drain_position(id, DRAIN_WORDS / 2, 30000, "drain of the UNVERIFIED block");
    spi_read(REG_STATUS, status);
    if (status[ST_BLOCK_UNVERIFIED] || !status[ST_BLOCK_DECODED])
      fail($sformatf("STATUS reads %04h halfway through the UNVERIFIED block's drain", status));
    wait_drain_position(id, DRAIN_WORDS - MEET_WORDS, 10000, "end of the UNVERIFIED block's drain");
    if (irq !== 1'b1) fail("block_decoded of the UNVERIFIED block was not kept for the meeting");

    // Place edge 24 of the clearing write as for block_failed
    spi_lock.get();
    last_time = last_word_time + (DRAIN_WORDS - drain_position) * HOST_PERIOD;
    start = last_time + MEET_CYCLES * core_period - (SPI_LEAD + 23.0 * 2.0 * SPI_HALF);
    if ($realtime > start || start < spi_ready_time)
      fail("no time left to place the write that meets block_unverified");
    #(start - $realtime);
    meet_falls = 0;
    meet_watch = 1'b1;
    spi_write_frame(REG_STATUS, 16'(1 << ST_BLOCK_DECODED) | DRAIN_BITS);
    wait_access();
    meet_watch = 1'b0;
    if (drained_count == 0 || drained_list[drained_count - 1] != id)
      fail("the UNVERIFIED block did not drain before the meeting was judged");
    if (instance_last_word[id] < last_time - 0.5 || instance_last_word[id] > last_time + 0.5)
      fail($sformatf("host_last transferred at %0.3f ns, expected at %0.3f ns", instance_last_word[id], last_time));
    spi_read_frame(REG_STATUS, status);
    spi_lock.put();

    // Judge as for block_failed
    note($sformatf("write of 1 to STATUS bits 7:4 with edge 24 %0d core cycles after host_last: STATUS %04h, %0d irq falls",
                   MEET_CYCLES, status, meet_falls));
    if (meet_falls != 0 && status[ST_BLOCK_UNVERIFIED])
      fail($sformatf("the clearing write reached STATUS before block_unverified was set (irq fell at %0.1f ns)",
                     meet_fall_time));
    if (!status[ST_BLOCK_UNVERIFIED])
      fail($sformatf("block_unverified cleared by a write that met its event or came later (STATUS %04h, irq fell at %0.1f ns)",
                     status, meet_fall_time));
    expected = 16'(1 << ST_BLOCK_DRAINED) | 16'(1 << ST_BLOCK_UNVERIFIED);
    if ((status & 16'hfff0) !== expected)
      fail($sformatf("STATUS reads %04h after a clearing write that met block_unverified, expected %04h in bits 15:4",
                     status, expected));
  endtask

  // Halfway through a drain the result registers still describe the block before
  bit mid_drain_checks = 1'b0;
  int mid_checked = 0;

  initial forever begin
    int previous;
    logic [15:0] result;
    logic [15:0] corrected;
    logic [15:0] failed;
    wait (mid_checked < mid_drain_count);
    previous = mid_drain_previous[mid_checked];
    mid_checked++;
    if (mid_drain_checks) begin
      spi_lock.get();
      spi_read_frame(REG_RESULT, result);
      spi_read_frame(REG_CORRECTED, corrected);
      spi_read_frame(REG_FAILED, failed);
      spi_lock.put();
      if (previous < 0) begin
        if ({result, corrected, failed} !== 48'h0) fail("result registers not 0 during the first drain");
      end else if (result !== instance_result(previous) || corrected !== instance_status[previous][31:16] ||
                   failed !== instance_status[previous][47:32]) begin
        fail($sformatf("result registers changed before host_last (RESULT %04h)", result));
      end
    end
  end

  // Decode time from the block_decoded interrupt, which must be the only enabled bit
  bit decode_timing = 1'b0;
  int decoded_count = 0;

  initial forever begin
    int id;
    logic [15:0] status;
    @(posedge irq);
    if (decode_timing && !irq_claimed) begin
      if (decode_queue.size() == 0) fail("block_decoded interrupt with no block to decode");
      id = decode_queue.pop_front();
      instance_decoded[id] = $realtime;
      decoded_count++;
      note($sformatf("block %0d decoded, %0d cycles after its last symbol", instance_block[id],
                     core_cycles(instance_last_symbol[id], instance_decoded[id])));
      spi_lock.get();
      spi_read_frame(REG_STATUS, status);
      if (!status[ST_BLOCK_DECODED] || (status & ERROR_BITS) != 16'h0)
        fail($sformatf("irq high with STATUS %04h", status));
      if (meet_armed && instance_status[id][1:0] == RESULT_FAILED) begin
        // Keep block_decoded for the meeting at this block's host_last
        meet_armed = 1'b0;
        irq_claimed = 1'b1;
      end else begin
        spi_write_frame(REG_STATUS, 16'(1 << ST_BLOCK_DECODED));
        wait_access();
        if (irq !== 1'b0) fail("irq still high after block_decoded was cleared");
      end
      spi_lock.put();
    end
  end

  // Waits with time-outs
  task automatic wait_drained(input int count, input int cycles, input string what);
    realtime deadline;
    deadline = $realtime + cycles * core_period;
    while (drained_count < count || checked_count < count) begin
      if ($realtime > deadline)
        fail($sformatf("%s: %0d of %0d blocks drained after %0d cycles", what, drained_count, count, cycles));
      #(100.0);
    end
  endtask

  task automatic wait_drain_position(input int id, input int words, input int cycles, input string what);
    realtime deadline;
    deadline = $realtime + cycles * core_period;
    while (drain_queue.size() == 0 || drain_queue[0] != id || drain_position < words) begin
      if ($realtime > deadline) fail({what, ": the drain did not get there"});
      #(20.0);
    end
  endtask

  task automatic wait_irq(input int cycles, input string what);
    realtime deadline;
    deadline = $realtime + cycles * core_period;
    while (irq !== 1'b1) begin
      if ($realtime > deadline) fail({what, ": no interrupt"});
      #(10.0);
    end
  endtask

  task automatic idle_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Resets. spi_cs_n stays high for 50 ns after rst_n rises.
  task automatic pulse_rst_n(input realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    clear_expectations();
    spi_ready_time = $realtime + SPI_GAP;
  endtask

  // Judge the host pins only once every clock has run under reset
  task automatic start_chip();
    note($sformatf("core_clk %0.3f ns, rc_clk %0.3f ns, host_clk %0.3f ns", core_period, RC_PERIOD, HOST_PERIOD));
    #(1.0);
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #(49.0);
    monitor_armed = 1'b1;
    pulse_rst_n(200.0);
    idle_core(10);
  endtask

  // Hold a soft reset for the shortest time that SPI allows: the clearing frame follows
  // the setting frame at once. It is over a crossing window after the clearing frame.
  task automatic soft_reset(input logic [15:0] bits, input string what);
    note({"soft reset: ", what});
    spi_lock.get();
    spi_write_frame(REG_CONTROL, bits);
    spi_write_frame(REG_CONTROL, 16'h0);
    spi_lock.put();
  endtask

  task automatic wait_soft_reset_over();
    realtime over;
    over = spi_last_edge + CROSSING_WINDOW;
    if ($realtime < over) #(over - $realtime);
  endtask

  // Stream runs: the case's blocks back to back at the full line rate with host_ready at 1.
  // The throughput limits hold only while no four consecutive pairs of the scan order hold
  // more than four codewords that need decoding, which the workload and burst cases keep
  // to, so the other cases report their times without a limit. The failure case is sent
  // in the order 1, 0, 2: its block 0 runs six passes over every column, and block 2 would
  // find no free buffer behind it.
  task automatic run_stream(input string name, input bit limits);
    int id;
    int worst_turnaround;
    int worst_pass;
    int order [$];

    load_case(name);
    start_chip();
    spi_write(REG_IRQ_ENABLE, 16'(1 << ST_BLOCK_DECODED));
    decode_timing = 1'b1;
    mid_drain_checks = 1'b1;
    host_mode = HOST_READY;

    for (int b = 0; b < block_count; b++) order.push_back(b);
    if (name == "failure") begin
      order = '{1, 0, 2};
      meet_armed = 1'b1;
      fork
        meet_block_failed();
      join_none
    end
    foreach (order[i]) begin
      // Put every root of basic block 0 at search position 1
      if (name == "basic" && order[i] == 0) add_errors_next = 2;
      send_block(order[i], 1'b1, 0, id);
    end
    rc_idle(1);
    note("every block sent");
    wait_drained(block_count, 30000, "last block");
    if (decoded_count != block_count)
      fail($sformatf("%0d block_decoded interrupts for %0d blocks", decoded_count, block_count));
    if (name == "failure") begin
      if (meet_armed || irq_claimed || !block_failed_kept) fail("the meeting of block_failed and its clear did not run");
      decode_timing = 1'b0;
      check_kept_bit(ST_BLOCK_FAILED, "block_failed");
      block_failed_kept = 1'b0;
    end

    // Throughput. Each block is decoded as soon as its last symbol arrives, so its decode
    // time is that of its passes. pass_cycles is the mean pass of a block, as the interrupt
    // allows it to be measured at the pins; the heavy workload block fails half its
    // codewords in each of its six passes, so there the mean is also the longest pass.
    worst_turnaround = 0;
    worst_pass = 0;
    for (int i = 0; i < instance_count; i++) begin
      int block;
      int turnaround;
      int decode;
      int passes;
      int pass;
      block = instance_block[i];
      turnaround = core_cycles(instance_last_symbol[i], instance_last_word[i]);
      decode = core_cycles(instance_last_symbol[i], instance_decoded[i]);
      passes = int'(instance_status[i][4:2]);
      pass = (decode - PASS_ZERO_ALLOWANCE + passes - 1) / passes;
      note($sformatf("block %0d: %0d passes, decode_cycles %0d, pass_cycles %0d, turnaround_cycles %0d", block,
                     passes, decode, pass, turnaround));
      if (limits && turnaround > TURNAROUND_LIMIT)
        fail($sformatf("block %0d: turnaround %0d cycles, limit %0d", block, turnaround, TURNAROUND_LIMIT));
      if (limits && decode > PASS_ZERO_ALLOWANCE + PASS_LIMIT * passes)
        fail($sformatf("block %0d: decode %0d cycles for %0d passes, limit %0d", block, decode, passes,
                       PASS_ZERO_ALLOWANCE + PASS_LIMIT * passes));
      if (turnaround > worst_turnaround) worst_turnaround = turnaround;
      if (pass > worst_pass) worst_pass = pass;
    end
    if (limits) begin
      $display("FIGURE turnaround_cycles %0d", worst_turnaround);
      $display("FIGURE pass_cycles %0d", worst_pass);
    end

    // Nothing dropped or flagged
    expect_status(16'h0, STATUS_BITS, "after the stream");
    expect_register(REG_DROPPED, 16'h0, "after the stream");
  endtask

  // Host run: random backpressure and a block dropped for want of a buffer
  task automatic run_host();
    int id;

    load_case("host");
    start_chip();
    spi_write(REG_IRQ_ENABLE, 16'(1 << ST_OVERFLOW));

    // Fill both buffers with the host stalled, the second block with added errors
    host_mode = HOST_STALLED;
    send_block(1, 1'b1, 0, id);
    add_errors_next = 1;
    send_block(0, 1'b1, 0, id);

    // The next block start finds no free buffer
    send_partial(1, 500);
    rc_idle(1);
    wait_irq(100, "block start with both buffers held");
    expect_status(16'(1 << ST_OVERFLOW), EVENT_BITS, "overflow");
    expect_register(REG_DROPPED, 16'h1, "overflow");
    spi_write(REG_STATUS, 16'(1 << ST_OVERFLOW));
    expect_irq(1'b0, "overflow cleared");
    if (host_words != 0) fail("words transferred while host_ready was low");
    note("overflow flagged, DROPPED is 1");

    // Drain both under backpressure
    host_mode = HOST_RANDOM;
    wait_drained(2, 60000, "blocks under backpressure");
    expect_status(16'h0, EVENT_BITS, "after the drains");
    expect_register(REG_DROPPED, 16'h1, "after the drains");
  endtask

  // Block boundaries, with random idle cycles in the read channel
  task automatic run_blocks();
    int id;

    load_case("blocks");
    start_chip();
    host_mode = HOST_READY;

    // Cut short after 5,000 symbols, then a whole block
    send_block(2, 1'b0, 3, id);
    send_block(3, 1'b1, 3, id);
    rc_idle(1);
    expect_status(16'(1 << ST_CUT_BLOCK), EVENT_BITS, "block cut short");
    spi_write(REG_STATUS, 16'(1 << ST_CUT_BLOCK));

    // Stray symbols set long_block once for their block
    rc_send_stray(20);
    rc_idle(20);
    expect_status(16'(1 << ST_LONG_BLOCK), EVENT_BITS, "stray symbols");
    spi_write(REG_STATUS, 16'(1 << ST_LONG_BLOCK));
    rc_send_stray(40);
    rc_idle(20);
    expect_status(16'h0, EVENT_BITS, "long_block once per block");

    // A block after the strays, with 20 strays of its own
    send_block(4, 1'b1, 3, id);
    rc_idle(20);
    expect_status(16'(1 << ST_LONG_BLOCK), EVENT_BITS, "stray symbols of the case");
    spi_write(REG_STATUS, 16'(1 << ST_LONG_BLOCK));
    wait_drained(2, 40000, "blocks after the cut and the strays");
    expect_status(16'h0, EVENT_BITS, "after the blocks");
    expect_register(REG_DROPPED, 16'h0, "after the blocks");

    // Stall the correction output with the clean block 0
    add_errors_next = 3;
    send_block(0, 1'b1, 0, id);
    rc_idle(1);
    wait_drained(3, 40000, "block with added errors that stall the correction output");
    expect_status(16'h0, EVENT_BITS, "after the stalled corrections");
  endtask

  // SPI registers
  task automatic run_spi();
    logic [15:0] raised;
    logic [15:0] value;
    logic [39:0] miso_bits;
    int id;

    load_case("spi");

    // First frame as soon as rst_n allows
    start_chip();
    expect_register(REG_ID, ID_VALUE, "first frame after rst_n");
    note("frames right after rst_n");
    pulse_rst_n(RESET_MIN);
    expect_register(REG_ID, ID_VALUE, "first frame 50 ns after rst_n");
    pulse_rst_n(RESET_MIN);
    spi_write(REG_IRQ_ENABLE, 16'h002a);
    expect_register(REG_IRQ_ENABLE, 16'h002a, "write 50 ns after rst_n");
    spi_write(REG_IRQ_ENABLE, 16'h0000);

    // Reset values, the revision and unmapped addresses
    note("reset values");
    expect_reset_values("reset values");
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION");
    expect_register(7'h09, 16'h0, "unmapped address");
    expect_register(7'h55, 16'h0, "unmapped address");
    expect_register(7'h7f, 16'h0, "unmapped address");

    // Read and write, read-only and unmapped writes
    note("writes");
    spi_write(REG_IRQ_ENABLE, 16'hffff);
    expect_register(REG_IRQ_ENABLE, STATUS_BITS, "IRQ_ENABLE written with ones");
    spi_write(REG_IRQ_ENABLE, 16'h0015);
    expect_register(REG_IRQ_ENABLE, 16'h0015, "IRQ_ENABLE");
    spi_write(REG_CONTROL, 16'hffff);
    expect_register(REG_CONTROL, 16'h0007, "CONTROL written with ones");
    spi_write(REG_CONTROL, 16'h0000);
    expect_register(REG_CONTROL, 16'h0000, "CONTROL cleared");
    spi_write(REG_ID, 16'hffff);
    spi_write(REG_RESULT, 16'hffff);
    spi_write(REG_CORRECTED, 16'hffff);
    spi_write(REG_FAILED, 16'hffff);
    spi_write(REG_DROPPED, 16'hffff);
    spi_write(REG_REVISION, ~REVISION_VALUE);
    spi_write(7'h09, 16'hffff);
    spi_write(7'h7f, 16'hffff);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_RESULT, 16'h0, "RESULT after a write");
    expect_register(REG_CORRECTED, 16'h0, "CORRECTED after a write");
    expect_register(REG_FAILED, 16'h0, "FAILED after a write");
    expect_register(REG_DROPPED, 16'h0, "DROPPED after a write");
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION after a write of its complement");
    expect_register(7'h09, 16'h0, "unmapped address after a write");
    expect_register(7'h7f, 16'h0, "unmapped address after a write");
    expect_register(REG_STATUS, 16'h0, "STATUS after the writes");
    expect_register(REG_IRQ_ENABLE, 16'h0015, "IRQ_ENABLE after the other writes");

    // Back to back, spi_cs_n rising right after the last edge and high for 50 ns
    note("frames back to back");
    spi_tail = 0.5;
    spi_write(REG_IRQ_ENABLE, 16'h002a);
    expect_register(REG_IRQ_ENABLE, 16'h002a, "read right after a write");
    spi_write(REG_IRQ_ENABLE, 16'h0011);
    spi_write(REG_IRQ_ENABLE, 16'h0022);
    spi_write(REG_CONTROL, 16'h0000);
    expect_register(REG_IRQ_ENABLE, 16'h0022, "two writes back to back");
    expect_register(REG_ID, ID_VALUE, "ID back to back");
    expect_register(REG_ID, ID_VALUE, "ID back to back");
    spi_write(REG_CONTROL, 16'h0005);
    spi_write(REG_CONTROL, 16'h0002);
    expect_register(REG_CONTROL, 16'h0002, "CONTROL back to back");
    spi_write(REG_CONTROL, 16'h0000);
    expect_register(REG_IRQ_ENABLE, 16'h0022, "after frames back to back");
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after frames back to back");
    expect_register(REG_STATUS, 16'h0000, "STATUS after frames back to back");

    // Cut frames do nothing and bits after a frame are ignored
    note("cut and long frames");
    spi_lock.get();
    spi_shift({16'h0, 1'b1, REG_IRQ_ENABLE, 16'h003f}, 23, miso_bits);
    spi_shift({16'h0, 1'b1, REG_CONTROL, 16'h0007}, 23, miso_bits);
    spi_shift({1'b1, REG_IRQ_ENABLE, 16'h0033, 1'b1, REG_CONTROL, 8'h07}, 40, miso_bits);
    if (miso_bits !== 40'h0) fail($sformatf("spi_miso not 0 in a long write frame (%010h)", miso_bits));
    spi_shift({8'h0, 1'b0, REG_ID, 24'h0}, 7, miso_bits);
    spi_shift({1'b0, REG_ID, 32'h0}, 40, miso_bits);
    if (miso_bits[39:24] !== 16'h0 || miso_bits[23:8] !== ID_VALUE || miso_bits[7:0] !== 8'h0)
      fail($sformatf("read of ID in a 40-bit frame gave %010h", miso_bits));
    spi_lock.put();
    expect_register(REG_IRQ_ENABLE, 16'h0033, "after cut frames and a long frame");
    expect_register(REG_CONTROL, 16'h0000, "after a cut CONTROL frame");
    spi_tail = SPI_HALF;
    spi_write(REG_IRQ_ENABLE, 16'h0000);

    // Raise events: a cut block, an UNVERIFIED block that decodes and drains, stray symbols. The clearing
    // write that meets the block's host_last clears block_decoded.
    note("events");
    register_checks = 1'b0;
    spi_write(REG_IRQ_ENABLE, 16'(1 << ST_BLOCK_DECODED) | 16'(1 << ST_BLOCK_UNVERIFIED));
    send_partial(1, 200);
    add_errors_next = 4;
    send_block(0, 1'b1, 0, id);
    rc_send_stray(20);
    rc_idle(1);
    meet_block_unverified(id);
    wait_drained(1, 1000, "UNVERIFIED block of the SPI run");
    raised = 16'(1 << ST_CUT_BLOCK) | 16'(1 << ST_LONG_BLOCK) | 16'(1 << ST_BLOCK_DRAINED) |
             16'(1 << ST_BLOCK_UNVERIFIED);
    expect_register(REG_STATUS, raised, "events of the SPI run");
    expect_register(REG_RESULT, instance_result(id), "RESULT");
    expect_register(REG_CORRECTED, instance_status[id][31:16], "CORRECTED");
    expect_register(REG_FAILED, instance_status[id][47:32], "FAILED");
    expect_register(REG_DROPPED, 16'h0, "DROPPED");

    // Interrupt of each bit alone
    for (int number = 0; number <= ST_BLOCK_UNVERIFIED; number++) begin
      spi_write(REG_IRQ_ENABLE, 16'(1 << number));
      expect_irq(raised[number], $sformatf("IRQ_ENABLE bit %0d alone", number));
    end
    spi_write(REG_IRQ_ENABLE, STATUS_BITS);
    expect_irq(1'b1, "every bit enabled");

    // A write of 0 clears nothing; then clear one bit at a time, back to back with a read, up to
    // block_unverified alone
    spi_write(REG_STATUS, 16'h0000);
    expect_register(REG_STATUS, raised, "write of 0 to STATUS");
    value = raised;
    spi_tail = 0.5;
    for (int number = 0; number < ST_BLOCK_UNVERIFIED; number++) begin
      if (!value[number]) continue;
      spi_write(REG_STATUS, 16'(1 << number));
      value[number] = 1'b0;
      expect_register(REG_STATUS, value, "one bit cleared");
      expect_irq(value != 16'h0, $sformatf("STATUS %04h with every bit enabled", value));
    end
    spi_tail = SPI_HALF;
    check_kept_bit(ST_BLOCK_UNVERIFIED, "block_unverified");
    expect_register(REG_RESULT, instance_result(id), "RESULT after the STATUS writes");
  endtask

  // Soft resets. Each is held while a block arrives and another drains, and the next
  // block starts in the first rc_clk cycle after the reset is over.
  task automatic stream_until_stopped(input int block);
    int id;
    new_instance(block, id);
    note($sformatf("sending block %0d, to be cut by a reset", block));
    rc_send(block_first[block], block_end[block], 0, -1, 1'b1);
    rc_stop_time = 1.0e9;
  endtask

  // A soft reset with a read of CONTROL while it is held, since SPI works throughout. A
  // reset that cuts a drain does so at edge 24 of its setting frame. A reset that stops a
  // stream returns at the end of its clearing frame, so that the stream can end just in
  // time for the next block start to be the first symbol taken after the reset.
  task automatic held_soft_reset(input logic [15:0] bits, input bit cuts_drain, input bit stops_stream,
                                 input string what);
    logic [15:0] value;
    note({"soft reset: ", what});
    host_quiet_reason = {what, " is in reset"};
    spi_lock.get();
    spi_cuts_drain = cuts_drain;
    spi_write_frame(REG_CONTROL, bits);
    spi_read_frame(REG_CONTROL, value);
    if (value !== bits) fail($sformatf("CONTROL reads %04h during a soft reset, expected %04h", value, bits));
    spi_write_frame(REG_CONTROL, 16'h0);
    spi_lock.put();
    fork
      begin
        wait_soft_reset_over();
        host_quiet = 1'b0;
      end
    join_none
    if (stops_stream) rc_stop_time = spi_last_edge + CROSSING_WINDOW;
    else wait_soft_reset_over();
  endtask

  task automatic run_soft_reset();
    int id;
    int victim;
    int light;
    int clean;

    load_case("soft_reset");
    start_chip();
    host_mode = HOST_READY;
    clean = 0;
    light = 1;

    // rc_reset while a block arrives and the one before drains
    send_block(light, 1'b1, 0, victim);
    fork
      stream_until_stopped(clean);
      begin
        wait_drain_position(victim, 1000, 10000, "drain before rc_reset");
        held_soft_reset(CONTROL_RC, 1'b0, 1'b1, "read channel");
      end
    join

    // host_reset while that block arrives and the one before drains
    fork
      send_block(clean, 1'b1, 0, id);
      begin
        wait_drain_position(victim, 3000, 10000, "drain before host_reset");
        expect_status(16'h0, EVENT_BITS, "rc_reset in mid-drain and mid-block");
        held_soft_reset(CONTROL_HOST, 1'b1, 1'b0, "host interface");
        expect_status(16'(1 << ST_DRAIN_ABANDONED), EVENT_BITS, "host_reset in mid-drain and mid-block");
        spi_write(REG_STATUS, 16'(1 << ST_DRAIN_ABANDONED));
      end
    join

    // decoder_reset while a block arrives and the one before drains
    send_block(light, 1'b1, 0, victim);
    fork
      stream_until_stopped(clean);
      begin
        wait_drained(1, 25000, "block after rc_reset and host_reset");
        wait_drain_position(victim, 3000, 25000, "drain before decoder_reset");
        held_soft_reset(CONTROL_DECODER, 1'b1, 1'b1, "decoder");
      end
    join
    send_block(clean, 1'b1, 0, id);
    rc_idle(1);
    expect_status(16'(1 << ST_DRAIN_ABANDONED), EVENT_BITS, "decoder_reset in mid-drain and mid-block");
    spi_write(REG_STATUS, 16'(1 << ST_DRAIN_ABANDONED));
    wait_drained(2, 30000, "block after decoder_reset");
    expect_status(16'h0, EVENT_BITS, "after the soft resets");
    expect_register(REG_CONTROL, 16'h0, "after the soft resets");

    // host_reset held while a block arrives and decodes, so that its drain starts in reset and must wait
    note("soft reset: host interface, held across a whole block");
    host_quiet_reason = "the host interface is in reset";
    spi_write(REG_STATUS, 16'(1 << ST_BLOCK_DECODED));
    spi_write(REG_IRQ_ENABLE, 16'(1 << ST_BLOCK_DECODED));
    spi_write(REG_CONTROL, CONTROL_HOST);
    wait_access();
    host_quiet = 1'b1;
    send_block(clean, 1'b1, 0, id);
    rc_idle(1);
    wait_irq(10000, "block decoded in a host reset");
    spi_write(REG_IRQ_ENABLE, 16'h0);
    idle_core(100);
    expect_status(16'h0, EVENT_BITS, "drain waiting in a host reset");
    spi_write(REG_CONTROL, 16'h0);
    wait_soft_reset_over();
    host_quiet = 1'b0;
    wait_drained(drained_count + 1, 20000, "block decoded in a host reset");
    expect_status(16'h0, EVENT_BITS, "drain after a host reset");
  endtask

  // Shift a frame into the SPI port on core_clk in capture. spi_cs_n is masked in test mode, so the frame
  // starts at the first rising edge after test_mode rises. irq must keep its value up to the frame's access
  // and show its new value from 8 cycles after it.
  task automatic capture_frame(input logic [31:0] bits, input int access_edge, input logic irq_before,
                               input logic irq_after, input string what);
    @(negedge core_clk);
    test_mode = 1'b1;
    for (int number = 1; number <= 40; number++) begin
      spi_mosi = (number <= 32) ? bits[32 - number] : 1'b0;
      @(posedge core_clk);
      #(core_period / 4.0);
      if (host_clk_out !== 1'b1) fail("host_clk_out does not follow core_clk in test mode");
      if (number <= access_edge && irq !== irq_before)
        fail($sformatf("%s: irq is %b at edge %0d, before the access", what, irq, number));
      if (number >= access_edge + 8 && irq !== irq_after)
        fail($sformatf("%s: irq is %b at edge %0d, after the access", what, irq, number));
      @(negedge core_clk);
      #(core_period / 4.0);
      if (host_clk_out !== 1'b0) fail("host_clk_out does not follow core_clk in test mode");
    end
    spi_mosi = 1'b0;
    test_mode = 1'b0;
  endtask

  // Resets at their minimum length from random states
  task automatic random_traffic();
    host_mode = $urandom_range(2);
    if ($urandom_range(1) == 1) spi_write(REG_IRQ_ENABLE, 16'($urandom_range(63)));
    send_partial($urandom_range(1), $urandom_range(40, 1500));
    rc_idle($urandom_range(1, 80));
  endtask

  task automatic run_reset_length();
    realtime func_period;
    bit in_progress;
    logic [15:0] cut;
    int id;

    load_case("reset_length");
    note($sformatf("seed %0d", seed));
    start_chip();

    // Random start: a whole block, with rst_n in a random cycle of its decode or drain
    host_mode = HOST_RANDOM;
    register_checks = 1'b0;
    send_block(1, 1'b1, 0, id);
    rc_idle(1);
    idle_core($urandom_range(0, 10000));
    note("rst_n at its minimum length in a random state");
    pulse_rst_n(RESET_MIN);
    expect_reset_values("rst_n at its minimum length");

    // Each soft reset alone, all three together, and rst_n with all three set. A host
    // reset alone leaves the block in progress for the next block start to cut. The
    // clearing frame follows the setting frame as closely as SPI allows.
    spi_tail = 0.5;
    in_progress = 1'b0;
    for (int round = 0; round < 5; round++) begin
      logic [15:0] bits;
      cut = in_progress ? 16'(1 << ST_CUT_BLOCK) : 16'h0;
      random_traffic();
      if (round == 4) begin
        note("rst_n with every soft reset set");
        spi_write(REG_CONTROL, 16'h0007);
        #(SPI_HALF + 1.0 * $urandom_range(0, 300));
        pulse_rst_n(RESET_MIN);
        expect_reset_values("rst_n with every soft reset set");
        break;
      end
      bits = (round < 3) ? 16'(1 << round) : 16'h0007;
      soft_reset(bits, $sformatf("CONTROL %04h at its minimum length", bits));
      wait_soft_reset_over();
      expect_status(cut, EVENT_BITS, "soft reset in random traffic");
      spi_write(REG_STATUS, EVENT_BITS);
      in_progress = (bits == CONTROL_HOST);
    end

    // rst_n in each core cycle of a register write's crossing window. spi_sclk must be low
    // before rst_n falls, 25 ns after the last edge.
    note("rst_n across a register write's crossing");
    for (int offset = 0; offset < 18; offset++) begin
      if ($realtime < spi_ready_time) #(spi_ready_time - $realtime);
      fork
        spi_write(REG_IRQ_ENABLE, 16'h0030);
        begin
          #(SPI_LEAD + 23.0 * 2.0 * SPI_HALF + SPI_HALF + 1.0 + offset * core_period);
          pulse_rst_n(RESET_MIN);
        end
      join
      expect_register(REG_IRQ_ENABLE, 16'h0, $sformatf("rst_n %0d cycles after a write", offset));
      if (irq !== 1'b0) fail("irq high after rst_n");
      spi_write(REG_IRQ_ENABLE, 16'h000c);
      expect_register(REG_IRQ_ENABLE, 16'h000c, "write after rst_n in a register crossing");
    end

    // rst_n, rc_reset and decoder_reset in each core cycle around a block start's crossing.
    // The block start is taken 102 rc_clk periods after the fork, and a soft reset's setting
    // frame reaches edge 24 from 8 core cycles before that to 19 after. STATUS is sticky,
    // so it is read once for each kind.
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s across a block start's crossing", kind == 0 ? "rst_n" : kind == 1 ? "rc_reset" :
                     "decoder_reset"));
      for (int offset = (kind == 0) ? 0 : -8; offset < ((kind == 0) ? 8 : 20); offset++) begin
        if ($realtime < spi_ready_time) #(spi_ready_time - $realtime);
        @(posedge rc_clk);
        fork
          begin
            rc_idle(100);
            rc_send(block_first[1], block_first[1] + 40, 0, -1, 1'b0);
            rc_idle(1);
          end
          begin
            if (kind == 0) begin
              #(102.0 * RC_PERIOD + 1.0 + offset * core_period);
              pulse_rst_n(RESET_MIN);
            end else begin
              #(102.0 * RC_PERIOD + 1.0 + offset * core_period - (SPI_LEAD + 23.0 * 2.0 * SPI_HALF));
              spi_lock.get();
              spi_write_frame(REG_CONTROL, (kind == 1) ? CONTROL_RC : CONTROL_DECODER);
              spi_write_frame(REG_CONTROL, 16'h0);
              spi_lock.put();
            end
          end
        join
        if (kind == 0) begin
          expect_register(REG_STATUS, 16'h0, $sformatf("rst_n %0d cycles after a block start", offset));
        end else begin
          wait_soft_reset_over();
        end
      end
      expect_status(16'h0, EVENT_BITS, "soft resets across a block start's crossing");
    end
    spi_tail = SPI_HALF;

    // Capture: every domain runs on core_clk at 20 MHz, SPI included, and rst_n at 1 resets nothing. Raise
    // cut_block with its interrupt off, enable it with a write frame, then read STATUS, which must
    // leave cut_block set although the last data written would clear it.
    note("SPI frames in capture");
    send_partial(1, 40);
    rc_idle(20);
    send_partial(1, 40);
    rc_idle(1);
    expect_status(16'(1 << ST_CUT_BLOCK), EVENT_BITS, "block cut before test mode");
    spi_write(REG_IRQ_ENABLE, 16'h0);
    expect_irq(1'b0, "before test mode");
    monitor_armed = 1'b0;
    func_period = core_period;
    core_period = TEST_PERIOD;
    capture_frame({1'b1, REG_IRQ_ENABLE, 16'h0003, 8'h00}, 24, 1'b0, 1'b1, "write of IRQ_ENABLE in capture");
    idle_core(4);
    capture_frame({1'b0, REG_STATUS, 24'h0}, 8, 1'b1, 1'b1, "read of STATUS in capture");
    idle_core(4);

    // rst_n in capture. Every reset then follows rst_n at once (Hawfinch-ECC specification, section
    // Modes), so the read-channel port opens as soon as the FIFO's alive flags have crossed both
    // ways on core_clk: the write side's on edge 1, its two-flop copy and the read side's own on
    // edges 2 to 4, and that one's copy on edges 5 and 6. A block start sampled on edge 6 is then
    // taken, and a second one must cut it, which irq shows once cut_block is enabled.
    note("block start in capture, six edges after rst_n");
    @(negedge core_clk);
    test_mode = 1'b1;
    rst_n = 1'b0;
    idle_core(4);
    @(negedge core_clk);
    rst_n = 1'b1;
    rc_on_core_clk = 1'b1;
    for (int number = 1; number <= 46; number++) begin
      rc_valid = (number >= 6);
      rc_block_start = (number == 6) || (number == 36);
      rc_erasure = 1'b0;
      rc_data = 8'(number);
      @(negedge core_clk);
    end
    rc_valid = 1'b0;
    rc_block_start = 1'b0;
    rc_on_core_clk = 1'b0;
    test_mode = 1'b0;
    idle_core(4);
    capture_frame({1'b1, REG_IRQ_ENABLE, 16'(1 << ST_CUT_BLOCK), 8'h00}, 24, 1'b0, 1'b1,
                  "block start six edges after rst_n in capture, then a second");
    idle_core(4);

    // Test mode: host_clk_out carries core_clk, in capture and in shift. rst_n is held low
    // through the shift, because at gate level the partition runs as RTL inside the scanned
    // netlist, and a shift would feed its protocol assertions states that no functional
    // sequence makes. rst_n in func then restores the chip.
    note("test mode");
    test_mode = 1'b1;
    idle_core(4);
    for (int step = 0; step < 40; step++) begin
      if (step == 20) begin
        rst_n = 1'b0;
        scan_en = 1'b1;
      end
      @(posedge core_clk);
      #(core_period / 4.0);
      if (host_clk_out !== 1'b1) fail("host_clk_out does not follow core_clk in test mode");
      @(negedge core_clk);
      #(core_period / 4.0);
      if (host_clk_out !== 1'b0) fail("host_clk_out does not follow core_clk in test mode");
    end
    scan_en = 1'b0;
    idle_core(2);
    test_mode = 1'b0;
    core_period = func_period;
    idle_core(4);
    rst_n = 1'b0;
    idle_core(4);
    monitor_armed = 1'b1;

    // Finish with rst_n, then one good block
    pulse_rst_n(RESET_MIN);
    expect_reset_values("last rst_n");
    register_checks = 1'b1;
    host_mode = HOST_READY;
    send_block(1, 1'b1, 0, id);
    rc_idle(1);
    wait_drained(drained_count + 1, 25000, "good block after the resets");
  endtask

  // Stop rule: row 5 carries a row codeword, so every row is clean in pass 1 and only the
  // column pass finds the error. A stop after pass 1 would drain it, so the wrong symbols
  // are counted and judged together with the passes run once the block has drained.
  task automatic run_stop_rule();
    logic [15:0] status;
    logic [15:0] result;
    logic [15:0] corrected;
    logic [15:0] failed;
    int id;
    int passes;
    int decode;
    int turnaround;

    load_case("stop_rule");
    if (block_count != 1 || block_passes(0) < 3)
      fail("the stop_rule case must hold one block that runs at least 3 passes");
    start_chip();
    spi_write(REG_IRQ_ENABLE, 16'(1 << ST_BLOCK_DECODED));
    decode_timing = 1'b1;
    register_checks = 1'b0;
    count_wrong = 1'b1;
    host_mode = HOST_READY;

    send_block(0, 1'b1, 0, id);
    rc_idle(1);
    wait_drained(1, 30000, "block with a row codeword on row 5");

    // Read the results of the drained block
    spi_lock.get();
    spi_read_frame(REG_STATUS, status);
    spi_read_frame(REG_RESULT, result);
    spi_read_frame(REG_CORRECTED, corrected);
    spi_read_frame(REG_FAILED, failed);
    spi_lock.put();
    passes = int'(result[4:2]);
    decode = core_cycles(instance_last_symbol[id], instance_decoded[id]);
    turnaround = core_cycles(instance_last_symbol[id], instance_last_word[id]);
    note($sformatf("RESULT %04h, CORRECTED %0d, FAILED %0d, %0d wrong symbols drained", result, corrected, failed,
                   wrong_symbols));
    note($sformatf("block 0: %0d passes, decode_cycles %0d, turnaround_cycles %0d", passes, decode, turnaround));

    // Judge the passes first, since an early stop also leaves the data wrong
    if (passes == 1)
      fail($sformatf("stop_rule: decoding stopped after pass 1 with every row clean, and %0d wrong symbols drained",
                     wrong_symbols));
    if (passes < 3)
      fail($sformatf("stop_rule: decoding stopped after pass %0d, expected no earlier than pass 3", passes));
    if (wrong_symbols != 0) fail($sformatf("%0d wrong symbols drained, the first in %s", wrong_symbols, first_wrong));
    if (!status[ST_BLOCK_DRAINED] || (status & EVENT_BITS) != 16'h0)
      fail($sformatf("STATUS reads %04h after the drain", status));
    if (result !== expected_result(0, 0)) fail($sformatf("RESULT %04h, expected %04h", result, expected_result(0, 0)));
    if (corrected !== case_status[0][31:16])
      fail($sformatf("CORRECTED %0d, expected %0d", corrected, case_status[0][31:16]));
    if (failed !== case_status[0][47:32]) fail($sformatf("FAILED %0d, expected %0d", failed, case_status[0][47:32]));

    // Decode and turnaround limits
    if (decode > PASS_ZERO_ALLOWANCE + PASS_LIMIT * passes)
      fail($sformatf("decode %0d cycles for %0d passes, limit %0d", decode, passes,
                     PASS_ZERO_ALLOWANCE + PASS_LIMIT * passes));
    if (turnaround > TURNAROUND_LIMIT)
      fail($sformatf("turnaround %0d cycles, limit %0d", turnaround, TURNAROUND_LIMIT));
    expect_register(REG_DROPPED, 16'h0, "after the stop_rule block");
  endtask

  // Reset report: a soft reset whose arrival at the core steps one core cycle at a time across the host_last
  // transfer. Offset N places edge 24 of the setting write mid-cycle, so that the core edge that first samples
  // the write comes N cycles after the one that first samples the host_last transfer. Both requests then cross
  // alike at every point, whatever the phase of host_clk. Each point costs a whole block, so a window holds
  // only the offsets around its change of outcome (between -1 and 0 for decoder_reset, between -3 and -2 for
  // host_reset), and offsets 0 and 1 of decoder_reset are the cycles in which the report used to be lost. A
  // sweep with a single outcome fails, since it no longer crosses the transfer.
  localparam int DECODER_FIRST_OFFSET = -1;
  localparam int DECODER_POINTS = 3;
  localparam int HOST_FIRST_OFFSET = -3;
  localparam int HOST_POINTS = 2;
  localparam logic [15:0] REPORT_BITS = 16'(1 << ST_DRAIN_ABANDONED) | 16'(1 << ST_BLOCK_DRAINED);

  longint core_edge_ps = 0;
  int report_sequence = 0;
  logic [15:0] report_result = 16'h0;
  logic [15:0] report_corrected = 16'h0;
  logic [15:0] report_failed = 16'h0;
  int report_misses = 0;
  realtime report_irq_time = 0.0;

  always @(posedge irq) report_irq_time = $realtime;

  // Report a miss and go on, so that every point of a sweep is judged
  task automatic report_miss(input string reason);
    $display("BENCH FAIL: %s (at %0.1f ns, run %s)", reason, $realtime, test_name);
    report_misses++;
  endtask

  // Judge one block's report
  task automatic judge_report(input string what, input int id, input bit host_last_seen, input logic [15:0] status,
                              input logic [15:0] result, input logic [15:0] corrected, input logic [15:0] failed,
                              output bit drained);
    logic [15:0] expected;

    drained = status[ST_BLOCK_DRAINED];
    if (drained && status[ST_DRAIN_ABANDONED])
      report_miss($sformatf("%s: STATUS reads %04h, with both block_drained and drain_abandoned", what, status));
    if (!drained && !status[ST_DRAIN_ABANDONED])
      report_miss($sformatf("%s: STATUS reads %04h, with neither block_drained nor drain_abandoned", what, status));
    if ((status & ~(REPORT_BITS | 16'(1 << ST_BLOCK_DECODED))) !== 16'h0)
      report_miss($sformatf("%s: STATUS reads %04h, with a bit other than block_decoded, block_drained and %s", what,
                            status, "drain_abandoned"));

    // Result of this block, or the last one kept
    if (drained) begin
      expected = {8'(report_sequence), 3'b000, instance_status[id][4:2], instance_status[id][1:0]};
      if (!host_last_seen) report_miss($sformatf("%s: block_drained set, but host_last was never transferred", what));
      if (result !== expected)
        report_miss($sformatf("%s: RESULT %04h with block_drained, expected %04h", what, result, expected));
      if (corrected !== instance_status[id][31:16])
        report_miss($sformatf("%s: CORRECTED %0d with block_drained, expected %0d", what, corrected,
                              instance_status[id][31:16]));
      if (failed !== instance_status[id][47:32])
        report_miss($sformatf("%s: FAILED %0d with block_drained, expected %0d", what, failed,
                              instance_status[id][47:32]));
      report_sequence++;
    end else if ({result, corrected, failed} !== {report_result, report_corrected, report_failed}) begin
      report_miss($sformatf("%s: RESULT %04h, CORRECTED %0d, FAILED %0d without block_drained, %s %04h, %0d, %0d",
                            what, result, corrected, failed, "expected the kept", report_result, report_corrected,
                            report_failed));
    end
    report_result = result;
    report_corrected = corrected;
    report_failed = failed;
  endtask

  // Give a sweep's figures, one name and number a line, and check that it crossed the transfer
  task automatic sweep_figure(input string name, input int points, input int drained_points,
                              input int abandoned_points);
    $display("FIGURE %s_points %0d", name, points);
    $display("FIGURE %s_drained %0d", name, drained_points);
    $display("FIGURE %s_abandoned %0d", name, abandoned_points);
    if (drained_points + abandoned_points == points && (drained_points == 0 || abandoned_points == 0))
      report_miss($sformatf("the %s sweep gave %0d drained and %0d abandoned points, so its window does not cross %s",
                            name, drained_points, abandoned_points, "the host_last transfer"));
  endtask

  // Read the report registers and clear STATUS, for a caller that holds spi_lock
  task automatic read_report(output logic [15:0] status, output logic [15:0] result, output logic [15:0] corrected,
                             output logic [15:0] failed);
    spi_read_frame(REG_STATUS, status);
    spi_read_frame(REG_RESULT, result);
    spi_read_frame(REG_CORRECTED, corrected);
    spi_read_frame(REG_FAILED, failed);
    spi_write_frame(REG_STATUS, STATUS_BITS);
  endtask

  // One point of a sweep, on the drain of block id
  task automatic report_point(input logic [15:0] bits, input string name, input int id, input int offset,
                              inout int drained_points, inout int abandoned_points);
    longint period_ps;
    longint sample_ps;
    realtime last_time;
    realtime edge_24;
    realtime start;
    realtime predicted;
    realtime deadline;
    logic [15:0] status;
    logic [15:0] result;
    logic [15:0] corrected;
    logic [15:0] failed;
    bit host_last_seen;
    bit drained;
    string what;
    string outcome;

    // Predict the host_last transfer, one word per host_clk period with host_ready at 1
    wait_drain_position(id, DRAIN_WORDS - MEET_WORDS, 20000, $sformatf("%s at offset %0d", name, offset));
    spi_lock.get();
    last_time = last_word_time + (DRAIN_WORDS - drain_position) * HOST_PERIOD;

    // Place edge 24 half a core period before the core edge offset cycles after the transfer's first sample
    period_ps = longint'(core_period * 1000.0);
    sample_ps = longint'(last_time * 1000.0);
    sample_ps = core_edge_ps + ((sample_ps - core_edge_ps) / period_ps + 1) * period_ps;
    edge_24 = sample_ps / 1000.0 + (offset - 0.5) * core_period;
    start = edge_24 - (SPI_LEAD + 23.0 * 2.0 * SPI_HALF);
    if ($realtime > start || start < spi_ready_time) fail($sformatf("no time left to place the %s write", name));
    if (edge_24 > last_time) what = $sformatf("%0.1f ns after", edge_24 - last_time);
    else what = $sformatf("%0.1f ns before", last_time - edge_24);
    what = $sformatf("%s at offset %0d, edge 24 %s host_last", name, offset, what);
    #(start - $realtime);

    // Set and clear the reset. No word of the block may move from a crossing window after edge 24 until the
    // reset is over.
    if (irq !== 1'b0) fail({what, ": irq high before the reset"});
    report_irq_time = 0.0;
    host_quiet_reason = {name, " is in reset"};
    spi_write_frame(REG_CONTROL, bits);
    if (spi_last_edge < edge_24 - 0.01 || spi_last_edge > edge_24 + 0.01)
      fail($sformatf("%s: edge 24 at %0.3f ns, placed at %0.3f ns", what, spi_last_edge, edge_24));
    fork
      begin
        #(edge_24 + CROSSING_WINDOW - $realtime);
        host_quiet = 1'b1;
      end
    join_none
    spi_write_frame(REG_CONTROL, 16'h0);
    fork
      begin
        wait_soft_reset_over();
        host_quiet = 1'b0;
      end
    join_none

    // Check the predicted times
    host_last_seen = instance_last_word[id] != 0.0;
    if (host_last_seen) begin
      predicted = last_time;
      if (instance_last_word[id] < predicted - 0.5 || instance_last_word[id] > predicted + 0.5)
        fail($sformatf("%s: host_last transferred at %0.3f ns, expected at %0.3f ns", what, instance_last_word[id],
                       predicted));
    end else begin
      if (drain_queue.size() == 0 || drain_queue[0] != id) fail({what, ": the block is neither draining nor drained"});
      predicted = last_time - (DRAIN_WORDS - drain_position) * HOST_PERIOD;
      if (last_word_time < predicted - 0.5 || last_word_time > predicted + 0.5)
        fail($sformatf("%s: word %0d transferred at %0.3f ns, expected at %0.3f ns", what, drain_position - 1,
                       last_word_time, predicted));
      note($sformatf("drain of block %0d stopped after %0d words", instance_block[id], drain_position));
      void'(drain_queue.pop_front());
      drain_position = 0;
    end

    // Judge the report, whose bit must reach irq within a crossing window of the later of edge 24 and host_last
    read_report(status, result, corrected, failed);
    spi_lock.put();
    judge_report(what, id, host_last_seen, status, result, corrected, failed, drained);
    deadline = ((edge_24 > last_time) ? edge_24 : last_time) + CROSSING_WINDOW + 3.0 * core_period;
    if ((status & REPORT_BITS) != 16'h0 && (report_irq_time == 0.0 || report_irq_time > deadline))
      report_miss($sformatf("%s: irq rose at %0.1f ns, after the crossing window that ends at %0.1f ns", what,
                            report_irq_time, deadline));
    if ((status & REPORT_BITS) == 16'(1 << ST_BLOCK_DRAINED)) begin
      outcome = "drained";
      drained_points++;
    end else if ((status & REPORT_BITS) == 16'(1 << ST_DRAIN_ABANDONED)) begin
      outcome = "abandoned";
      abandoned_points++;
    end else begin
      outcome = "no single outcome";
    end
    note($sformatf("%s: STATUS %04h, RESULT %04h, CORRECTED %0d, FAILED %0d, %s", what, status, result, corrected,
                   failed, outcome));
  endtask

  task automatic run_reset_report();
    int ids [$];
    int id;
    int drained_points;
    int abandoned_points;
    logic [15:0] status;
    logic [15:0] result;
    logic [15:0] corrected;
    logic [15:0] failed;
    bit drained;

    load_case("reset_report");
    start_chip();
    register_checks = 1'b0;
    host_mode = HOST_READY;
    spi_write(REG_IRQ_ENABLE, REPORT_BITS);
    @(posedge core_clk);
    core_edge_ps = longint'($realtime * 1000.0);

    // decoder_reset loses every block held, so each point sends its block once the reset before is over
    note("decoder_reset across the host_last transfer");
    drained_points = 0;
    abandoned_points = 0;
    for (int point = 0; point < DECODER_POINTS; point++) begin
      wait_soft_reset_over();
      send_block(point % 2, 1'b1, 0, id);
      rc_idle(1);
      report_point(CONTROL_DECODER, "decoder_reset", id, DECODER_FIRST_OFFSET + point, drained_points,
                   abandoned_points);
    end
    sweep_figure("decoder_reset", DECODER_POINTS, drained_points, abandoned_points);

    // host_reset leaves the decoder alone, so the blocks follow each other at the full line rate, and the block
    // after the last point drains whole
    note("host_reset across the host_last transfer");
    drained_points = 0;
    abandoned_points = 0;
    wait_soft_reset_over();
    fork
      begin
        for (int point = 0; point <= HOST_POINTS; point++) begin
          send_block(point % 2, 1'b1, 0, id);
          ids.push_back(id);
        end
        rc_idle(1);
      end
      for (int point = 0; point < HOST_POINTS; point++) begin
        wait (ids.size() > point);
        report_point(CONTROL_HOST, "host_reset", ids[point], HOST_FIRST_OFFSET + point, drained_points,
                     abandoned_points);
      end
    join
    sweep_figure("host_reset", HOST_POINTS, drained_points, abandoned_points);

    // Last block, with no reset
    wait_drained(drained_count + 1, 20000, "block after the last host_reset");
    spi_lock.get();
    read_report(status, result, corrected, failed);
    spi_lock.put();
    judge_report("block after the last host_reset", ids[HOST_POINTS], 1'b1, status, result, corrected, failed, drained);
    if (!drained)
      report_miss($sformatf("block after the last host_reset: STATUS reads %04h, without block_drained", status));
    note($sformatf("block after the last host_reset: STATUS %04h, RESULT %04h, CORRECTED %0d, FAILED %0d", status,
                   result, corrected, failed));
    expect_register(REG_CONTROL, 16'h0, "after the sweeps");
    expect_register(REG_DROPPED, 16'h0, "after the sweeps");
    if (report_misses > 0) fail($sformatf("%0d checks of the reset report missed", report_misses));
  endtask

  // Watchdog
  initial begin
    #(4.0e6);
    fail("watchdog: the run is still going after 4 ms");
  end

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": run_stream("workload", 1'b1);
      "basic": run_stream("basic", 1'b0);
      "burst": run_stream("burst", 1'b1);
      "flags": run_stream("flags", 1'b1);
      "failure": run_stream("failure", 1'b0);
      "host": run_host();
      "blocks": run_blocks();
      "spi": run_spi();
      "soft_reset": run_soft_reset();
      "reset_length": run_reset_length();
      "stop_rule": run_stop_rule();
      "reset_report": run_reset_report();
      default: fail({"unknown run ", test_name});
    endcase
    if (drain_queue.size() != 0) fail($sformatf("%0d blocks never drained", drain_queue.size()));
    if (drain_position != 0) fail("a drain stopped part way");
    note($sformatf("%0d host words and %0d SPI frames checked", host_words, spi_frames));
    $display("BENCH PASS");
    $finish;
  end

endmodule
