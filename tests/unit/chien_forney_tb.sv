// Chien search and Forney unit testbench

module chien_forney_tb;

  parameter int CHIEN_POSITIONS = 4;
  parameter int QUEUE_DEPTH = 4;

  localparam int RECORD_BYTES = 256;
  localparam int MAX_RECORDS = 4096;
  localparam int OFFSET_T8 = 0;
  localparam int OFFSET_LENGTH = 1;
  localparam int OFFSET_ERASURES = 2;
  localparam int OFFSET_COMPLEXITY = 3;
  localparam int OFFSET_SUCCESS = 4;
  localparam int OFFSET_COUNT = 5;
  localparam int OFFSET_SCALE = 6;
  localparam int OFFSET_LAMBDA = 40;
  localparam int OFFSET_OMEGA = 57;
  localparam int OFFSET_FIX = 73;
  localparam int OFFSET_RECEIVED = 105;

  logic [7:0] vectors [MAX_RECORDS * RECORD_BYTES];

  logic        core_clk;
  logic        rst_n;
  logic        scan_en;
  logic        in_valid;
  logic        in_ready;
  logic [7:0]  lambda [17];
  logic [7:0]  omega [16];
  logic [4:0]  complexity;
  logic [4:0]  erasures_used;
  logic        t_is_8;
  logic [7:0]  length;
  logic [15:0] tag_in;
  logic        result_valid;
  logic        result_success;
  logic [4:0]  result_count;
  logic [15:0] result_tag;
  logic        fix_valid;
  logic        fix_ready;
  logic [7:0]  fix_index;
  logic [7:0]  fix_value;
  logic [15:0] fix_tag;

  hawfinch_chien_forney #(
    .CHIEN_POSITIONS (CHIEN_POSITIONS),
    .QUEUE_DEPTH     (QUEUE_DEPTH)
  ) dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .lambda         (lambda),
    .omega          (omega),
    .complexity     (complexity),
    .erasures_used  (erasures_used),
    .t_is_8         (t_is_8),
    .length         (length),
    .tag_in         (tag_in),
    .result_valid   (result_valid),
    .result_success (result_success),
    .result_count   (result_count),
    .result_tag     (result_tag),
    .fix_valid      (fix_valid),
    .fix_ready      (fix_ready),
    .fix_index      (fix_index),
    .fix_value      (fix_value),
    .fix_tag        (fix_tag)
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

  function automatic logic [7:0] field_alpha_pow(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int k = 0; k < (exponent % 255); k++) begin
      value = field_mul(value, 8'h02);
    end
    return value;
  endfunction

  function automatic logic [7:0] byte_at(input int record, input int offset);
    return vectors[(record + 1) * RECORD_BYTES + offset];
  endfunction

  function automatic int search_cycles(input int record);
    return (int'(byte_at(record, OFFSET_LENGTH)) + CHIEN_POSITIONS - 1) / CHIEN_POSITIONS;
  endfunction

  int records;
  int errors;
  int results_checked;
  int fixes_checked;
  int codewords_repaired;
  int cycle;
  int result_queue [$];
  int release_queue [$];
  int fixes_seen;
  logic [7:0] repaired [136];
  int last_result_cycle;
  int cadence_checked;
  int cadence_errors;
  bit check_cadence;
  int ready_percent;
  int gap_percent;
  int seed;
  int sent;
  int rows [$];
  int columns [$];
  int indicators [$];
  int mixed [$];
  int tail [$];
  string vector_file;

  // Drive one record, scaled to show that the search ignores a common factor
  task automatic present(input int record);
    logic [7:0] scale;
    scale = byte_at(record, OFFSET_SCALE);
    for (int j = 0; j < 17; j++) begin
      lambda[j] = field_mul(byte_at(record, OFFSET_LAMBDA + j), scale);
    end
    for (int k = 0; k < 16; k++) begin
      omega[k] = field_mul(byte_at(record, OFFSET_OMEGA + k), scale);
    end
    complexity = byte_at(record, OFFSET_COMPLEXITY)[4:0];
    erasures_used = byte_at(record, OFFSET_ERASURES)[4:0];
    t_is_8 = byte_at(record, OFFSET_T8)[0];
    length = byte_at(record, OFFSET_LENGTH);
    tag_in = 16'(record);
  endtask

  // Check that the repaired word has zero syndromes
  task automatic check_codeword(input int record);
    int n;
    int two_t;
    logic [7:0] root;
    logic [7:0] syndrome;
    n = int'(byte_at(record, OFFSET_LENGTH));
    two_t = byte_at(record, OFFSET_T8)[0] ? 16 : 10;
    for (int j = 0; j < two_t; j++) begin
      root = field_alpha_pow(j);
      syndrome = 8'h00;
      for (int i = 0; i < n; i++) begin
        syndrome = field_mul(syndrome, root) ^ repaired[i];
      end
      if (syndrome != 8'h00) begin
        $display("ERROR: record %0d repaired word has S%0d = %02x", record, j, syndrome);
        errors++;
        return;
      end
    end
    codewords_repaired++;
  endtask

  // Start collecting the corrections of one codeword
  task automatic open_release(input int record);
    fixes_seen = 0;
    for (int i = 0; i < 136; i++) begin
      repaired[i] = byte_at(record, OFFSET_RECEIVED + i);
    end
  endtask

  // Result monitor
  task automatic check_result();
    int record;
    int expected_count;
    bit expected_success;
    if (result_queue.size() == 0) begin
      $display("ERROR: result for tag %0d with nothing outstanding", result_tag);
      errors++;
      return;
    end
    record = result_queue.pop_front();
    expected_success = byte_at(record, OFFSET_SUCCESS)[0];
    expected_count = int'(byte_at(record, OFFSET_COUNT));
    if (result_tag != 16'(record) || result_success != expected_success || result_count != 5'(expected_count)) begin
      $display("ERROR: record %0d result tag %0d success %0d count %0d, expected success %0d count %0d",
               record, result_tag, result_success, result_count, expected_success, expected_count);
      errors++;
    end
    // A long code searches for at least 20 cycles, enough to release 16 corrections, so its searches run back to back
    if (check_cadence && last_result_cycle >= 0) begin
      cadence_checked++;
      if (cycle - last_result_cycle != search_cycles(record)) begin
        $display("ERROR: record %0d result %0d cycles after the previous one, expected %0d", record,
                 cycle - last_result_cycle, search_cycles(record));
        cadence_errors++;
        errors++;
      end
    end
    last_result_cycle = cycle;
    if (result_success && result_count != 0) begin
      if (release_queue.size() == 0) begin
        open_release(record);
      end
      release_queue.push_back(record);
    end
    results_checked++;
  endtask

  // Correction monitor
  task automatic check_fix();
    int record;
    bit found;
    if (release_queue.size() == 0) begin
      $display("ERROR: correction index %0d value %02x with no released codeword", fix_index, fix_value);
      errors++;
      return;
    end
    record = release_queue[0];
    if (fix_tag != 16'(record)) begin
      $display("ERROR: correction tag %0d, expected %0d", fix_tag, record);
      errors++;
    end
    found = 1'b0;
    for (int slot = 0; slot < byte_at(record, OFFSET_COUNT); slot++) begin
      if (byte_at(record, OFFSET_FIX + 2 * slot) == fix_index && byte_at(record, OFFSET_FIX + 2 * slot + 1) == fix_value) begin
        found = 1'b1;
      end
    end
    if (!found || fix_value == 8'h00 || fix_index >= byte_at(record, OFFSET_LENGTH)) begin
      $display("ERROR: record %0d correction index %0d value %02x is not expected", record, fix_index, fix_value);
      errors++;
    end
    repaired[fix_index] = repaired[fix_index] ^ fix_value;
    fixes_seen++;
    fixes_checked++;
    if (fixes_seen == int'(byte_at(record, OFFSET_COUNT))) begin
      check_codeword(record);
      void'(release_queue.pop_front());
      if (release_queue.size() != 0) begin
        open_release(release_queue[0]);
      end
    end
  endtask

  // Run a list of records
  task automatic run_phase(input string name, input int list [$], input int ready_low, input int gaps, input bit cadence);
    int next;
    int first_result_cycle;
    int results_at_start;
    next = 0;
    ready_percent = 100 - ready_low;
    gap_percent = gaps;
    check_cadence = cadence;
    last_result_cycle = -1;
    first_result_cycle = -1;
    results_at_start = results_checked;
    $display("phase %s: %0d records, fix_ready low %0d%%, input gaps %0d%%", name, list.size(), ready_low, gaps);
    while (next < list.size() || result_queue.size() != 0 || release_queue.size() != 0) begin
      @(posedge core_clk);
      cycle++;
      if (result_valid) begin
        if (first_result_cycle < 0) begin
          first_result_cycle = cycle;
        end
        check_result();
      end
      if (fix_valid && fix_ready) begin
        check_fix();
      end
      if (in_valid && in_ready) begin
        result_queue.push_back(list[next]);
        next++;
        sent++;
        if ((sent % 200) == 0) begin
          $display("  %0d codewords sent, %0d results and %0d corrections checked, %0d errors", sent,
                   results_checked, fixes_checked, errors);
        end
      end
      #1;
      in_valid = 1'b0;
      if (next < list.size() && ($urandom_range(99) >= gap_percent)) begin
        present(list[next]);
        in_valid = 1'b1;
      end
      fix_ready = ($urandom_range(99) < ready_percent);
    end
    if (results_checked - results_at_start > 1) begin
      $display("  %0d results, %0.2f cycles apart on average", results_checked - results_at_start,
               real'(last_result_cycle - first_result_cycle) / real'(results_checked - results_at_start - 1));
    end
    in_valid = 1'b0;
    fix_ready = 1'b1;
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
    $display("chien_forney_tb: CHIEN_POSITIONS %0d, QUEUE_DEPTH %0d, %0d records from %s", CHIEN_POSITIONS,
             QUEUE_DEPTH, records, vector_file);
    if (records == 0 || records >= MAX_RECORDS) begin
      $display("FAIL: chien_forney_tb could not read its vectors");
      $finish;
    end

    errors = 0;
    results_checked = 0;
    fixes_checked = 0;
    codewords_repaired = 0;
    cycle = 0;
    cadence_checked = 0;
    cadence_errors = 0;
    sent = 0;
    scan_en = 1'b0;
    in_valid = 1'b0;
    fix_ready = 1'b1;
    present(0);
    rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #1;
    rst_n = 1'b1;
    if (result_valid !== 1'b0 || fix_valid !== 1'b0 || in_ready !== 1'b0) begin
      $display("ERROR: in the first cycle after reset result_valid %b fix_valid %b in_ready %b", result_valid,
               fix_valid, in_ready);
      errors++;
    end

    // Stream each code on its own, as a pass does, and time the searches of the long codes
    for (int record = 0; record < records / 2; record++) begin
      case (byte_at(record, OFFSET_LENGTH))
        8'd120: rows.push_back(record);
        8'd136: columns.push_back(record);
        default: indicators.push_back(record);
      endcase
    end
    run_phase("stream n=120", rows, 0, 0, 1'b1);
    run_phase("stream n=136", columns, 0, 0, 1'b1);
    run_phase("stream n=40", indicators, 0, 0, 1'b0);
    for (int record = records / 2; record < records - 8; record++) begin
      mixed.push_back(record);
    end
    run_phase("backpressure", mixed, 60, 40, 1'b0);

    // Reset during a search, then send in the first cycle after it
    $display("phase reset: reset during a search, new codeword in the first cycle after");
    present(records - 8);
    in_valid = 1'b1;
    @(posedge core_clk);
    #1;
    in_valid = 1'b0;
    repeat (6) @(posedge core_clk);
    #1;
    rst_n = 1'b0;
    #2;
    if (result_valid !== 1'b0 || fix_valid !== 1'b0 || in_ready !== 1'b0) begin
      $display("ERROR: during reset result_valid %b fix_valid %b in_ready %b", result_valid, fix_valid, in_ready);
      errors++;
    end
    @(posedge core_clk);
    #1;
    rst_n = 1'b1;
    present(records - 8);
    in_valid = 1'b1;
    for (int record = records - 8; record < records; record++) begin
      tail.push_back(record);
    end
    run_phase("after reset", tail, 20, 0, 1'b0);

    repeat (60) @(posedge core_clk);
    if (result_valid !== 1'b0 || fix_valid !== 1'b0) begin
      $display("ERROR: outputs still active with nothing outstanding");
      errors++;
    end

    $display("chien_forney_tb: %0d of %0d results, %0d corrections, %0d repaired codewords checked", results_checked,
             records, fixes_checked, codewords_repaired);
    $display("chien_forney_tb: %0d result intervals checked against ceil(n/%0d) (%0d wrong), %0d errors",
             cadence_checked, CHIEN_POSITIONS, cadence_errors, errors);
    if (errors == 0 && results_checked == records && cadence_checked > 0) begin
      $display("PASS: chien_forney_tb");
    end else begin
      $display("FAIL: chien_forney_tb");
    end
    $finish;
  end

endmodule
