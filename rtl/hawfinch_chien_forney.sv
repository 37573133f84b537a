// Chien search and Forney evaluation

module hawfinch_chien_forney
  import hawfinch_gf_pkg::*;
#(
  parameter int CHIEN_POSITIONS = 4,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  lambda [17],
  input  logic [7:0]  omega [16],
  input  logic [4:0]  complexity,
  input  logic [4:0]  erasures_used,
  input  logic        t_is_8,
  input  logic [7:0]  length,
  input  logic [15:0] tag_in,
  output logic        result_valid,
  output logic        result_success,
  output logic [4:0]  result_count,
  output logic [15:0] result_tag,
  output logic        fix_valid,
  input  logic        fix_ready,
  output logic [7:0]  fix_index,
  output logic [7:0]  fix_value,
  output logic [15:0] fix_tag
);

  localparam int P = CHIEN_POSITIONS;
  localparam int POINTER_BITS = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int ENTRY_BITS = 17 * 8 + 16 * 8 + 5 + 5 + 1 + 8 + 16;
  localparam int SLOTS = 16;

  // Powers alpha^(-j*p) for j = 0..16, packed eight bits per j
  function automatic logic [135:0] inverse_powers(input int step);
    logic [135:0] row;
    for (int j = 0; j < 17; j++) begin
      row[8 * j +: 8] = gf_alpha_pow(255 - ((j * step) % 255));
    end
    return row;
  endfunction

  // Queue of solver results
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   queue_count_q;
  logic [POINTER_BITS:0]   queue_count_next;
  logic                    in_ready_q;
  logic                    queue_write;
  logic                    queue_read;
  logic [ENTRY_BITS-1:0]   entry_in;
  logic [ENTRY_BITS-1:0]   entry_stored [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0]   head;

  // Search registers
  logic        search_active_q;
  logic        search_first_q;
  logic        search_bank_q;
  logic [7:0]  position_q;
  logic [7:0]  coefficient_q [17];
  logic [7:0]  evaluator_q [16];
  logic        search_last;
  logic        load;
  logic        load_bank;
  logic        bank_available;

  // Codeword details per bank
  logic        bank_busy_q [2];
  logic        bank_ready_q [2];
  logic [4:0]  bank_count_q [2];
  logic [4:0]  bank_complexity_q [2];
  logic [4:0]  bank_erasures_q [2];
  logic        bank_t8_q [2];
  logic [15:0] bank_tag_q [2];

  // Evaluation results
  logic [7:0]  locator_value [P];
  logic [7:0]  odd_value [P];
  logic [7:0]  evaluator_value [P];

  // First pipeline stage
  logic        stage_valid_q;
  logic        stage_first_q;
  logic        stage_last_q;
  logic        stage_bank_q;
  logic [7:0]  stage_position_q;
  logic [P-1:0] stage_root_q;
  logic [P-1:0] stage_write_q;
  logic [7:0]  stage_evaluator_q [P];
  logic [7:0]  stage_odd_q [P];

  // Root and correction counts
  logic [7:0]  roots_q;
  logic [4:0]  writes_q;
  logic [7:0]  roots_before;
  logic [4:0]  writes_before;
  logic [7:0]  roots_total;
  logic [5:0]  writes_total;
  logic [5:0]  slot_target [P];
  logic [5:0]  successful_limit;
  logic        success;

  // Correction slots
  logic [23:0] slot_stored [2][SLOTS];
  logic [23:0] slot_data [SLOTS];
  logic        slot_enable [SLOTS];

  // Release
  logic        release_active_q;
  logic        release_bank_q;
  logic [3:0]  release_pointer_q;
  logic        release_start;
  logic        release_start_bank;
  logic        release_read;
  logic        release_end;
  logic [23:0] release_slot;
  logic [7:0]  release_inverse;
  logic        forney_valid_q;
  logic [7:0]  forney_index_q;
  logic [7:0]  forney_evaluator_q;
  logic [7:0]  forney_inverse_q;
  logic [15:0] forney_tag_q;
  logic        output_free;
  logic        forney_free;
  logic        fix_valid_q;
  logic [7:0]  fix_index_q;
  logic [7:0]  fix_value_q;
  logic [15:0] fix_tag_q;

  // Result registers
  logic        result_valid_q;
  logic        result_success_q;
  logic [4:0]  result_count_q;
  logic [15:0] result_tag_q;

  // Pack a queue entry
  always_comb begin
    for (int j = 0; j < 17; j++) begin
      entry_in[8 * j +: 8] = lambda[j];
    end
    for (int k = 0; k < 16; k++) begin
      entry_in[136 + 8 * k +: 8] = omega[k];
    end
    entry_in[264 +: 5] = complexity;
    entry_in[269 +: 5] = erasures_used;
    entry_in[274] = t_is_8;
    entry_in[275 +: 8] = length;
    entry_in[283 +: 16] = tag_in;
  end

  // Queue control
  // The ready flag is registered and cleared by reset, to avoid taking a result while the unit is held.
  assign in_ready = in_ready_q;
  assign queue_write = in_valid && in_ready_q;
  assign queue_read = load;

  always_comb begin
    queue_count_next = queue_count_q;
    if (queue_write && !queue_read) begin
      queue_count_next = queue_count_q + 1'b1;
    end else if (queue_read && !queue_write) begin
      queue_count_next = queue_count_q - 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      queue_count_q <= '0;
      in_ready_q <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (queue_read) begin
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      queue_count_q <= queue_count_next;
      in_ready_q <= (queue_count_next != (POINTER_BITS + 1)'(QUEUE_DEPTH));
    end
  end

  // Queue entries
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    hawfinch_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (queue_write && (write_pointer_q == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= entry_in;
      end
    end

    assign entry_stored[e] = entry_q;
  end

  assign head = entry_stored[read_pointer_q];

  // Search scheduling
  // A codeword can be loaded in the last cycle of the one before, and back-to-back searches leave no gap.
  assign search_last = search_active_q && (position_q < 8'(P));
  assign load_bank = bank_busy_q[0] ? 1'b1 : 1'b0;
  assign bank_available = !bank_busy_q[0] || !bank_busy_q[1];
  assign load = (queue_count_q != '0) && bank_available && (!search_active_q || search_last);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_active_q <= 1'b0;
      search_first_q <= 1'b0;
      search_bank_q <= 1'b0;
      position_q <= 8'd0;
    end else if (load) begin
      search_active_q <= 1'b1;
      search_first_q <= 1'b1;
      search_bank_q <= load_bank;
      position_q <= head[275 +: 8] - 8'd1;
    end else if (search_active_q) begin
      search_active_q <= !search_last;
      search_first_q <= 1'b0;
      position_q <= position_q - 8'(P);
    end
  end

  // Search coefficients
  // The search runs from index n-1 down to 0. X^-1 then starts at alpha^0 and needs no scaling by n.
  localparam logic [135:0] STEP_FACTORS = inverse_powers(P);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 17; j++) begin
        coefficient_q[j] <= 8'h00;
      end
      for (int k = 0; k < 16; k++) begin
        evaluator_q[k] <= 8'h00;
      end
    end else if (load) begin
      for (int j = 0; j < 17; j++) begin
        coefficient_q[j] <= head[8 * j +: 8];
      end
      for (int k = 0; k < 16; k++) begin
        evaluator_q[k] <= head[136 + 8 * k +: 8];
      end
    end else if (search_active_q) begin
      for (int j = 1; j < 17; j++) begin
        coefficient_q[j] <= gf_mul_const(coefficient_q[j], STEP_FACTORS[8 * j +: 8]);
      end
      for (int k = 1; k < 16; k++) begin
        evaluator_q[k] <= gf_mul_const(evaluator_q[k], STEP_FACTORS[8 * k +: 8]);
      end
    end
  end

  // Evaluate the positions of one cycle
  for (genvar p = 0; p < P; p++) begin : g_position
    localparam logic [135:0] FACTORS = inverse_powers(p);
    logic [7:0] even_sum;
    logic [7:0] odd_sum;
    logic [7:0] evaluator_sum;

    always_comb begin
      even_sum = 8'h00;
      odd_sum = 8'h00;
      evaluator_sum = 8'h00;
      for (int j = 0; j < 17; j += 2) begin
        even_sum = even_sum ^ gf_mul_const(coefficient_q[j], FACTORS[8 * j +: 8]);
      end
      for (int j = 1; j < 17; j += 2) begin
        odd_sum = odd_sum ^ gf_mul_const(coefficient_q[j], FACTORS[8 * j +: 8]);
      end
      for (int k = 0; k < 16; k++) begin
        evaluator_sum = evaluator_sum ^ gf_mul_const(evaluator_q[k], FACTORS[8 * k +: 8]);
      end
    end

    assign locator_value[p] = even_sum ^ odd_sum;
    assign odd_value[p] = odd_sum;
    assign evaluator_value[p] = evaluator_sum;
  end

  // First stage registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_first_q <= 1'b0;
      stage_last_q <= 1'b0;
      stage_bank_q <= 1'b0;
      stage_position_q <= 8'd0;
      stage_root_q <= '0;
      stage_write_q <= '0;
      for (int p = 0; p < P; p++) begin
        stage_evaluator_q[p] <= 8'h00;
        stage_odd_q[p] <= 8'h00;
      end
    end else begin
      stage_valid_q <= search_active_q;
      stage_first_q <= search_first_q;
      stage_last_q <= search_last;
      stage_bank_q <= search_bank_q;
      stage_position_q <= position_q;
      for (int p = 0; p < P; p++) begin
        stage_root_q[p] <= search_active_q && (position_q >= 8'(p)) && (locator_value[p] == 8'h00);
        stage_write_q[p] <= search_active_q && (position_q >= 8'(p)) && (locator_value[p] == 8'h00)
                            && (evaluator_value[p] != 8'h00);
        stage_evaluator_q[p] <= evaluator_value[p];
        stage_odd_q[p] <= odd_value[p];
      end
    end
  end

  // Count roots and place corrections
  always_comb begin
    roots_before = stage_first_q ? 8'd0 : roots_q;
    writes_before = stage_first_q ? 5'd0 : writes_q;
    roots_total = roots_before;
    writes_total = {1'b0, writes_before};
    for (int p = 0; p < P; p++) begin
      slot_target[p] = writes_total;
      roots_total = roots_total + {7'd0, stage_root_q[p]};
      writes_total = writes_total + {5'd0, stage_write_q[p]};
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_enable[s] = 1'b0;
      slot_data[s] = 24'h000000;
      for (int p = 0; p < P; p++) begin
        if (stage_valid_q && stage_write_q[p] && (slot_target[p] == 6'(s))) begin
          slot_enable[s] = 1'b1;
          slot_data[s] = slot_data[s] | {stage_position_q - 8'(p), stage_evaluator_q[p], stage_odd_q[p]};
        end
      end
    end
  end

  // Decide the codeword
  assign successful_limit = {1'b0, bank_t8_q[stage_bank_q] ? 5'd16 : 5'd10} + {1'b0, bank_erasures_q[stage_bank_q]};
  assign success = (roots_total == {3'd0, bank_complexity_q[stage_bank_q]})
                   && ({bank_complexity_q[stage_bank_q], 1'b0} <= successful_limit)
                   && (writes_total <= 6'd16);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      roots_q <= 8'd0;
      writes_q <= 5'd0;
      result_valid_q <= 1'b0;
      result_success_q <= 1'b0;
      result_count_q <= 5'd0;
      result_tag_q <= 16'h0000;
    end else begin
      result_valid_q <= stage_valid_q && stage_last_q;
      if (stage_valid_q) begin
        roots_q <= roots_total;
        writes_q <= (writes_total > 6'd16) ? 5'd16 : writes_total[4:0];
      end
      if (stage_valid_q && stage_last_q) begin
        result_success_q <= success;
        result_count_q <= success ? writes_total[4:0] : 5'd0;
        result_tag_q <= bank_tag_q[stage_bank_q];
      end
    end
  end

  // Correction slots, one gated clock per slot
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic        slot_clk;
      logic [23:0] content_q;

      hawfinch_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (slot_enable[s] && (stage_bank_q == 1'(b))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          content_q <= 24'h000000;
        end else begin
          content_q <= slot_data[s];
        end
      end

      assign slot_stored[b][s] = content_q;
    end
  end

  // Bank ownership
  // A bank is held from the load of its codeword until its last correction has been read out.
  assign release_start = !release_active_q && (bank_ready_q[0] || bank_ready_q[1]);
  assign release_start_bank = bank_ready_q[0] ? 1'b0 : 1'b1;
  assign release_end = release_read && (release_pointer_q == 4'(bank_count_q[release_bank_q] - 5'd1));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_busy_q[b] <= 1'b0;
        bank_ready_q[b] <= 1'b0;
        bank_count_q[b] <= 5'd0;
        bank_complexity_q[b] <= 5'd0;
        bank_erasures_q[b] <= 5'd0;
        bank_t8_q[b] <= 1'b0;
        bank_tag_q[b] <= 16'h0000;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (load && (load_bank == 1'(b))) begin
          bank_busy_q[b] <= 1'b1;
          bank_complexity_q[b] <= head[264 +: 5];
          bank_erasures_q[b] <= head[269 +: 5];
          bank_t8_q[b] <= head[274];
          bank_tag_q[b] <= head[283 +: 16];
        end else if (stage_valid_q && stage_last_q && (stage_bank_q == 1'(b))) begin
          if (success && (writes_total != 6'd0)) begin
            bank_ready_q[b] <= 1'b1;
            bank_count_q[b] <= writes_total[4:0];
          end else begin
            bank_busy_q[b] <= 1'b0;
          end
        end else if (release_end && (release_bank_q == 1'(b))) begin
          bank_busy_q[b] <= 1'b0;
        end
        if (release_start && (release_start_bank == 1'(b))) begin
          bank_ready_q[b] <= 1'b0;
        end
      end
    end
  end

  // Release pipeline
  assign output_free = !fix_valid_q || fix_ready;
  assign forney_free = !forney_valid_q || output_free;
  assign release_read = release_active_q && forney_free;
  assign release_slot = slot_stored[release_bank_q][release_pointer_q];

  hawfinch_gf_inverse u_odd_inverse (
    .value   (release_slot[7:0]),
    .inverse (release_inverse)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_active_q <= 1'b0;
      release_bank_q <= 1'b0;
      release_pointer_q <= 4'd0;
    end else if (release_start) begin
      release_active_q <= 1'b1;
      release_bank_q <= release_start_bank;
      release_pointer_q <= 4'd0;
    end else if (release_read) begin
      release_active_q <= !release_end;
      release_pointer_q <= release_pointer_q + 4'd1;
    end
  end

  // Forney stage
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      forney_valid_q <= 1'b0;
      forney_index_q <= 8'd0;
      forney_evaluator_q <= 8'h00;
      forney_inverse_q <= 8'h00;
      forney_tag_q <= 16'h0000;
    end else if (forney_free) begin
      forney_valid_q <= release_read;
      forney_index_q <= release_slot[23:16];
      forney_evaluator_q <= release_slot[15:8];
      forney_inverse_q <= release_inverse;
      forney_tag_q <= bank_tag_q[release_bank_q];
    end
  end

  // Output stage
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_valid_q <= 1'b0;
      fix_index_q <= 8'd0;
      fix_value_q <= 8'h00;
      fix_tag_q <= 16'h0000;
    end else if (output_free) begin
      fix_valid_q <= forney_valid_q;
      fix_index_q <= forney_index_q;
      fix_value_q <= gf_mul(forney_evaluator_q, forney_inverse_q);
      fix_tag_q <= forney_tag_q;
    end
  end

  assign result_valid = result_valid_q;
  assign result_success = result_success_q;
  assign result_count = result_count_q;
  assign result_tag = result_tag_q;
  assign fix_valid = fix_valid_q;
  assign fix_index = fix_index_q;
  assign fix_value = fix_value_q;
  assign fix_tag = fix_tag_q;

  // Internal checks
  one_bank_ready : assert property (@(posedge core_clk) disable iff (!rst_n) !(bank_ready_q[0] && bank_ready_q[1]));
  no_zero_fix : assert property (@(posedge core_clk) disable iff (!rst_n) fix_valid |-> fix_value != 8'h00);

endmodule
