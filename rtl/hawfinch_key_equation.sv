// Erasure locator and key-equation solver

module hawfinch_key_equation
  import hawfinch_gf_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        ready,
  input  logic        t_is_8,
  input  logic [7:0]  syndrome [16],
  input  logic [4:0]  erasure_count,
  input  logic [7:0]  erasure_locator [16],
  input  logic [15:0] tag_in,
  output logic        done,
  input  logic        done_ready,
  output logic [7:0]  lambda [17],
  output logic [7:0]  omega [16],
  output logic [4:0]  complexity,
  output logic [4:0]  erasures_used,
  output logic        t_is_8_out,
  output logic [15:0] tag_out
);

  // Iteration control
  logic       running_q;
  logic       busy_q;
  logic       done_q;
  logic [4:0] iteration_q;
  logic [4:0] erasures_q;
  logic [4:0] complexity_q;
  logic       t8_q;
  logic [7:0] delta_q;
  logic [7:0] previous_inverse_q;

  // Coefficient array
  // The auxiliary holds x^m B(x), the saved locator shifted once per step. Index 0 of the locator is always 1
  // and index 0 of the auxiliary always 0, and neither is stored.
  logic        array_clk;
  logic [7:0]  lambda_q [1:16];
  logic [7:0]  auxiliary_q [1:16];
  logic [7:0]  omega_q [16];
  logic [7:0]  omega_auxiliary_q [16];
  logic [7:0]  locator_q [16];
  logic [15:0] tag_q;

  logic        accept;
  logic        last_iteration;
  logic        erasure_step;
  logic        use_lambda;
  logic        swap;
  logic [5:0]  swap_limit;
  logic [7:0]  delta_inverse;
  logic [7:0]  scale;
  logic [7:0]  lambda_full [17];
  logic [7:0]  lambda_term [1:16];
  logic [7:0]  omega_term [16];
  logic [7:0]  lambda_next [1:16];
  logic [7:0]  auxiliary_next [1:16];
  logic [7:0]  omega_next [16];
  logic [7:0]  omega_auxiliary_next [16];
  logic [7:0]  delta_next;
  logic [7:0]  syndrome_masked [16];

  // Handshake
  // Ready stays low until the first clock after reset, to avoid taking a codeword while the solver is held.
  assign ready = running_q && !busy_q && (!done_q || done_ready);
  assign accept = start && ready;

  // Iteration decode
  assign last_iteration = (iteration_q == (t8_q ? 5'd15 : 5'd9));
  assign erasure_step = (iteration_q < erasures_q);
  assign use_lambda = (iteration_q <= erasures_q);
  assign swap_limit = {1'b0, iteration_q} + {1'b0, erasures_q};
  assign swap = !erasure_step && (delta_q != 8'h00) && ({complexity_q, 1'b0} <= swap_limit);

  // Broadcast scalar
  // An erasure step multiplies both polynomials by (1 + X x), which is the same cell update with X as the scalar.
  assign scale = erasure_step ? locator_q[0] : gf_mul(delta_q, previous_inverse_q);

  hawfinch_gf_inverse u_delta_inverse (
    .value   (delta_q),
    .inverse (delta_inverse)
  );

  // Locator cells
  always_comb begin
    lambda_full[0] = 8'h01;
    for (int j = 1; j < 17; j++) begin
      lambda_full[j] = lambda_q[j];
    end
    for (int j = 1; j < 17; j++) begin
      lambda_term[j] = use_lambda ? lambda_full[j - 1] : auxiliary_q[j];
    end
    for (int j = 1; j < 17; j++) begin
      lambda_next[j] = lambda_q[j] ^ gf_mul(scale, lambda_term[j]);
    end
    auxiliary_next[1] = swap ? 8'h01 : 8'h00;
    for (int j = 2; j < 17; j++) begin
      auxiliary_next[j] = swap ? lambda_full[j - 1] : lambda_term[j - 1];
    end
  end

  // Evaluator cells
  // The evaluator holds S times the locator, and its coefficient r is the discrepancy of iteration r.
  always_comb begin
    omega_term[0] = use_lambda ? 8'h00 : omega_auxiliary_q[0];
    for (int k = 1; k < 16; k++) begin
      omega_term[k] = use_lambda ? omega_q[k - 1] : omega_auxiliary_q[k];
    end
    for (int k = 0; k < 16; k++) begin
      omega_next[k] = omega_q[k] ^ gf_mul(scale, omega_term[k]);
    end
    omega_auxiliary_next[0] = 8'h00;
    for (int k = 1; k < 16; k++) begin
      omega_auxiliary_next[k] = swap ? omega_q[k - 1] : omega_term[k - 1];
    end
  end

  // Select the next discrepancy
  always_comb begin
    delta_next = 8'h00;
    for (int k = 1; k < 16; k++) begin
      if (iteration_q == 5'(k - 1)) begin
        delta_next = omega_next[k];
      end
    end
  end

  // Mask unused syndromes
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      syndrome_masked[k] = (t_is_8 || k < 10) ? syndrome[k] : 8'h00;
    end
  end

  // Control registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      iteration_q <= 5'd0;
      erasures_q <= 5'd0;
      complexity_q <= 5'd0;
      t8_q <= 1'b0;
      delta_q <= 8'h00;
      previous_inverse_q <= 8'h00;
    end else if (!running_q) begin
      running_q <= 1'b1;
    end else if (accept) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
      iteration_q <= 5'd0;
      erasures_q <= erasure_count;
      complexity_q <= erasure_count;
      t8_q <= t_is_8;
      delta_q <= syndrome_masked[0];
      previous_inverse_q <= 8'h01;
    end else if (busy_q) begin
      busy_q <= !last_iteration;
      done_q <= last_iteration;
      iteration_q <= iteration_q + 5'd1;
      delta_q <= delta_next;
      if (swap) begin
        previous_inverse_q <= delta_inverse;
        complexity_q <= iteration_q + 5'd1 - complexity_q + erasures_q;
      end
    end else if (done_ready) begin
      done_q <= 1'b0;
    end
  end

  // Gate the array clock
  hawfinch_clock_gate u_array_gate (
    .clk         (core_clk),
    .enable      (accept || busy_q),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  // Coefficient array
  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 1; j < 17; j++) begin
        lambda_q[j] <= 8'h00;
        auxiliary_q[j] <= 8'h00;
      end
      for (int k = 0; k < 16; k++) begin
        omega_q[k] <= 8'h00;
        omega_auxiliary_q[k] <= 8'h00;
        locator_q[k] <= 8'h00;
      end
      tag_q <= 16'h0000;
    end else if (accept) begin
      for (int j = 1; j < 17; j++) begin
        lambda_q[j] <= 8'h00;
        auxiliary_q[j] <= 8'h00;
      end
      for (int k = 0; k < 16; k++) begin
        omega_q[k] <= syndrome_masked[k];
        omega_auxiliary_q[k] <= 8'h00;
        locator_q[k] <= erasure_locator[k];
      end
      tag_q <= tag_in;
    end else begin
      for (int j = 1; j < 17; j++) begin
        lambda_q[j] <= lambda_next[j];
        auxiliary_q[j] <= auxiliary_next[j];
      end
      for (int k = 0; k < 16; k++) begin
        omega_q[k] <= omega_next[k];
        omega_auxiliary_q[k] <= omega_auxiliary_next[k];
      end
      for (int k = 0; k < 15; k++) begin
        locator_q[k] <= locator_q[k + 1];
      end
      locator_q[15] <= 8'h00;
    end
  end

  // Outputs
  // Evaluator terms at and above 2t are left over from the shifts and are cleared at the port.
  always_comb begin
    for (int j = 0; j < 17; j++) begin
      lambda[j] = lambda_full[j];
    end
    for (int k = 0; k < 16; k++) begin
      omega[k] = (t8_q || k < 10) ? omega_q[k] : 8'h00;
    end
  end

  assign done = done_q;
  assign complexity = complexity_q;
  assign erasures_used = erasures_q;
  assign t_is_8_out = t8_q;
  assign tag_out = tag_q;

  // Interface checks
  start_when_ready : assert property (@(posedge core_clk) disable iff (!rst_n) start |-> ready);
  erasures_in_range : assert property (@(posedge core_clk) disable iff (!rst_n) start |-> erasure_count <= (t_is_8 ? 5'd16 : 5'd10));

endmodule
