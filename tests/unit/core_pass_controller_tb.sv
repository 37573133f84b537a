// Pass controller testbench

`timescale 1ns/1ps

module core_pass_controller_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  wire         report_rst_n = rst_n;
  logic        fill_ready;
  logic        fill_buffer;
  logic        fill_claim = 1'b0;
  logic        fill_done = 1'b0;
  logic        fill_abort = 1'b0;
  logic        filling_buffer;
  logic        drain_start;
  logic        drain_buffer;
  logic        drain_done = 1'b0;
  logic        drain_abort = 1'b0;
  logic        decoding_buffer;
  logic        pass_start;
  logic [2:0]  pass_number;
  logic        fix_enable;
  logic        cw_valid = 1'b0;
  logic [1:0]  cw_result = '0;
  logic        cw_pass_done = 1'b0;
  logic        cw_pass_clean = 1'b0;
  logic        cw_pass_fail = 1'b0;
  logic        correction_taken = 1'b0;
  logic        scan_busy = 1'b0;
  logic        distributor_empty = 1'b1;
  logic        flag_port_busy = 1'b0;
  logic        block_decoded;
  logic        block_drained;
  logic [1:0]  drained_result;
  logic [2:0]  drained_passes;
  logic [15:0] drained_corrected;
  logic [7:0]  drained_failed;

  hawfinch_pass_controller dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int fault = 0;
  int blocks = 0;
  int decoded_blocks = 0;

  // Expected outcome of a block
  typedef struct {
    bit clean [7];
    bit fail [7];
    int failed_count [7];
    int corrections [7];
    int result;
    int passes;
    int corrected;
    int failed;
  } block_t;

  block_t decode_queue [$];
  block_t drain_queue [$];

  // Apply the stop rule as the specification states it, from pass 2 on
  function automatic void predict(ref block_t block);
    block.corrected = 0;
    for (int p = 1; p <= 6; p++) begin
      block.corrected += block.corrections[p];
      if (p >= 2 && block.clean[p] && (!block.fail[p-1] || fault == 1)) begin
        block.result = 1;
        block.passes = p;
        block.failed = block.failed_count[p];
        return;
      end
      if (p == 6) begin
        block.result = block.fail[6] ? 3 : 2;
        block.passes = 6;
        block.failed = block.failed_count[6];
      end
    end
  endfunction

  function automatic block_t random_block(input int clean_percent, input int fail_percent);
    block_t block;
    for (int p = 0; p <= 6; p++) begin
      int roll;
      roll = $urandom % 100;
      block.clean[p] = (p > 0) && (roll < clean_percent);
      block.fail[p] = !block.clean[p] && (roll >= 100 - fail_percent);
      block.failed_count[p] = block.fail[p] ? 1 + $urandom % 5 : 0;
      block.corrections[p] = (p == 0 || block.clean[p]) ? 0 : $urandom % 40;
    end
    predict(block);
    return block;
  endfunction

  task automatic step();
    @(negedge clk);
  endtask

  // Answer one pass as the partition would, then keep the far units busy a while
  task automatic answer_pass(ref block_t block, input int pass);
    int busy_cycles;
    repeat (20 + $urandom % 30) step();
    for (int i = 0; i < block.corrections[pass]; i++) begin
      correction_taken = 1'b1;
      step();
      correction_taken = 1'b0;
      if ($urandom % 2 == 0) begin
        step();
      end
    end
    for (int i = 0; i < block.failed_count[pass]; i++) begin
      cw_valid = 1'b1;
      cw_result = 2'd2;
      step();
      cw_valid = 1'b0;
    end
    cw_valid = 1'b1;
    cw_result = block.clean[pass] ? 2'd0 : 2'd1;
    step();
    cw_valid = 1'b0;
    cw_pass_done = 1'b1;
    cw_pass_clean = block.clean[pass];
    cw_pass_fail = block.fail[pass];
    distributor_empty = 1'b0;
    step();
    cw_pass_done = 1'b0;
    cw_pass_clean = $urandom;
    cw_pass_fail = $urandom;
    busy_cycles = $urandom % 12;
    for (int i = 0; i < busy_cycles; i++) begin
      flag_port_busy = ($urandom % 2 == 0);
      scan_busy = ($urandom % 4 == 0);
      step();
      if (pass_start) begin
        $display("FAIL: pass started while the queues were busy");
        errors++;
      end
    end
    flag_port_busy = 1'b0;
    scan_busy = 1'b0;
    distributor_empty = 1'b1;
  endtask

  // Decoder side: follow pass_start through every block
  initial begin
    block_t block;
    int expected_pass;
    wait (rst_n);
    forever begin
      @(posedge clk);
      #1;
      if (block_decoded) begin
        if (expected_pass == 2) begin
          $display("FAIL: block %0d stopped after pass 1, and the stop rule applies from pass 2", decoded_blocks);
          errors++;
        end else if (expected_pass - 1 != block.passes) begin
          $display("FAIL: block %0d stopped after pass %0d, expected pass %0d", decoded_blocks, expected_pass - 1,
                   block.passes);
          errors++;
        end
        drain_queue.push_back(block);
        decoded_blocks++;
      end
      if (pass_start) begin
        if (pass_number == 3'd0) begin
          block = decode_queue.pop_front();
          expected_pass = 0;
        end
        if (pass_number != 3'(expected_pass)) begin
          $display("FAIL: pass %0d started, expected pass %0d", pass_number, expected_pass);
          errors++;
        end
        if (fix_enable != (pass_number != 3'd0)) begin
          $display("FAIL: fix_enable is %0d in pass %0d", fix_enable, pass_number);
          errors++;
        end
        @(negedge clk);
        answer_pass(block, expected_pass);
        expected_pass++;
      end
    end
  end

  // Fill one block into the offered buffer
  task automatic fill_block(input block_t block);
    int guard;
    guard = 0;
    while (!fill_ready && guard < 100000) begin
      step();
      guard++;
    end
    if (!fill_ready) begin
      $display("FAIL: no buffer offered for block %0d", blocks);
      errors++;
    end
    decode_queue.push_back(block);
    fill_claim = 1'b1;
    step();
    fill_claim = 1'b0;
    repeat (50) step();
    fill_done = 1'b1;
    step();
    fill_done = 1'b0;
  endtask

  // Drain every decoded block and compare its result
  int drain_delay = 5;
  initial begin
    wait (rst_n);
    forever begin
      @(posedge clk);
      #1;
      if (drain_start) begin
        block_t block;
        block = drain_queue.pop_front();
        repeat (drain_delay) @(negedge clk);
        @(negedge clk);
        drain_done = 1'b1;
        @(negedge clk);
        drain_done = 1'b0;
        if (drained_result != 2'(block.result) || drained_passes != 3'(block.passes)
            || drained_corrected != 16'(block.corrected) || drained_failed != 8'(block.failed)) begin
          $display("FAIL: block %0d gave result %0d passes %0d corrected %0d failed %0d, expected %0d %0d %0d %0d",
                   blocks, drained_result, drained_passes, drained_corrected, drained_failed,
                   block.result, block.passes, block.corrected, block.failed);
          errors++;
        end
        blocks++;
      end
    end
  end

  // Stop a run that hangs
  initial begin
    #20ms;
    $display("FAIL: time-out with %0d blocks drained (buffers %0d %0d, pass state %0d, pass %0d, %0d to decode, %0d to drain)",
             blocks, dut.buffer_state[0], dut.buffer_state[1], dut.pass_state, pass_number, decode_queue.size(),
             drain_queue.size());
    $finish;
  end

  initial begin
    block_t block;
    if ($test$plusargs("fault_rule")) begin
      fault = 1;
    end
    repeat (3) step();
    rst_n = 1'b1;
    repeat (3) step();

    $display("directed: every pass clean, no stop before pass 2");
    block = random_block(100, 0);
    predict(block);
    if (block.passes != 2) begin
      $display("FAIL: a clean block is predicted to stop after pass %0d", block.passes);
      errors++;
    end
    fill_block(block);

    $display("directed: pass 1 corrects, pass 2 clean");
    block = random_block(0, 0);
    block.corrections[1] = 11;
    block.clean[2] = 1;
    block.corrections[2] = 0;
    predict(block);
    fill_block(block);

    $display("directed: pass 1 clean, pass 2 corrects, pass 3 clean");
    block = random_block(0, 0);
    block.clean[1] = 1;
    block.corrections[1] = 0;
    block.corrections[2] = 11;
    block.clean[3] = 1;
    block.corrections[3] = 0;
    predict(block);
    fill_block(block);

    $display("directed: clean after a failed burst-indicator pass takes two passes");
    block = random_block(0, 0);
    block.fail[0] = 1;
    block.failed_count[0] = 1;
    block.clean[1] = 1;
    block.corrections[1] = 0;
    block.clean[2] = 1;
    block.corrections[2] = 0;
    predict(block);
    fill_block(block);

    $display("directed: a failure in pass 1 keeps a clean pass 2 from stopping");
    block = random_block(0, 0);
    block.fail[1] = 1;
    block.failed_count[1] = 3;
    block.clean[2] = 1;
    block.corrections[2] = 0;
    block.clean[3] = 1;
    block.corrections[3] = 0;
    predict(block);
    fill_block(block);

    $display("directed: never clean, no failure in pass 6");
    block = random_block(0, 0);
    predict(block);
    fill_block(block);

    $display("directed: failure in pass 6");
    block = random_block(0, 0);
    block.fail[6] = 1;
    block.failed_count[6] = 4;
    predict(block);
    fill_block(block);

    $display("random blocks with a slow drain, so that both buffers wait");
    drain_delay = 400;
    for (int i = 0; i < 60; i++) begin
      fill_block(random_block(25, 20));
    end
    drain_delay = 5;
    for (int i = 0; i < 40; i++) begin
      fill_block(random_block(35, 10));
    end

    while (blocks < 107) begin
      step();
    end
    repeat (20) step();
    $display("%0d blocks decoded and drained", blocks);
    if (blocks != 107) begin
      $display("FAIL: expected 107 blocks");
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
