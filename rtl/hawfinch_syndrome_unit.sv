// Syndrome unit

module hawfinch_syndrome_unit
  import hawfinch_gf_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pass
  input  logic        pass_running,
  input  logic [1:0]  pass_kind,

  // Beats from the edge registers
  output logic        rd_ready,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [6:0]  in_pair,
  input  logic [5:0]  in_beat,
  input  logic [63:0] in_data,
  input  logic [31:0] in_flag_word,
  input  logic [3:0]  group_marks,

  // Codewords to the key-equation solver
  output logic        solver_start,
  input  logic        solver_ready,
  output logic        solver_t_is_8,
  output logic [7:0]  solver_syndrome [16],
  output logic [4:0]  solver_erasure_count,
  output logic [7:0]  solver_erasure_locator [16],
  output logic [15:0] solver_tag,

  // Codewords decided clean
  output logic        clean_valid,
  input  logic        clean_ready,
  output logic [7:0]  clean_index
);

  localparam logic [1:0] KIND_ROW = 2'd1;
  localparam logic [1:0] KIND_COLUMN = 2'd2;

  localparam logic [7:0] FIRST_LOCATOR_BIS = gf_alpha_pow(39);
  localparam logic [7:0] FIRST_LOCATOR_ROW = gf_alpha_pow(119);
  localparam logic [7:0] FIRST_LOCATOR_COLUMN = gf_alpha_pow(135);

  logic        t_is_8;
  logic [5:0]  last_beat;
  logic [7:0]  first_locator;
  logic [3:0]  lane_erasures [2];

  logic        beat_clk;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [6:0]  beat_pair;
  logic [63:0] beat_symbols;
  logic [1:0][3:0] beat_erasures;
  logic [7:0]  lane_syndrome [2][16];
  logic [7:0]  lane_locator [2][16];
  logic [4:0]  lane_count [2];
  logic        lane_zero [2];

  logic [1:0]  lane_pairs;
  logic [1:0]  lane_pairs_next;
  logic        accumulator_done;
  logic [6:0]  accumulator_pair;
  logic        transfer;

  logic        hold_clk;
  logic        hold_valid [2];
  logic [1:0]  hold_zero;
  logic [6:0]  hold_pair;
  logic [1:0][15:0][7:0] hold_syndrome;
  logic [1:0][15:0][7:0] hold_locator;
  logic [1:0][4:0] hold_count;

  logic        head_valid;
  logic        head_lane;
  logic        head_take;
  logic        hold_busy_next;
  logic [4:0]  head_count;
  logic [4:0]  two_t;

  // Pass constants
  assign t_is_8 = (pass_kind != KIND_ROW);
  assign two_t = t_is_8 ? 5'd16 : 5'd10;

  always_comb begin
    case (pass_kind)
      KIND_ROW: begin
        last_beat = 6'd29;
        first_locator = FIRST_LOCATOR_ROW;
      end
      KIND_COLUMN: begin
        last_beat = 6'd33;
        first_locator = FIRST_LOCATOR_COLUMN;
      end
      default: begin
        last_beat = 6'd9;
        first_locator = FIRST_LOCATOR_BIS;
      end
    endcase
  end

  // Pick each symbol's flag out of the flag word
  for (genvar lane = 0; lane < 2; lane++) begin : g_flags
    for (genvar s = 0; s < 4; s++) begin : g_symbol
      logic [4:0] row_bit;
      logic [4:0] column_bit;

      assign row_bit = {in_pair[0], 1'(lane), in_beat[0], 2'(s)};
      assign column_bit = {2'(s), in_pair[1:0], 1'(lane)};

      always_comb begin
        case (pass_kind)
          KIND_ROW: lane_erasures[lane][s] = in_flag_word[row_bit] | group_marks[s];
          KIND_COLUMN: lane_erasures[lane][s] = in_flag_word[column_bit];
          default: lane_erasures[lane][s] = 1'b0;
        endcase
      end
    end
  end

  // Register the beat with its flags, so that the mark lookup and the locator list take a cycle each
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_pair <= '0;
    end else begin
      beat_valid <= in_valid;
      beat_first <= in_valid && in_first;
      beat_last <= in_valid && (in_beat == last_beat);
      if (in_valid && in_first) begin
        beat_pair <= in_pair;
      end
    end
  end

  hawfinch_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_symbols <= in_data;
    beat_erasures[0] <= lane_erasures[0];
    beat_erasures[1] <= lane_erasures[1];
  end

  // Lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    hawfinch_syndrome_lane u_lane (
      .core_clk        (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .beat_valid      (beat_valid),
      .beat_first      (beat_first),
      .beat_symbols    (beat_symbols[32*lane +: 32]),
      .beat_erasures   (beat_erasures[lane]),
      .first_locator   (first_locator),
      .syndrome        (lane_syndrome[lane]),
      .erasure_locator (lane_locator[lane]),
      .erasure_count   (lane_count[lane])
    );

    // Check all syndromes of the code for zero
    always_comb begin
      lane_zero[lane] = 1'b1;
      for (int j = 0; j < 16; j++) begin
        if ((j < 10 || t_is_8) && lane_syndrome[lane][j] != 8'h00) begin
          lane_zero[lane] = 1'b0;
        end
      end
    end
  end

  // Count the pairs in the lanes, from the first beat at the edge to the transfer
  assign transfer = accumulator_done && !hold_valid[0] && !hold_valid[1];
  assign lane_pairs_next = lane_pairs + {1'b0, in_valid && in_first} - {1'b0, transfer};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pairs <= 2'd0;
      accumulator_done <= 1'b0;
      accumulator_pair <= 7'd0;
    end else begin
      lane_pairs <= lane_pairs_next;
      if (beat_first) begin
        accumulator_pair <= beat_pair;
      end
      if (beat_last) begin
        accumulator_done <= 1'b1;
      end else if (transfer) begin
        accumulator_done <= 1'b0;
      end
    end
  end

  // Hold both codewords of the finished pair
  hawfinch_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int j = 0; j < 16; j++) begin
        hold_syndrome[lane][j] <= lane_syndrome[lane][j];
        hold_locator[lane][j] <= lane_locator[lane][j];
      end
      hold_count[lane] <= lane_count[lane];
      hold_zero[lane] <= lane_zero[lane];
    end
    hold_pair <= accumulator_pair;
  end

  // Send lane 0 first, then lane 1
  assign head_valid = hold_valid[0] || hold_valid[1];
  assign head_lane = !hold_valid[0];
  assign clean_valid = head_valid && hold_zero[head_lane];
  assign clean_index = {hold_pair, head_lane};
  assign solver_start = head_valid && !hold_zero[head_lane] && solver_ready;
  assign head_take = (clean_valid && clean_ready) || solver_start;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid[0] <= 1'b0;
      hold_valid[1] <= 1'b0;
    end else if (transfer) begin
      hold_valid[0] <= 1'b1;
      hold_valid[1] <= 1'b1;
    end else if (head_take) begin
      hold_valid[head_lane] <= 1'b0;
    end
  end

  // Codeword to the solver
  assign head_count = hold_count[head_lane];
  assign solver_t_is_8 = t_is_8;
  assign solver_erasure_count = (head_count > two_t) ? 5'd0 : head_count;
  assign solver_tag = {6'd0, pass_kind, clean_index};

  for (genvar j = 0; j < 16; j++) begin : g_solver
    if (j < 10) begin : g_low
      assign solver_syndrome[j] = hold_syndrome[head_lane][j];
    end else begin : g_high
      assign solver_syndrome[j] = t_is_8 ? hold_syndrome[head_lane][j] : 8'h00;
    end
    assign solver_erasure_locator[j] = hold_locator[head_lane][j];
  end

  // Take another pair only if the lanes or the holding registers will be free for it
  assign hold_busy_next = transfer || (head_valid && !(head_take && !(hold_valid[0] && hold_valid[1])));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= pass_running && ({1'b0, lane_pairs_next} + {2'd0, hold_busy_next} <= 3'd1);
    end
  end

  // Checks
  pair_overrun: assert property (@(posedge core_clk) disable iff (!rst_n)
    beat_first |-> !accumulator_done || transfer);
  lane_pair_count: assert property (@(posedge core_clk) disable iff (!rst_n)
    lane_pairs_next <= 2'd2);
  beat_outside_pass: assert property (@(posedge core_clk) disable iff (!rst_n)
    in_valid |-> pass_running);

endmodule
