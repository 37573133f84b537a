// Scan sequencer testbench

`timescale 1ns/1ps

module core_sequencer_tb;

  localparam logic BUFFER = 1'b1;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             start = 1'b0;
  logic [2:0]       pass_number = '0;
  logic             busy;
  logic             rd_ready = 1'b0;
  logic             rd_ready_q = 1'b0;
  logic             fix_request_valid = 1'b0;
  logic [1:0]       fix_request_bank = '0;
  logic [9:0]       fix_request_address = '0;
  logic [3:0]       bank_grant;
  logic [3:0]       bank_command_valid;
  logic [3:0]       bank_command_fix;
  logic [3:0][9:0]  bank_command_address;
  logic             flag_read_valid;
  logic [9:0]       flag_read_address;
  logic             bis_read_valid;
  logic [7:0]       bis_read_address;
  logic [3:0][31:0] buffer0_data;
  logic [3:0][31:0] buffer1_data;
  logic [31:0]      flag_data;
  logic [15:0]      bis_data;
  logic             rd_valid;
  logic             rd_first;
  logic [6:0]       rd_pair;
  logic [5:0]       rd_beat;
  logic [63:0]      rd_data;
  logic [31:0]      flag_rd_word;

  hawfinch_scan_sequencer dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (start),
    .pass_number          (pass_number),
    .buffer               (BUFFER),
    .busy                 (busy),
    .rd_ready             (rd_ready_q),
    .fix_request_valid    (fix_request_valid),
    .fix_request_bank     (fix_request_bank),
    .fix_request_address  (fix_request_address),
    .bank_grant           (bank_grant),
    .bank_command_valid   (bank_command_valid),
    .bank_command_fix     (bank_command_fix),
    .bank_command_address (bank_command_address),
    .flag_read_valid      (flag_read_valid),
    .flag_read_address    (flag_read_address),
    .bis_read_valid       (bis_read_valid),
    .bis_read_address     (bis_read_address),
    .buffer0_data         (buffer0_data),
    .buffer1_data         (buffer1_data),
    .flag_data            (flag_data),
    .bis_data             (bis_data),
    .rd_valid             (rd_valid),
    .rd_first             (rd_first),
    .rd_pair              (rd_pair),
    .rd_beat              (rd_beat),
    .rd_data              (rd_data),
    .flag_rd_word         (flag_rd_word)
  );

  always #5 clk = ~clk;

  // Buffer 1 banks with their stations; buffer 0 data must never be selected
  logic        fill_valid [4];
  logic [9:0]  fill_address [4];
  logic [1:0]  fill_lane [4];
  logic [7:0]  fill_symbol [4];

  assign buffer0_data = {4{32'hDEAD_BEEF}};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        read_enable;
    logic [9:0]  read_address;
    logic [31:0] read_data;
    logic        write_enable;
    logic [9:0]  write_address;
    logic [31:0] write_data;
    logic [31:0] write_mask;

    hawfinch_bank_station u_station (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .command_valid     (bank_command_valid[b]),
      .command_fix       (bank_command_fix[b]),
      .command_address   (bank_command_address[b]),
      .fix_pattern       (32'h0),
      .drain_valid       (1'b0),
      .drain_address     (10'h0),
      .fill_valid        (fill_valid[b]),
      .fill_address      (fill_address[b]),
      .fill_lane         (fill_lane[b]),
      .fill_symbol       (fill_symbol[b]),
      .read_data         (buffer1_data[b]),
      .mem_read_enable   (read_enable),
      .mem_read_address  (read_address),
      .mem_read_data     (read_data),
      .mem_write_enable  (write_enable),
      .mem_write_address (write_address),
      .mem_write_data    (write_data),
      .mem_write_mask    (write_mask)
    );

    hawfinch_sram_1024x32 u_memory (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // Flag memory behind its port
  logic        flag_fill_valid = 1'b0;
  logic [9:0]  flag_fill_address = '0;
  logic [31:0] flag_fill_data = '0;
  logic        flag_update_ready;
  logic        flag_busy;
  logic        flags_read_enable;
  logic [9:0]  flags_read_address;
  logic [31:0] flags_read_data;
  logic        flags_write_enable;
  logic [9:0]  flags_write_address;
  logic [31:0] flags_write_data;
  logic [31:0] flags_write_mask;

  hawfinch_flag_port u_flag_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .fill_valid        (flag_fill_valid),
    .fill_address      (flag_fill_address),
    .fill_data         (flag_fill_data),
    .fill_mask         (32'hFFFF_FFFF),
    .update_valid      (1'b0),
    .update_address    (10'h0),
    .update_data       (32'h0),
    .update_ready      (flag_update_ready),
    .read_valid        (flag_read_valid),
    .read_address      (flag_read_address),
    .read_data         (flag_data),
    .busy              (flag_busy),
    .mem_read_enable   (flags_read_enable),
    .mem_read_address  (flags_read_address),
    .mem_read_data     (flags_read_data),
    .mem_write_enable  (flags_write_enable),
    .mem_write_address (flags_write_address),
    .mem_write_data    (flags_write_data),
    .mem_write_mask    (flags_write_mask)
  );

  hawfinch_sram_1024x32 u_flags (
    .clk           (clk),
    .read_enable   (flags_read_enable),
    .read_address  (flags_read_address),
    .read_data     (flags_read_data),
    .write_enable  (flags_write_enable),
    .write_address (flags_write_address),
    .write_data    (flags_write_data),
    .write_mask    (flags_write_mask)
  );

  // Burst-indicator memory with the core's port registers
  logic        bis_fill_valid = 1'b0;
  logic [7:0]  bis_fill_address = '0;
  logic [15:0] bis_fill_data = '0;
  logic [15:0] bis_fill_mask = '0;
  logic        bis_port_a_valid;
  logic [7:0]  bis_port_a_address;
  logic        bis_read_pending;
  logic [15:0] bis_read_data;

  always_ff @(posedge clk) begin
    bis_port_a_valid <= bis_read_valid;
    bis_port_a_address <= bis_read_address;
    bis_read_pending <= bis_port_a_valid;
    if (bis_read_pending) begin
      bis_data <= bis_read_data;
    end
  end

  hawfinch_sram_256x16 u_bis (
    .clk           (clk),
    .read_enable   (bis_port_a_valid),
    .read_address  (bis_port_a_address),
    .read_data     (bis_read_data),
    .write_enable  (bis_fill_valid),
    .write_address (bis_fill_address),
    .write_data    (bis_fill_data),
    .write_mask    (bis_fill_mask)
  );

  int errors = 0;
  int fault = 0;
  int cycle = 0;

  // Symbol contents
  function automatic logic [7:0] symbol_value(input int row, input int col);
    symbol_value = 8'((row * 7 + col * 13 + (row * col) / 5 + 1) & 255);
  endfunction

  function automatic logic [7:0] bis_value(input int codeword, input int index);
    bis_value = 8'((codeword * 41 + index * 3 + 17) & 255);
  endfunction

  function automatic logic [31:0] flag_value(input int address);
    flag_value = 32'(address * 32'h9E37_79B9);
  endfunction

  // Pair order of each pass kind
  function automatic int pair_of(input int pass, input int order);
    int quarter [4];
    if (pass == 0) begin
      return order;
    end
    if (pass % 2 == 1) begin
      quarter = '{0, 34, 17, 51};
    end else begin
      quarter = '{0, 30, 15, 45};
    end
    if (fault == 1) begin
      quarter = '{0, 17, 34, 51};
    end
    return quarter[order % 4] + order / 4;
  endfunction

  function automatic int flag_address_of(input int pass, input int pair, input int beat);
    if (pass == 0) begin
      return -1;
    end
    if (pass % 2 == 1) begin
      return 512 * BUFFER + 15 * (pair / 2) + beat / 2;
    end
    return 512 * BUFFER + 15 * beat + ((fault == 2) ? pair / 8 : pair / 4);
  endfunction

  task automatic step();
    @(negedge clk);
  endtask

  // Fill buffer 1, the flags and the burst-indicator words
  task automatic preload();
    for (int row = 0; row < 136; row++) begin
      for (int col = 0; col < 120; col++) begin
        int b;
        b = ((row / 2) + (col / 2)) % 4;
        fill_valid[b] = 1'b1;
        fill_address[b] = 10'(15 * (row / 2) + (col / 2) / 4);
        fill_lane[b] = 2'(2 * (row % 2) + (col % 2));
        fill_symbol[b] = symbol_value(row, col);
        step();
        fill_valid[b] = 1'b0;
      end
    end
    for (int word = 0; word < 510; word++) begin
      flag_fill_valid = 1'b1;
      flag_fill_address = 10'(512 * BUFFER + word);
      flag_fill_data = flag_value(512 * BUFFER + word);
      step();
    end
    flag_fill_valid = 1'b0;
    for (int codeword = 0; codeword < 6; codeword++) begin
      for (int index = 0; index < 40; index++) begin
        bis_fill_valid = 1'b1;
        bis_fill_address = 8'(128 * BUFFER + 20 * codeword + index / 2);
        bis_fill_data = {2{bis_value(codeword, index)}};
        bis_fill_mask = (index % 2 == 1) ? 16'hFF00 : 16'h00FF;
        step();
      end
    end
    bis_fill_valid = 1'b0;
  endtask

  // Partition model: registered ready copy and a history of ready
  logic [15:0] ready_history = '0;
  always_ff @(posedge clk) begin
    rd_ready_q <= rd_ready;
    ready_history <= {ready_history[14:0], rd_ready};
    cycle <= cycle + 1;
  end

  // Random correction reads on the words that no scan reads
  // Requests come at most every fourth cycle, so that no read meets the write of an earlier one.
  logic fix_traffic = 1'b0;
  int   fix_grants = 0;
  always @(negedge clk) begin
    fix_request_valid <= fix_traffic && (cycle % 4 == 0) && ($urandom % 2 == 0);
    fix_request_bank <= 2'($urandom);
    fix_request_address <= 10'(1020 + $urandom % 4);
  end

  // Check port A use in every cycle
  always @(posedge clk) begin
    if (fix_request_valid && bank_grant[fix_request_bank]) begin
      fix_grants <= fix_grants + 1;
    end
  end

  // Check one pass at the partition port
  task automatic run_pass(input int pass);
    int pairs;
    int beats;
    int order;
    int beat;
    int last_first;
    int beat_cycle;
    int lag;
    bit in_pair;
    pairs = (pass == 0) ? 3 : ((pass % 2 == 1) ? 68 : 60);
    beats = (pass == 0) ? 10 : ((pass % 2 == 1) ? 30 : 34);
    lag = (pass == 0) ? 10 : 7;
    order = 0;
    beat = 0;
    last_first = -100;
    in_pair = 0;
    pass_number = 3'(pass);
    start = 1'b1;
    step();
    start = 1'b0;
    while (order < pairs) begin
      rd_ready = ($urandom % 8) != 0 || (in_pair && $urandom % 2 == 0);
      @(posedge clk);
      #1;
      if (rd_valid) begin
        int pair;
        pair = pair_of(pass, order);
        if (rd_first) begin
          if (beat != 0) begin
            $display("FAIL: pass %0d pair %0d cut at beat %0d", pass, pair, beat);
            errors++;
          end
          if (cycle - last_first < 4) begin
            $display("FAIL: pass %0d first beats %0d cycles apart", pass, cycle - last_first);
            errors++;
          end
          if (!ready_history[lag]) begin
            $display("FAIL: pass %0d pair %0d started while the ready copy was low", pass, pair);
            errors++;
          end
          last_first = cycle;
          in_pair = 1;
        end else if (pass != 0 && cycle != beat_cycle + 1) begin
          $display("FAIL: pass %0d pair %0d beat %0d not contiguous", pass, pair, beat);
          errors++;
        end
        beat_cycle = cycle;
        if (rd_pair != 7'(pair) || rd_beat != 6'(beat) || (rd_first != (beat == 0))) begin
          $display("FAIL: pass %0d order %0d: got pair %0d beat %0d first %0d, expected pair %0d beat %0d",
                   pass, order, rd_pair, rd_beat, rd_first, pair, beat);
          errors++;
        end
        for (int lane = 0; lane < 2; lane++) begin
          for (int s = 0; s < 4; s++) begin
            logic [7:0] expected;
            if (pass == 0) begin
              expected = bis_value(2 * pair + lane, 4 * beat + s);
            end else if (pass % 2 == 1) begin
              expected = symbol_value(2 * pair + lane, 4 * beat + s);
            end else begin
              expected = symbol_value(4 * beat + s, 2 * pair + lane);
            end
            if (rd_data[32 * lane + 8 * s +: 8] !== expected) begin
              $display("FAIL: pass %0d pair %0d beat %0d lane %0d symbol %0d is %02h, expected %02h",
                       pass, pair, beat, lane, s, rd_data[32 * lane + 8 * s +: 8], expected);
              errors++;
            end
          end
        end
        if (pass == 0) begin
          if (flag_rd_word !== 32'h0) begin
            $display("FAIL: pass 0 flag word not zero");
            errors++;
          end
        end else if (flag_rd_word !== flag_value(flag_address_of(pass, pair, beat))) begin
          $display("FAIL: pass %0d pair %0d beat %0d flag word %08h, expected word %0d", pass, pair, beat,
                   flag_rd_word, flag_address_of(pass, pair, beat));
          errors++;
        end
        beat++;
        if (beat == beats) begin
          beat = 0;
          order++;
          in_pair = 0;
        end
      end
      @(negedge clk);
      if (errors > 20) begin
        $display("FAIL: too many errors");
        $finish;
      end
    end
    while (busy) begin
      step();
    end
    step();
    if (rd_valid) begin
      $display("FAIL: extra beat after pass %0d", pass);
      errors++;
    end
    $display("  pass %0d: %0d pairs of %0d beats checked", pass, pairs, beats);
  endtask

  initial begin
    if ($test$plusargs("fault_order")) begin
      fault = 1;
    end
    if ($test$plusargs("fault_flag")) begin
      fault = 2;
    end
    for (int b = 0; b < 4; b++) begin
      fill_valid[b] = 1'b0;
      fill_address[b] = '0;
      fill_lane[b] = '0;
      fill_symbol[b] = '0;
    end
    repeat (3) step();
    rst_n = 1'b1;
    step();
    $display("preload buffer 1, its flags and burst-indicator words");
    preload();

    $display("pass 0, row pass and column pass with a random ready");
    fix_traffic = 1'b1;
    run_pass(0);
    run_pass(1);
    run_pass(2);
    run_pass(5);
    run_pass(6);
    fix_traffic = 1'b0;
    $display("%0d correction reads granted beside the scan", fix_grants);
    if (fix_grants == 0) begin
      $display("FAIL: no correction read was granted");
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
