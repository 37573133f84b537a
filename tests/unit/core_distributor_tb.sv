// Correction distributor testbench

`timescale 1ns/1ps

module core_distributor_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  // Partition side, with the boundary registers of the core
  logic        source_valid = 1'b0;
  logic [7:0]  source_row = '0;
  logic [6:0]  source_col = '0;
  logic [7:0]  source_value = '0;
  logic        fix_valid_q;
  logic [7:0]  fix_row_q;
  logic [6:0]  fix_col_q;
  logic [7:0]  fix_value_q;
  logic        fix_enable = 1'b1;
  logic        fix_ready;
  logic        fix_ready_q;
  logic        fix_ready_copy;

  logic        request_valid;
  logic [1:0]  request_bank;
  logic [9:0]  request_address;
  logic [3:0]  bank_grant;
  logic [31:0] bank_pattern [4];
  logic        correction_taken;
  logic        empty;

  // Scan stand-in owning port A of some banks
  logic [3:0]  scan_use = '0;
  logic [3:0]  command_valid;
  logic [3:0]  command_fix;
  logic [9:0]  command_address [4];

  logic        fill_valid [4];
  logic [9:0]  fill_address [4];
  logic [1:0]  fill_lane [4];
  logic [7:0]  fill_symbol [4];
  logic [31:0] read_data [4];
  logic        mem_read_enable [4];
  logic [9:0]  mem_read_address [4];
  logic [31:0] mem_read_data [4];
  logic        mem_write_enable [4];
  logic [9:0]  mem_write_address [4];
  logic [31:0] mem_write_data [4];
  logic [31:0] mem_write_mask [4];

  hawfinch_correction_distributor dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .fix_valid        (fix_valid_q),
    .fix_row          (fix_row_q),
    .fix_col          (fix_col_q),
    .fix_value        (fix_value_q),
    .fix_enable       (fix_enable),
    .fix_ready        (fix_ready),
    .request_valid    (request_valid),
    .request_bank     (request_bank),
    .request_address  (request_address),
    .bank_grant       (bank_grant),
    .bank_pattern     (bank_pattern),
    .correction_taken (correction_taken),
    .empty            (empty)
  );

  assign bank_grant = ~scan_use;

  // Register port A commands as the scan sequencer does
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (scan_use[b]) begin
        command_valid[b] <= 1'b1;
        command_fix[b] <= 1'b0;
        command_address[b] <= 10'(600 + b);
      end else begin
        command_valid[b] <= request_valid && (request_bank == 2'(b));
        command_fix[b] <= 1'b1;
        command_address[b] <= request_address;
      end
    end
  end

  // Model the partition's registered view of fix_ready
  always_ff @(posedge clk) begin
    fix_ready_q <= fix_ready;
    fix_ready_copy <= fix_ready_q;
    fix_valid_q <= source_valid;
    fix_row_q <= source_row;
    fix_col_q <= source_col;
    fix_value_q <= source_value;
  end

  logic [3:0] port_a_fix;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign port_a_fix[b] = u_station.port_a_fix;

    hawfinch_bank_station u_station (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .command_valid     (command_valid[b]),
      .command_fix       (command_fix[b]),
      .command_address   (command_address[b]),
      .fix_pattern       (bank_pattern[b]),
      .drain_valid       (1'b0),
      .drain_address     (10'h0),
      .fill_valid        (fill_valid[b]),
      .fill_address      (fill_address[b]),
      .fill_lane         (fill_lane[b]),
      .fill_symbol       (fill_symbol[b]),
      .read_data         (read_data[b]),
      .mem_read_enable   (mem_read_enable[b]),
      .mem_read_address  (mem_read_address[b]),
      .mem_read_data     (mem_read_data[b]),
      .mem_write_enable  (mem_write_enable[b]),
      .mem_write_address (mem_write_address[b]),
      .mem_write_data    (mem_write_data[b]),
      .mem_write_mask    (mem_write_mask[b])
    );

    hawfinch_sram_1024x32 u_memory (
      .clk           (clk),
      .read_enable   (mem_read_enable[b]),
      .read_address  (mem_read_address[b]),
      .read_data     (mem_read_data[b]),
      .write_enable  (mem_write_enable[b]),
      .write_address (mem_write_address[b]),
      .write_data    (mem_write_data[b]),
      .write_mask    (mem_write_mask[b])
    );
  end

  always #5 clk = ~clk;

  int          cycle = 0;
  int          errors = 0;
  int          fault = 0;
  int          sent = 0;
  int          taken = 0;
  int          commands = 0;
  int          loops = 0;
  int          late_items = 0;
  int          read_cycle [4][1024];
  logic        fix_in_loop [4][1024];
  logic [7:0]  model [136][120];

  // Map a symbol as the memory map defines it
  function automatic int bank_of(input int row, input int col);
    bank_of = ((row / 2) + (col / 2)) % 4;
  endfunction

  function automatic int address_of(input int row, input int col);
    address_of = 15 * (row / 2) + (col / 2) / 4;
  endfunction

  function automatic int lane_of(input int row, input int col);
    lane_of = 2 * (row % 2) + (col % 2);
  endfunction

  // Time every correction loop at the macros
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (correction_taken) begin
      taken <= taken + 1;
    end
    for (int b = 0; b < 4; b++) begin
      if (mem_read_enable[b]) begin
        read_cycle[b][mem_read_address[b]] <= cycle;
      end
      if (mem_read_enable[b] && port_a_fix[b]) begin
        fix_in_loop[b][mem_read_address[b]] <= 1'b1;
      end
      if (command_valid[b] && command_fix[b]) begin
        commands <= commands + 1;
      end
      if (mem_write_enable[b] && fix_in_loop[b][mem_write_address[b]]) begin
        fix_in_loop[b][mem_write_address[b]] <= 1'b0;
        loops <= loops + 1;
        if (cycle - read_cycle[b][mem_write_address[b]] != 3) begin
          $display("FAIL: bank %0d address %0d loop took %0d cycles", b, mem_write_address[b],
                   cycle - read_cycle[b][mem_write_address[b]]);
          errors <= errors + 1;
        end
      end
    end
  end

  // Count items that arrive after the registered ready fell
  logic fix_ready_was;
  int   since_fall = 0;
  int   worst_after_fall = 0;
  always @(posedge clk) begin
    fix_ready_was <= fix_ready;
    if (fix_ready_was && !fix_ready) begin
      since_fall <= 0;
    end else if (!fix_ready && fix_valid_q) begin
      since_fall <= since_fall + 1;
      if (since_fall + 1 > worst_after_fall) begin
        worst_after_fall <= since_fall + 1;
      end
    end
  end

  task automatic step();
    @(negedge clk);
  endtask

  // Preload rows 0 to 67 through the fill ports, one symbol per cycle
  task automatic preload();
    for (int row = 0; row < 68; row++) begin
      for (int col = 0; col < 120; col++) begin
        int b;
        b = bank_of(row, col);
        model[row][col] = 8'($urandom);
        fill_valid[b] = 1'b1;
        fill_address[b] = 10'(address_of(row, col));
        fill_lane[b] = 2'(lane_of(row, col));
        fill_symbol[b] = model[row][col];
        step();
        fill_valid[b] = 1'b0;
      end
    end
  endtask

  // Send one correction when the partition's copy of ready allows
  task automatic send(input int row, input int col, input logic [7:0] value);
    while (!fix_ready_copy) begin
      step();
    end
    source_valid = 1'b1;
    source_row = 8'(row);
    source_col = 7'(col);
    source_value = value;
    if (fix_enable) begin
      model[row][col] = model[row][col] ^ ((fault == 1 && sent == 5) ? (value ^ 8'h01) : value);
      sent++;
    end
    step();
    source_valid = 1'b0;
  endtask

  // Move the scan stand-in over two banks per cycle, like a pass
  logic scan_running = 1'b0;
  logic scan_hold = 1'b0;
  always @(negedge clk) begin
    if (scan_hold) begin
      scan_use <= 4'b1111;
    end else if (scan_running) begin
      scan_use <= (cycle % 2 == 0) ? 4'b0011 : 4'b1100;
    end else begin
      scan_use <= 4'b0000;
    end
  end

  task automatic wait_empty();
    int guard;
    guard = 0;
    repeat (3) step();
    while (!empty && guard < 1000) begin
      step();
      guard++;
    end
    if (!empty) begin
      $display("FAIL: distributor never became empty");
      errors++;
    end
    repeat (4) step();
  endtask

  // Compare every preloaded symbol with the memories
  task automatic check_memory();
    int mismatches;
    mismatches = 0;
    for (int row = 0; row < 68; row++) begin
      for (int col = 0; col < 120; col++) begin
        logic [31:0] word;
        int b;
        b = bank_of(row, col);
        case (b)
          0: word = g_bank[0].u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address_of(row, col)];
          1: word = g_bank[1].u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address_of(row, col)];
          2: word = g_bank[2].u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address_of(row, col)];
          default: word = g_bank[3].u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address_of(row, col)];
        endcase
        if (word[8*lane_of(row, col) +: 8] !== model[row][col]) begin
          if (mismatches < 5) begin
            $display("FAIL: symbol (%0d, %0d) is %02h, expected %02h", row, col, word[8*lane_of(row, col) +: 8], model[row][col]);
          end
          mismatches++;
        end
      end
    end
    errors += mismatches;
  endtask

  initial begin
    int commands_before;
    int loops_before;
    if ($test$plusargs("fault_value")) begin
      fault = 1;
    end
    if ($test$plusargs("fault_merge")) begin
      fault = 2;
    end
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 1024; a++) begin
        fix_in_loop[b][a] = 1'b0;
      end
      fill_valid[b] = 1'b0;
      fill_address[b] = '0;
      fill_lane[b] = '0;
      fill_symbol[b] = '0;
    end
    repeat (3) step();
    rst_n = 1'b1;
    repeat (3) step();

    $display("preload rows 0 to 67");
    preload();

    $display("directed merge: two corrections to one tile while its bank is held by the scan");
    scan_hold = 1'b1;
    commands_before = commands;
    send(10, 20, 8'h11);
    send(10, 21, 8'h22);
    send(11, 20, 8'h33);
    repeat (4) step();
    scan_hold = 1'b0;
    wait_empty();
    if (commands - commands_before != ((fault == 2) ? 3 : 1)) begin
      $display("FAIL: three corrections to one waiting word gave %0d commands", commands - commands_before);
      errors++;
    end

    $display("directed interlock: corrections to one word on consecutive cycles");
    commands_before = commands;
    loops_before = loops;
    send(30, 40, 8'h01);
    send(30, 40, 8'h02);
    send(31, 41, 8'h04);
    send(30, 41, 8'h08);
    wait_empty();
    $display("  %0d commands, %0d loops", commands - commands_before, loops - loops_before);
    if (commands - commands_before < 2) begin
      $display("FAIL: the interlock should hold the second correction while the first is in its loop");
      errors++;
    end

    $display("row codeword corrections under a running scan");
    scan_running = 1'b1;
    for (int col = 0; col < 120; col += 7) begin
      send(45, col, 8'(col + 1));
    end
    wait_empty();

    $display("column codeword corrections under a running scan");
    for (int row = 0; row < 68; row += 5) begin
      send(row, 77, 8'(row + 3));
    end
    wait_empty();

    $display("random corrections, bunched onto few words");
    for (int i = 0; i < 3000; i++) begin
      send(($urandom % 6) + 2, $urandom % 8, 8'(($urandom % 255) + 1));
      if ($urandom % 4 == 0) begin
        step();
      end
    end
    wait_empty();

    $display("random corrections over the whole half block");
    for (int i = 0; i < 3000; i++) begin
      send($urandom % 68, $urandom % 120, 8'(($urandom % 255) + 1));
    end
    wait_empty();

    $display("corrections dropped while fix_enable is low");
    fix_enable = 1'b0;
    for (int i = 0; i < 20; i++) begin
      send($urandom % 68, $urandom % 120, 8'h5A);
    end
    step();
    fix_enable = 1'b1;
    wait_empty();
    scan_running = 1'b0;

    $display("check memory contents");
    check_memory();

    $display("%0d corrections sent, %0d taken, %0d commands, %0d loops timed, at most %0d items after ready fell",
             sent, taken, commands, loops, worst_after_fall);
    if (taken != sent) begin
      $display("FAIL: %0d corrections taken for %0d sent", taken, sent);
      errors++;
    end
    if (commands != loops) begin
      $display("FAIL: %0d commands but %0d loops", commands, loops);
      errors++;
    end
    if (commands >= sent) begin
      $display("FAIL: no correction was merged");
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
