// Decoder partition testbench

module decoder_tb #(
  parameter int CHIEN_POSITIONS = 4
);

  localparam int ROWS = 136;
  localparam int COLUMNS = 120;
  localparam int FLAG_WORDS = 510;
  localparam int QUEUE_SIZE = 12;
  localparam int PASS_LIMIT = 20000;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;

  // Registers of the surrounding top
  logic        pass_start = 1'b0;
  logic [2:0]  pass_number = '0;
  logic        rd_valid = 1'b0;
  logic        rd_first = 1'b0;
  logic [6:0]  rd_pair = '0;
  logic [5:0]  rd_beat = '0;
  logic [63:0] rd_data = '0;
  logic [31:0] flag_rd_word = '0;
  logic        flag_wr_ready = 1'b0;
  logic        fix_ready = 1'b0;
  logic        rd_ready_copy = 1'b0;

  // Values the drivers set for the next edge
  logic        pass_start_next = 1'b0;
  logic [2:0]  pass_number_next = '0;
  logic        rd_valid_next = 1'b0;
  logic        rd_first_next = 1'b0;
  logic [6:0]  rd_pair_next = '0;
  logic [5:0]  rd_beat_next = '0;
  logic [63:0] rd_data_next = '0;
  logic [31:0] flag_rd_word_next = '0;

  logic        rd_ready;
  logic        flag_wr_valid;
  logic [8:0]  flag_wr_addr;
  logic [31:0] flag_wr_data;
  logic        fix_valid;
  logic [7:0]  fix_row;
  logic [6:0]  fix_col;
  logic [7:0]  fix_value;
  logic        cw_valid;
  logic [7:0]  cw_index;
  logic [1:0]  cw_result;
  logic [4:0]  cw_count;
  logic        cw_pass_done;
  logic        cw_pass_clean;
  logic        cw_pass_fail;
  logic [3:0]  scan_out;

  // Block, flags and burst indicators as the top holds them
  logic [7:0]  block [ROWS * COLUMNS];
  logic [31:0] flag_memory [FLAG_WORDS];
  logic [7:0]  bis [240];
  logic [7:0]  expected_block [ROWS * COLUMNS];
  logic [31:0] expected_flags [FLAG_WORDS];
  logic [7:0]  expected_cw [ROWS];
  logic [0:0]  expected_status [240];
  logic [7:0]  summary [2];

  // Observed results of the running pass
  logic [7:0]  seen_cw [ROWS];
  bit          cw_seen [ROWS];
  bit          flag_written [FLAG_WORDS];
  int          fix_queue = 0;
  int          flag_queue = 0;
  int          fixes_seen = 0;
  int          errors = 0;
  int          current_pass = 0;
  bit          pass_active = 0;
  int          cycle = 0;

  string       case_directory;
  int          seed = 1;
  int          drain_percent = 100;
  int          gap_percent = 0;
  int          ignore_ready = 0;
  int unsigned random_state;

  always #5 core_clk = ~core_clk;

  hawfinch_decoder #(
    .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) u_dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .pass_start    (pass_start),
    .pass_number   (pass_number),
    .rd_ready      (rd_ready),
    .rd_valid      (rd_valid),
    .rd_first      (rd_first),
    .rd_pair       (rd_pair),
    .rd_beat       (rd_beat),
    .rd_data       (rd_data),
    .flag_rd_word  (flag_rd_word),
    .flag_wr_valid (flag_wr_valid),
    .flag_wr_addr  (flag_wr_addr),
    .flag_wr_data  (flag_wr_data),
    .flag_wr_ready (flag_wr_ready),
    .fix_valid     (fix_valid),
    .fix_row       (fix_row),
    .fix_col       (fix_col),
    .fix_value     (fix_value),
    .fix_ready     (fix_ready),
    .cw_valid      (cw_valid),
    .cw_index      (cw_index),
    .cw_result     (cw_result),
    .cw_count      (cw_count),
    .cw_pass_done  (cw_pass_done),
    .cw_pass_clean (cw_pass_clean),
    .cw_pass_fail  (cw_pass_fail)
  );

  // Draw a pseudo-random number
  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (draw() % 100) < percent;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d pass %0d: %s", cycle, current_pass, message);
    end
  endtask

  // Launch the driven values as the top's output registers
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    pass_start <= pass_start_next;
    pass_number <= pass_number_next;
    rd_valid <= rd_valid_next;
    rd_first <= rd_first_next;
    rd_pair <= rd_pair_next;
    rd_beat <= rd_beat_next;
    rd_data <= rd_data_next;
    flag_rd_word <= flag_rd_word_next;
    rd_ready_copy <= rd_ready;
  end

  // Take corrections into a queue of QUEUE_SIZE and apply them to the block
  always @(posedge core_clk) begin
    int queue;
    queue = fix_queue;
    if (fix_valid) begin
      if (!pass_active || current_pass == 0) begin
        fail("correction outside a row or column pass");
      end else if (fix_value == 8'h00 || fix_row >= ROWS || fix_col >= COLUMNS) begin
        fail($sformatf("bad correction row %0d column %0d value %02x", fix_row, fix_col, fix_value));
      end else begin
        block[COLUMNS * fix_row + fix_col] <= block[COLUMNS * fix_row + fix_col] ^ fix_value;
      end
      fixes_seen <= fixes_seen + 1;
      queue++;
      if (queue > QUEUE_SIZE) begin
        fail("correction queue overflow");
      end
    end
    if (queue > 0 && chance(drain_percent)) begin
      queue--;
    end
    fix_queue <= queue;
    fix_ready <= (QUEUE_SIZE - queue >= 8);
  end

  // Take flag words into a queue of QUEUE_SIZE and write them
  always @(posedge core_clk) begin
    int queue;
    queue = flag_queue;
    if (flag_wr_valid) begin
      if (!pass_active || current_pass == 0) begin
        fail("flag write outside a row or column pass");
      end else if (flag_wr_addr >= FLAG_WORDS) begin
        fail($sformatf("flag write to word %0d", flag_wr_addr));
      end else begin
        if (flag_written[flag_wr_addr]) begin
          fail($sformatf("flag word %0d written twice", flag_wr_addr));
        end
        flag_written[flag_wr_addr] <= 1'b1;
        flag_memory[flag_wr_addr] <= flag_wr_data;
      end
      queue++;
      if (queue > QUEUE_SIZE) begin
        fail("flag queue overflow");
      end
    end
    if (queue > 0 && chance(drain_percent)) begin
      queue--;
    end
    flag_queue <= queue;
    flag_wr_ready <= (QUEUE_SIZE - queue >= 8);
  end

  // Check that no control output is unknown after reset
  always @(posedge core_clk) begin
    if (rst_n && $isunknown({rd_ready, flag_wr_valid, fix_valid, cw_valid, cw_pass_done})) begin
      fail("control output unknown");
    end
  end

  // Record codeword results
  always @(posedge core_clk) begin
    if (cw_valid) begin
      if (!pass_active) begin
        fail("codeword result outside a pass");
      end else if (cw_index >= codeword_total(current_pass)) begin
        fail($sformatf("codeword index %0d out of range", cw_index));
      end else if (cw_seen[cw_index]) begin
        fail($sformatf("codeword %0d reported twice", cw_index));
      end else begin
        cw_seen[cw_index] <= 1'b1;
        seen_cw[cw_index] <= {1'b0, cw_result, cw_count};
      end
    end
  end

  function automatic int codeword_total(input int number);
    if (number == 0) begin
      return 6;
    end
    return (number % 2 == 1) ? ROWS : COLUMNS;
  endfunction

  function automatic string pass_name(input int number);
    if (number == 0) begin
      return "burst indicator";
    end
    return (number % 2 == 1) ? "rows" : "columns";
  endfunction

  // Wait for the edge, then let the registers settle
  task automatic step();
    @(posedge core_clk);
    #1;
  endtask

  // Build one beat of a pair
  task automatic set_beat(input int number, input int pair, input int beat);
    logic [63:0] data;
    logic [31:0] word;
    for (int lane = 0; lane < 2; lane++) begin
      for (int s = 0; s < 4; s++) begin
        logic [7:0] symbol;
        if (number == 0) begin
          symbol = bis[6 * (4 * beat + s) + 2 * pair + lane];
        end else if (number % 2 == 1) begin
          symbol = block[COLUMNS * (2 * pair + lane) + 4 * beat + s];
        end else begin
          symbol = block[COLUMNS * (4 * beat + s) + 2 * pair + lane];
        end
        data[32 * lane + 8 * s +: 8] = symbol;
      end
    end
    if (number == 0) begin
      word = '0;
    end else if (number % 2 == 1) begin
      word = flag_memory[15 * (pair / 2) + beat / 2];
    end else begin
      word = flag_memory[15 * beat + pair / 4];
    end
    rd_valid_next = 1'b1;
    rd_first_next = (beat == 0);
    rd_pair_next = 7'(pair);
    rd_beat_next = 6'(beat);
    rd_data_next = data;
    flag_rd_word_next = word;
  endtask

  task automatic idle_beat();
    rd_valid_next = 1'b0;
    rd_first_next = 1'b0;
    rd_data_next = 'x;
    flag_rd_word_next = 'x;
  endtask

  // Scan every pair of the pass in the interleaved order
  task automatic scan_pass(input int number);
    int pairs;
    int beats;
    int quarter;
    int since_first;
    if (number == 0) begin
      pairs = 3;
      beats = 10;
    end else if (number % 2 == 1) begin
      pairs = 68;
      beats = 30;
    end else begin
      pairs = 60;
      beats = 34;
    end
    quarter = pairs / 4;
    since_first = 100;
    for (int j = 0; j < pairs; j++) begin
      int pair;
      if (number == 0) begin
        pair = j;
      end else begin
        pair = (j % 4 == 0 ? 0 : j % 4 == 1 ? 2 * quarter : j % 4 == 2 ? quarter : 3 * quarter) + j / 4;
      end

      // Start only on a registered ready, at least 4 cycles after the last first beat
      while (!((rd_ready_copy || ignore_ready != 0) && since_first >= 3) || chance(gap_percent)) begin
        idle_beat();
        step();
        since_first++;
      end
      for (int k = 0; k < beats; k++) begin
        set_beat(number, pair, k);
        step();
        since_first = (k == 0) ? 0 : since_first + 1;
        if (number == 0) begin
          while (chance(gap_percent)) begin
            idle_beat();
            step();
            since_first++;
          end
        end
      end
    end
    idle_beat();
  endtask

  // Compare the block, flags and codeword results with the model
  task automatic check_pass(input int number);
    string prefix;
    int block_errors;
    int flag_errors;
    int cw_errors;
    prefix = $sformatf("%s/", case_directory);
    $readmemh({prefix, $sformatf("block_%0d.hex", number)}, expected_block);
    $readmemh({prefix, $sformatf("flags_%0d.hex", number)}, expected_flags);
    $readmemh({prefix, $sformatf("cw_%0d.hex", number)}, expected_cw, 0, codeword_total(number) - 1);
    block_errors = 0;
    flag_errors = 0;
    cw_errors = 0;
    for (int i = 0; i < ROWS * COLUMNS; i++) begin
      if (block[i] !== expected_block[i]) begin
        block_errors++;
        if (block_errors <= 5) begin
          fail($sformatf("symbol row %0d column %0d is %02x, expected %02x",
                         i / COLUMNS, i % COLUMNS, block[i], expected_block[i]));
        end
      end
    end
    for (int i = 0; i < FLAG_WORDS; i++) begin
      if (flag_memory[i] !== expected_flags[i]) begin
        flag_errors++;
        if (flag_errors <= 5) begin
          fail($sformatf("flag word %0d is %08x, expected %08x", i, flag_memory[i], expected_flags[i]));
        end
      end
    end
    for (int i = 0; i < codeword_total(number); i++) begin
      if (!cw_seen[i]) begin
        cw_errors++;
        fail($sformatf("codeword %0d has no result", i));
      end else if (seen_cw[i] != expected_cw[i]) begin
        cw_errors++;
        if (cw_errors <= 5) begin
          fail($sformatf("codeword %0d result %0d count %0d, expected result %0d count %0d", i,
                         seen_cw[i][6:5], seen_cw[i][4:0], expected_cw[i][6:5], expected_cw[i][4:0]));
        end
      end
    end
    if (number == 0) begin
      $readmemh({prefix, "status.hex"}, expected_status);
      for (int p = 0; p < 240; p++) begin
        if (u_dut.u_burst_status.status[p] !== expected_status[p][0]) begin
          fail($sformatf("burst-indicator status %0d is %0d, expected %0d", p,
                         u_dut.u_burst_status.status[p], expected_status[p][0]));
        end
      end
    end
    if (number > 0 && !flag_check_complete()) begin
      fail("some flag word was not written");
    end
    $display("  pass %0d checked: %0d symbol, %0d flag word and %0d codeword mismatches",
             number, block_errors, flag_errors, cw_errors);
  endtask

  function automatic bit flag_check_complete();
    for (int i = 0; i < FLAG_WORDS; i++) begin
      if (!flag_written[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Run one pass as the controller does
  task automatic run_pass(input int number, output bit clean, output bit failed, output int cycles);
    int start_cycle;
    int not_clean;
    int failures;
    current_pass = number;
    for (int i = 0; i < ROWS; i++) begin
      cw_seen[i] = 0;
    end
    for (int i = 0; i < FLAG_WORDS; i++) begin
      flag_written[i] = 0;
    end
    fixes_seen = 0;
    pass_active = 1;
    pass_start_next = 1'b1;
    pass_number_next = 3'(number);
    step();
    start_cycle = cycle;
    pass_start_next = 1'b0;
    fork
      scan_pass(number);
      begin
        while (!cw_pass_done && cycle - start_cycle < PASS_LIMIT) begin
          step();
        end
      end
    join
    if (!cw_pass_done) begin
      fail("pass did not finish");
      $display("FAIL");
      $finish;
    end
    cycles = cycle - start_cycle;
    clean = cw_pass_clean;
    failed = cw_pass_fail;

    // Let the queues drain, as the controller does before the pass ends
    step();
    if (flag_wr_valid || fix_valid || cw_valid) begin
      fail("output after the pass was done");
    end
    while (fix_queue != 0 || flag_queue != 0) begin
      step();
    end
    pass_active = 0;
    not_clean = 0;
    failures = 0;
    for (int i = 0; i < codeword_total(number); i++) begin
      not_clean += (seen_cw[i][6:5] != 2'd0);
      failures += (seen_cw[i][6:5] == 2'd2);
    end
    if (clean != (not_clean == 0) || failed != (failures != 0)) begin
      fail($sformatf("pass summary clean %0d failed %0d against %0d not clean, %0d failed",
                     clean, failed, not_clean, failures));
    end
    $display("pass %0d (%s) done in %0d cycles: %0d not clean, %0d failed, %0d corrections",
             number, pass_name(number), cycles, not_clean, failures, fixes_seen);
    check_pass(number);
  endtask

  initial begin
    bit clean;
    bit failed;
    bit previous_failed;
    int cycles;
    int last;
    if (!$value$plusargs("case=%s", case_directory)) begin
      $display("FAIL: no +case=DIRECTORY");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("drain=%d", drain_percent));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("ignore_ready=%d", ignore_ready));
    random_state = 32'h9E3779B9 ^ seed;
    $display("case %s, seed %0d, drain %0d%%, gaps %0d%%, %0d search positions", case_directory, seed,
             drain_percent, gap_percent, CHIEN_POSITIONS);
    $readmemh({case_directory, "/block.hex"}, block);
    $readmemh({case_directory, "/flags.hex"}, flag_memory);
    $readmemh({case_directory, "/bis.hex"}, bis);
    $readmemh({case_directory, "/summary.hex"}, summary);

    repeat (3) step();
    rst_n = 1'b1;
    repeat (3) step();

    // Passes until the stop rule holds or pass 6
    last = 0;
    previous_failed = 0;
    for (int number = 0; number <= 6; number++) begin
      run_pass(number, clean, failed, cycles);
      last = number;
      if (number >= 2 && clean && !previous_failed) begin
        break;
      end
      previous_failed = failed;
      repeat (3) step();
    end
    if (last != summary[0]) begin
      fail($sformatf("stopped after pass %0d, model stopped after pass %0d", last, summary[0]));
    end
    if (errors == 0) begin
      $display("PASS: %0d passes", last + 1);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
