// Key-equation solver unit testbench

module key_equation_tb;

  localparam int RECORD_BYTES = 256;
  localparam int MAX_RECORDS = 4096;
  localparam int OFFSET_T8 = 0;
  localparam int OFFSET_COMPLEXITY = 3;
  localparam int OFFSET_ERASURES = 2;
  localparam int OFFSET_SYNDROME = 8;
  localparam int OFFSET_LOCATOR = 24;
  localparam int OFFSET_LAMBDA = 40;
  localparam int OFFSET_OMEGA = 57;

  logic [7:0] vectors [MAX_RECORDS * RECORD_BYTES];

  logic        core_clk;
  logic        rst_n;
  logic        scan_en;
  logic        start;
  logic        ready;
  logic        t_is_8;
  logic [7:0]  syndrome [16];
  logic [4:0]  erasure_count;
  logic [7:0]  erasure_locator [16];
  logic [15:0] tag_in;
  logic        done;
  logic        done_ready;
  logic [7:0]  lambda [17];
  logic [7:0]  omega [16];
  logic [4:0]  complexity;
  logic [4:0]  erasures_used;
  logic        t_is_8_out;
  logic [15:0] tag_out;

  hawfinch_key_equation dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .ready           (ready),
    .t_is_8          (t_is_8),
    .syndrome        (syndrome),
    .erasure_count   (erasure_count),
    .erasure_locator (erasure_locator),
    .tag_in          (tag_in),
    .done            (done),
    .done_ready      (done_ready),
    .lambda          (lambda),
    .omega           (omega),
    .complexity      (complexity),
    .erasures_used   (erasures_used),
    .t_is_8_out      (t_is_8_out),
    .tag_out         (tag_out)
  );

  initial core_clk = 1'b0;
  always #5 core_clk = !core_clk;

  // Field arithmetic kept apart from the design package
  function automatic logic [7:0] field_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int k = 0; k < 8; k++) begin
      if (b[k]) product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] field_inv(input logic [7:0] a);
    for (int b = 1; b < 256; b++) begin
      if (field_mul(a, b[7:0]) == 8'h01) return b[7:0];
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] byte_at(input int record, input int offset);
    return vectors[(record + 1) * RECORD_BYTES + offset];
  endfunction

  int records;
  int errors;
  int checked;
  int issued;
  int expected_queue [$];
  int cycle;
  int last_accept_cycle;
  int last_accept_two_t;
  int cadence_checked;
  int cadence_errors;
  bit check_cadence;
  int stall_percent;
  int gap_percent;
  int seed;
  string vector_file;

  // Drive one record
  task automatic present(input int record);
    t_is_8 = byte_at(record, OFFSET_T8)[0];
    erasure_count = byte_at(record, OFFSET_ERASURES)[4:0];
    for (int j = 0; j < 16; j++) begin
      syndrome[j] = byte_at(record, OFFSET_SYNDROME + j);
      // Fill unused locator slots with noise so that only the first f may matter
      erasure_locator[j] = (j < erasure_count) ? byte_at(record, OFFSET_LOCATOR + j) : 8'($urandom);
    end
    tag_in = 16'(record);
  endtask

  // Compare one result
  task automatic check_result();
    int record;
    logic [7:0] scale;
    logic [7:0] expected;
    logic [7:0] seen;
    if (expected_queue.size() == 0) begin
      $display("ERROR: result with tag %0d and nothing outstanding", tag_out);
      errors++;
      return;
    end
    record = expected_queue.pop_front();
    if (tag_out != 16'(record)) begin
      $display("ERROR: tag %0d, expected %0d", tag_out, record);
      errors++;
    end
    if (complexity != byte_at(record, OFFSET_COMPLEXITY)[4:0] || erasures_used != byte_at(record, OFFSET_ERASURES)[4:0]
        || t_is_8_out != byte_at(record, OFFSET_T8)[0]) begin
      $display("ERROR: record %0d L %0d f %0d t8 %0d, expected L %0d f %0d", record, complexity, erasures_used,
               t_is_8_out, byte_at(record, OFFSET_COMPLEXITY), byte_at(record, OFFSET_ERASURES));
      errors++;
    end
    if (lambda[0] == 8'h00) begin
      $display("ERROR: record %0d lambda_0 is zero", record);
      errors++;
      return;
    end
    scale = field_inv(lambda[0]);
    for (int j = 0; j < 17; j++) begin
      expected = byte_at(record, OFFSET_LAMBDA + j);
      seen = field_mul(lambda[j], scale);
      if (seen !== expected) begin
        $display("ERROR: record %0d lambda[%0d] %02x (normalized), expected %02x", record, j, seen, expected);
        errors++;
      end
    end
    for (int j = 0; j < 16; j++) begin
      expected = byte_at(record, OFFSET_OMEGA + j);
      seen = field_mul(omega[j], scale);
      if (seen !== expected) begin
        $display("ERROR: record %0d omega[%0d] %02x (normalized), expected %02x", record, j, seen, expected);
        errors++;
      end
    end
    checked++;
  endtask

  // Run records first to last-1 through the solver
  task automatic run_phase(input string name, input int first, input int last, input int stalls, input int gaps,
                           input bit cadence);
    int next;
    next = first;
    stall_percent = stalls;
    gap_percent = gaps;
    check_cadence = cadence;
    $display("phase %s: records %0d to %0d, done_ready low %0d%%, start gaps %0d%%", name, first, last - 1, stalls, gaps);
    last_accept_cycle = -1;
    last_accept_two_t = 0;
    while (next < last || expected_queue.size() != 0) begin
      @(posedge core_clk);
      cycle++;
      if (done && done_ready) begin
        check_result();
      end
      if (start && ready) begin
        if (check_cadence && last_accept_cycle >= 0) begin
          cadence_checked++;
          if (cycle - last_accept_cycle != last_accept_two_t + 1) begin
            $display("ERROR: start accepted %0d cycles after the previous one, expected %0d",
                     cycle - last_accept_cycle, last_accept_two_t + 1);
            cadence_errors++;
            errors++;
          end
        end
        last_accept_cycle = cycle;
        last_accept_two_t = t_is_8 ? 16 : 10;
        expected_queue.push_back(next);
        next++;
        issued++;
        if ((issued % 200) == 0) begin
          $display("  %0d codewords started, %0d checked, %0d errors", issued, checked, errors);
        end
      end
      #1;
      done_ready = ($urandom_range(99) >= stall_percent);
      #1;
      start = 1'b0;
      if (next < last && ready && ($urandom_range(99) >= gap_percent)) begin
        present(next);
        start = 1'b1;
      end
    end
    start = 1'b0;
    done_ready = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "vectors.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(vector_file, vectors);
    records = {24'h000000, vectors[0]} * 256 + {24'h000000, vectors[1]};
    $display("key_equation_tb: %0d records from %s", records, vector_file);
    if (records == 0 || records >= MAX_RECORDS) begin
      $display("FAIL: key_equation_tb could not read its vectors");
      $finish;
    end

    errors = 0;
    checked = 0;
    issued = 0;
    cycle = 0;
    cadence_checked = 0;
    cadence_errors = 0;
    scan_en = 1'b0;
    start = 1'b0;
    done_ready = 1'b1;
    t_is_8 = 1'b0;
    erasure_count = 5'd0;
    tag_in = 16'h0000;
    for (int j = 0; j < 16; j++) begin
      syndrome[j] = 8'h00;
      erasure_locator[j] = 8'h00;
    end
    rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #1;
    rst_n = 1'b1;
    if (done !== 1'b0 || ready !== 1'b0) begin
      $display("ERROR: in the first cycle after reset done %b ready %b", done, ready);
      errors++;
    end

    run_phase("stream", 0, records / 2, 0, 0, 1'b1);
    run_phase("stalls", records / 2, records - 8, 60, 30, 1'b0);

    // Reset in mid-computation, then start in the first cycle after it
    $display("phase reset: reset during an iteration, restart in the first cycle after");
    present(records - 8);
    start = 1'b1;
    @(posedge core_clk);
    #1;
    start = 1'b0;
    repeat (7) @(posedge core_clk);
    #1;
    rst_n = 1'b0;
    #2;
    if (done !== 1'b0 || ready !== 1'b0) begin
      $display("ERROR: during reset done %b ready %b", done, ready);
      errors++;
    end
    @(posedge core_clk);
    #1;
    rst_n = 1'b1;
    run_phase("after reset", records - 8, records, 20, 0, 1'b0);

    repeat (40) @(posedge core_clk);
    if (done !== 1'b0) begin
      $display("ERROR: done still high with nothing outstanding");
      errors++;
    end

    $display("key_equation_tb: %0d of %0d results checked, %0d start intervals checked (%0d wrong), %0d errors",
             checked, records, cadence_checked, cadence_errors, errors);
    if (errors == 0 && checked == records && cadence_checked > 0) begin
      $display("PASS: key_equation_tb");
    end else begin
      $display("FAIL: key_equation_tb");
    end
    $finish;
  end

endmodule
