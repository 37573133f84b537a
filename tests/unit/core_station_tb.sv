// Bank station testbench

`timescale 1ns/1ps

module core_station_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        command_valid = 1'b0;
  logic        command_fix = 1'b0;
  logic [9:0]  command_address = '0;
  logic [31:0] fix_pattern = '0;
  logic        drain_valid = 1'b0;
  logic [9:0]  drain_address = '0;
  logic        fill_valid = 1'b0;
  logic [9:0]  fill_address = '0;
  logic [1:0]  fill_lane = '0;
  logic [7:0]  fill_symbol = '0;
  logic [31:0] read_data;
  logic        mem_read_enable;
  logic [9:0]  mem_read_address;
  logic [31:0] mem_read_data;
  logic        mem_write_enable;
  logic [9:0]  mem_write_address;
  logic [31:0] mem_write_data;
  logic [31:0] mem_write_mask;

  hawfinch_bank_station dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .command_valid     (command_valid),
    .command_fix       (command_fix),
    .command_address   (command_address),
    .fix_pattern       (fix_pattern),
    .drain_valid       (drain_valid),
    .drain_address     (drain_address),
    .fill_valid        (fill_valid),
    .fill_address      (fill_address),
    .fill_lane         (fill_lane),
    .fill_symbol       (fill_symbol),
    .read_data         (read_data),
    .mem_read_enable   (mem_read_enable),
    .mem_read_address  (mem_read_address),
    .mem_read_data     (mem_read_data),
    .mem_write_enable  (mem_write_enable),
    .mem_write_address (mem_write_address),
    .mem_write_data    (mem_write_data),
    .mem_write_mask    (mem_write_mask)
  );

  hawfinch_sram_1024x32 u_memory (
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

  int          cycle = 0;
  int          errors = 0;
  int          fault = 0;
  int          loops = 0;
  int          read_cycle [1024];
  logic        read_was_fix [1024];
  logic [31:0] model [1024];
  int          expected_latency;

  // Count edges and time each correction loop
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (mem_read_enable) begin
      read_cycle[mem_read_address] <= cycle;
    end
    if (mem_write_enable && read_was_fix[mem_write_address]) begin
      loops <= loops + 1;
      if (cycle - read_cycle[mem_write_address] != expected_latency) begin
        $display("FAIL: loop of address %0d took %0d cycles", mem_write_address, cycle - read_cycle[mem_write_address]);
        errors <= errors + 1;
      end
    end
  end

  function automatic logic [7:0] fill_value(input int address, input int lane);
    fill_value = 8'((address * 37 + lane * 101 + 5) & 255);
  endfunction

  task automatic step();
    @(negedge clk);
  endtask

  // Write one symbol through the fill port
  task automatic fill(input int address, input int lane, input logic [7:0] symbol);
    fill_valid = 1'b1;
    fill_address = 10'(address);
    fill_lane = 2'(lane);
    fill_symbol = symbol;
    model[address][8*lane +: 8] = symbol;
    step();
    fill_valid = 1'b0;
  endtask

  // Read a word and compare it three cycles later
  task automatic check_read(input int address, input logic use_drain);
    if (use_drain) begin
      drain_valid = 1'b1;
      drain_address = 10'(address);
    end else begin
      command_valid = 1'b1;
      command_fix = 1'b0;
      command_address = 10'(address);
    end
    step();
    drain_valid = 1'b0;
    command_valid = 1'b0;
    step();
    step();
    if (read_data !== model[address]) begin
      $display("FAIL: read of address %0d gave %08h, expected %08h", address, read_data, model[address]);
      errors++;
    end
  endtask

  // Pattern of a correction, with the fault switch flipping one bit
  function automatic logic [31:0] sent_pattern(input logic [31:0] pattern);
    sent_pattern = (fault == 2) ? (pattern ^ 32'h0000_0100) : pattern;
  endfunction

  // Issue corrections back to back, sending each pattern two cycles after its command
  task automatic fix_burst(input int first_address, input int count, input int stride);
    logic [31:0] patterns [64];
    for (int i = 0; i < count; i++) begin
      patterns[i] = {$urandom} & {{8{i[0]}}, {8{i[1]}}, 8'hFF, {8{i[2]}}};
      if (patterns[i] == 0) begin
        patterns[i] = 32'h0000_0001;
      end
      read_was_fix[first_address + i * stride] = 1'b1;
      model[first_address + i * stride] = model[first_address + i * stride] ^ patterns[i];
    end
    for (int i = 0; i < count + 2; i++) begin
      command_valid = (i < count);
      command_fix = 1'b1;
      command_address = 10'(first_address + i * stride);
      fix_pattern = (i >= 2) ? sent_pattern(patterns[i-2]) : 32'h0;
      step();
    end
    command_valid = 1'b0;
    command_fix = 1'b0;
    for (int i = 0; i < 6; i++) begin
      step();
    end
    for (int i = 0; i < count; i++) begin
      read_was_fix[first_address + i * stride] = 1'b0;
    end
  endtask

  // Send two corrections to one word a given number of cycles apart
  task automatic fix_twice(input int address, input int gap);
    read_was_fix[address] = 1'b1;
    model[address] = model[address] ^ 32'h0101_0000 ^ 32'h0000_0202;
    for (int i = 0; i < gap + 8; i++) begin
      command_valid = (i == 0) || (i == gap);
      command_fix = 1'b1;
      command_address = 10'(address);
      fix_pattern = (i == 2) ? 32'h0101_0000 : ((i == gap + 2) ? 32'h0000_0202 : 32'h0);
      step();
    end
    command_valid = 1'b0;
    read_was_fix[address] = 1'b0;
  endtask

  initial begin
    if ($test$plusargs("fault_latency")) begin
      fault = 1;
    end
    if ($test$plusargs("fault_pattern")) begin
      fault = 2;
    end
    expected_latency = (fault == 1) ? 4 : 3;
    for (int a = 0; a < 1024; a++) begin
      read_was_fix[a] = 1'b0;
      model[a] = 32'h0;
    end

    repeat (3) step();
    rst_n = 1'b1;
    step();

    $display("fill: 64 words through port B");
    for (int a = 0; a < 64; a++) begin
      for (int lane = 0; lane < 4; lane++) begin
        fill(a, lane, fill_value(a, lane));
      end
    end

    $display("scan reads and drain reads");
    for (int a = 0; a < 64; a++) begin
      check_read(a, a[0]);
    end

    $display("correction loop: single commands");
    for (int a = 0; a < 8; a++) begin
      fix_burst(a * 3, 1, 1);
    end

    $display("correction loop: one command per cycle to different words");
    fix_burst(20, 16, 1);
    fix_burst(1, 12, 5);

    $display("correction loop: same word again after the interlock gap of four cycles");
    for (int i = 0; i < 3; i++) begin
      fix_burst(40, 1, 1);
    end
    fix_twice(41, $test$plusargs("fault_collision") ? 3 : 4);

    $display("read back every word");
    for (int a = 0; a < 64; a++) begin
      check_read(a, 1'b0);
    end

    $display("%0d correction loops timed", loops);
    if (loops != 41) begin
      $display("FAIL: expected 41 correction loops, saw %0d", loops);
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
