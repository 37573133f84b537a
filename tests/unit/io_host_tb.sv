// Host drain and host port testbench

`timescale 1ns/1ps

module io_host_tb;

  localparam int WORDS = 6600;
  localparam int READ_LATENCY = 4;
  localparam int MAX_DRAINS = 64;

  logic        core_clk;
  logic        host_clk;
  logic        rst_n;
  logic        ctrl_rc_reset;
  logic        ctrl_host_reset;
  logic        ctrl_decoder_reset;
  logic        core_rst_n;
  logic        decoder_rst_n;
  logic        rc_rst_n;
  logic        host_rst_n;

  logic        drain_start;
  logic        drain_done;
  logic        drain_abort;
  logic        drain_rd_valid;
  logic [1:0]  drain_rd_bank;
  logic [9:0]  drain_rd_addr;
  logic [31:0] drain_rd_data;
  logic        host_ready;
  logic        host_clk_out;
  logic [15:0] host_data;
  logic        host_valid;
  logic        host_last;

  realtime     host_half;
  realtime     host_phase;
  int          ready_percent;
  int          ready_hold;
  bit          corrupt;
  int          errors;

  hawfinch_reset_control u_reset_control (
    .core_clk           (core_clk),
    .rc_clk             (core_clk),
    .host_clk           (host_clk),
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

  hawfinch_drain dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .decoder_rst_n  (decoder_rst_n),
    .drain_start    (drain_start),
    .drain_buffer   (1'b0),
    .drain_done     (drain_done),
    .drain_abort    (drain_abort),
    .drain_rd_valid (drain_rd_valid),
    .drain_rd_bank  (drain_rd_bank),
    .drain_rd_addr  (drain_rd_addr),
    .drain_rd_data  (drain_rd_data),
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .host_ready     (host_ready),
    .host_clk_out   (host_clk_out),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_last      (host_last)
  );

  // Run the clocks
  initial begin
    core_clk = 1'b0;
    forever #5ns core_clk = ~core_clk;
  end

  initial begin
    host_clk = 1'b0;
    #(host_phase);
    forever #(host_half) host_clk = ~host_clk;
  end

  // Give every drain its own block content
  function automatic logic [7:0] symbol(input int drain, input int row, input int column);
    int unsigned value;
    value = drain * 32'h9E37_79B9 + row * 32'h85EB_CA6B + column * 32'hC2B2_AE35;
    value = value ^ (value >> 13);
    value = value * 32'h27D4_EB2D;
    return value[23:16];
  endfunction

  function automatic logic [15:0] expected_word(input int drain, input int index);
    int row;
    int column;
    row = index / 55;
    column = 2 * (index % 55);
    return {symbol(drain, row, column), symbol(drain, row, column + 1)};
  endfunction

  // Model the bank ports of the drained buffer
  int          started_drains;
  int          current_drain;
  logic [31:0] read_pipe [READ_LATENCY];
  logic        read_pipe_valid [READ_LATENCY];
  int          reads_this_drain;

  function automatic logic [31:0] bank_word(input int drain, input logic [1:0] bank, input logic [9:0] address);
    int tile_row;
    int tile_column;
    logic [31:0] word;
    tile_row = address / 15;
    tile_column = 4 * (address % 15) + ((int'(bank) - tile_row) & 3);
    for (int lane = 0; lane < 4; lane++) begin
      word[8*lane +: 8] = symbol(drain, 2 * tile_row + lane / 2, 2 * tile_column + lane % 2);
    end
    return word;
  endfunction

  always @(posedge core_clk) begin
    read_pipe[0] <= bank_word(current_drain, drain_rd_bank, drain_rd_addr);
    read_pipe_valid[0] <= drain_rd_valid;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      read_pipe[stage] <= read_pipe[stage-1];
      read_pipe_valid[stage] <= read_pipe_valid[stage-1];
    end
    if (drain_start) begin
      reads_this_drain <= 0;
    end else if (drain_rd_valid) begin
      reads_this_drain <= reads_this_drain + 1;
    end
  end

  // Return garbage outside the read slots, so that a misaligned capture shows
  assign drain_rd_data = read_pipe_valid[READ_LATENCY-1] ? read_pipe[READ_LATENCY-1] : 32'hDEAD_BEEF;

  // Stand in for the pass controller
  logic draining;
  int   done_count;
  int   abort_count;
  int   done_time_ok;
  bit   want_drain;

  always @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      drain_start <= 1'b0;
      draining <= 1'b0;
    end else begin
      drain_start <= 1'b0;
      if (!draining && !drain_start && want_drain) begin
        drain_start <= 1'b1;
        draining <= 1'b1;
        started_drains <= started_drains + 1;
        current_drain <= started_drains + 1;
      end
      if (drain_done || drain_abort) begin
        draining <= 1'b0;
      end
    end
  end

  // Drive host_ready from the host clock
  always @(posedge host_clk) begin
    if (ready_hold > 0) begin
      ready_hold <= ready_hold - 1;
    end else begin
      ready_hold <= $urandom_range(12);
      host_ready <= #0.4ns ($urandom_range(99) < ready_percent);
    end
  end

  // Check the pins at every edge of host_clk_out
  int   pin_drain;
  int   pin_index;
  int   transfers;
  int   ready_low_edges;
  int   most_after_fall;
  int   words_after_fall;
  int   completed_drains;
  realtime last_word_time;

  always @(posedge host_clk_out) begin
    logic [15:0] word;
    bit matched;

    // Apply the transfer rule to host_ready as launched at earlier edges
    if (!host_ready) begin
      ready_low_edges++;
    end else begin
      ready_low_edges = 0;
    end
    if (ready_low_edges >= 3 && host_valid) begin
      errors++;
      $display("ERROR: word transferred %0d edges after host_ready fell", ready_low_edges);
    end
    if (host_valid && ready_low_edges > 0) begin
      words_after_fall = words_after_fall + 1;
      if (words_after_fall > most_after_fall) begin
        most_after_fall = words_after_fall;
      end
    end
    if (host_ready) begin
      words_after_fall = 0;
    end

    if (host_valid) begin
      word = host_data;
      transfers++;
      if (corrupt && transfers == 1000) begin
        word[3] = ~word[3];
      end
      matched = 0;
      if (pin_drain > 0 && pin_index < WORDS && word == expected_word(pin_drain, pin_index)) begin
        matched = 1;
        pin_index++;
      end else begin
        for (int drain = pin_drain + 1; drain <= started_drains; drain++) begin
          if (!matched && word == expected_word(drain, 0)) begin
            matched = 1;
            pin_drain = drain;
            pin_index = 1;
          end
        end
      end
      if (!matched) begin
        errors++;
        $display("ERROR: word %h at the pins, expected drain %0d word %0d (%h) or the first word of a later drain",
                 word, pin_drain, pin_index, expected_word(pin_drain, pin_index));
      end
      if (host_last != (matched && pin_index == WORDS)) begin
        errors++;
        $display("ERROR: host_last %b on drain %0d word %0d", host_last, pin_drain, pin_index - 1);
      end
      if (matched && pin_index == WORDS) begin
        completed_drains++;
        last_word_time = $realtime;
      end
    end
  end

  // Count drain_done and drain_abort
  always @(posedge core_clk) begin
    if (drain_done) begin
      done_count++;
      if (last_word_time == 0 || $realtime < last_word_time) begin
        errors++;
        $display("ERROR: drain_done before the last word was transferred");
      end else begin
        done_time_ok++;
      end
      if (reads_this_drain != WORDS) begin
        errors++;
        $display("ERROR: %0d bank reads in a drain of %0d words", reads_this_drain, WORDS);
      end
      last_word_time = 0;
    end
    if (drain_abort) begin
      abort_count++;
    end
  end

  // Wait for a drain to finish
  task automatic wait_drain_end(input int limit_us);
    realtime start;
    start = $realtime;
    while (draining || drain_start) begin
      @(posedge core_clk);
      if ($realtime - start > limit_us * 1.0us) begin
        errors++;
        $display("ERROR: drain did not end within %0d us", limit_us);
        return;
      end
    end
  endtask

  // Wait until the host has taken some words of the current drain
  task automatic wait_words(input int count);
    int target;
    target = started_drains + 1;
    while (started_drains < target) begin
      @(posedge core_clk);
    end
    while (!(pin_drain == target && pin_index >= count)) begin
      @(posedge core_clk);
    end
  endtask

  // Run full drains and check each outcome
  task automatic full_drains(input int count);
    int done_before;
    done_before = done_count;
    want_drain = 1;
    for (int drain = 0; drain < count; drain++) begin
      @(posedge core_clk);
      while (!draining) @(posedge core_clk);
      if (drain == count - 1) begin
        want_drain = 0;
      end
      wait_drain_end(400);
    end
    if (done_count - done_before != count) begin
      errors++;
      $display("ERROR: %0d drain_done pulses for %0d drains", done_count - done_before, count);
    end
  endtask

  // Reset in mid-drain and check that the drain is abandoned once
  task automatic reset_mid_drain(input string which, input int after_words, input bit abort_expected);
    int aborts_before;
    int done_before;
    aborts_before = abort_count;
    done_before = done_count;
    want_drain = 1;
    wait_words(after_words);
    #($urandom_range(99) * 0.1ns);
    case (which)
      "host": begin
        ctrl_host_reset = 1'b1;
        #1000ns;
        ctrl_host_reset = 1'b0;
      end
      "decoder": begin
        ctrl_decoder_reset = 1'b1;
        #1000ns;
        ctrl_decoder_reset = 1'b0;
      end
      default: begin
        rst_n = 1'b0;
        #150ns;
        rst_n = 1'b1;
      end
    endcase
    #200ns;
    if (abort_count - aborts_before != int'(abort_expected) || done_count != done_before) begin
      errors++;
      $display("ERROR: %s reset mid-drain gave %0d aborts and %0d done", which, abort_count - aborts_before,
               done_count - done_before);
    end
    $display("%s reset after %0d words: %0d drain_abort, next drain follows", which, after_words,
             abort_count - aborts_before);
  endtask

  realtime drain_began;
  int      drain_cycles;

  initial begin
    corrupt = $test$plusargs("corrupt");
    if (!$value$plusargs("host_half_ps=%f", host_half)) begin
      host_half = 4.97ns;
    end else begin
      host_half = host_half * 1.0ps;
    end
    if (!$value$plusargs("host_phase_ps=%f", host_phase)) begin
      host_phase = 2.3ns;
    end else begin
      host_phase = host_phase * 1.0ps;
    end
    $display("host clock period %0.3f ns, phase %0.3f ns", 2 * host_half, host_phase);

    errors = 0;
    started_drains = 0;
    current_drain = 0;
    pin_drain = 0;
    pin_index = 0;
    transfers = 0;
    ready_low_edges = 0;
    most_after_fall = 0;
    words_after_fall = 0;
    done_count = 0;
    abort_count = 0;
    done_time_ok = 0;
    completed_drains = 0;
    last_word_time = 0;
    want_drain = 0;
    ready_percent = 100;
    ready_hold = 0;
    host_ready = 1'b1;
    ctrl_rc_reset = 1'b0;
    ctrl_host_reset = 1'b0;
    ctrl_decoder_reset = 1'b0;
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      read_pipe_valid[stage] = 1'b0;
    end

    rst_n = 1'b0;
    #150ns;
    rst_n = 1'b1;

    // Drain at full rate and time it
    ready_percent = 100;
    drain_began = $realtime;
    full_drains(1);
    // The slower of the two clocks sets the rate
    drain_cycles = int'(($realtime - drain_began) / ((2 * host_half > 10ns) ? 2 * host_half : 10ns));
    $display("full-rate drain done, %0d words at the pins in %0d cycles of the slower clock", transfers, drain_cycles);
    if (drain_cycles > WORDS + 100) begin
      errors++;
      $display("ERROR: a full-rate drain took %0d cycles", drain_cycles);
    end

    // Drain with random host_ready
    ready_percent = 70;
    full_drains(2);
    ready_percent = 30;
    full_drains(1);
    $display("random-ready drains done, %0d transfers, up to %0d words after host_ready fell", transfers,
             most_after_fall);

    // Reset each side in mid-drain, then drain again at once
    ready_percent = 80;
    reset_mid_drain("host", 1200, 1);
    full_drains(1);
    reset_mid_drain("decoder", 2500, 1);
    full_drains(1);
    reset_mid_drain("chip", 900, 0);
    full_drains(1);

    // Reset the host side a few words before the end
    // Every drain before it has left the toggle at one, so the reset flips it back while every read has
    // been issued, and that flip must not be taken as the last transfer.
    for (int round = 0; round < 10; round++) begin
      reset_mid_drain("host", WORDS - 10, 1);
      full_drains(1);
    end
    ready_percent = 50;
    reset_mid_drain("host", 17, 1);
    full_drains(1);

    // Reset the host side while idle
    ctrl_host_reset = 1'b1;
    #1000ns;
    ctrl_host_reset = 1'b0;
    full_drains(1);

    if (most_after_fall > 2) begin
      errors++;
    end
    if (most_after_fall < 2) begin
      errors++;
      $display("ERROR: no case of two words after host_ready fell was seen");
    end
    $display("%0d drains started, %0d completed at the pins, %0d drain_done, %0d drain_abort", started_drains,
             completed_drains, done_count, abort_count);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
