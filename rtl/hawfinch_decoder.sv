// Decoder partition

module hawfinch_decoder #(
  parameter int CHIEN_POSITIONS = 4,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Pass commands
  input  logic        pass_start,
  input  logic [2:0]  pass_number,

  // Symbols in
  output logic        rd_ready,
  input  logic        rd_valid,
  input  logic        rd_first,
  input  logic [6:0]  rd_pair,
  input  logic [5:0]  rd_beat,
  input  logic [63:0] rd_data,
  input  logic [31:0] flag_rd_word,

  // Flags out
  output logic        flag_wr_valid,
  output logic [8:0]  flag_wr_addr,
  output logic [31:0] flag_wr_data,
  input  logic        flag_wr_ready,

  // Corrections out
  output logic        fix_valid,
  output logic [7:0]  fix_row,
  output logic [6:0]  fix_col,
  output logic [7:0]  fix_value,
  input  logic        fix_ready,

  // Codeword results out
  output logic        cw_valid,
  output logic [7:0]  cw_index,
  output logic [1:0]  cw_result,
  output logic [4:0]  cw_count,
  output logic        cw_pass_done,
  output logic        cw_pass_clean,
  output logic        cw_pass_fail
);

  localparam logic [1:0] KIND_BIS = 2'd0;

  logic        pass_start_q;
  logic [2:0]  pass_number_q;
  logic        rd_valid_q;
  logic        rd_first_q;
  logic [6:0]  rd_pair_q;
  logic [5:0]  rd_beat_q;
  logic [63:0] rd_data_q;
  logic [31:0] flag_rd_word_q;
  logic        flag_wr_ready_q;
  logic        fix_ready_q;

  logic        pass_running;
  logic [1:0]  pass_kind;
  logic        pass_marks;
  logic        pass_clear;
  logic        bis_clear;
  logic [3:0]  group_marks;

  logic        solver_start;
  logic        solver_ready;
  logic        solver_t_is_8;
  logic [7:0]  solver_syndrome [16];
  logic [4:0]  solver_erasure_count;
  logic [7:0]  solver_erasure_locator [16];
  logic [15:0] solver_tag;

  logic        clean_valid;
  logic        clean_ready;
  logic [7:0]  clean_index;

  logic        key_done;
  logic        key_done_ready;
  logic [7:0]  key_lambda [17];
  logic [7:0]  key_omega [16];
  logic [4:0]  key_complexity;
  logic [4:0]  key_erasures_used;
  logic        key_t_is_8;
  logic [15:0] key_tag;
  logic [7:0]  key_length;

  logic        result_valid;
  logic        result_success;
  logic [4:0]  result_count;
  logic [15:0] result_tag;
  logic        search_fix_valid;
  logic        search_fix_ready;
  logic [7:0]  search_fix_index;
  logic [7:0]  search_fix_value;
  logic [15:0] search_fix_tag;

  logic        bis_fix_valid;
  logic [5:0]  bis_fix_symbol;
  logic [2:0]  bis_fix_codeword;
  logic        bis_fail_valid;

  logic        decide_valid;
  logic [7:0]  decide_index;
  logic        decide_failed;
  logic        fixes_idle;
  logic        flags_idle;

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Edge registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start_q <= 1'b0;
      pass_number_q <= '0;
      rd_valid_q <= 1'b0;
      rd_first_q <= 1'b0;
      rd_pair_q <= '0;
      rd_beat_q <= '0;
      flag_wr_ready_q <= 1'b0;
      fix_ready_q <= 1'b0;
    end else begin
      pass_start_q <= pass_start;
      pass_number_q <= pass_number;
      rd_valid_q <= rd_valid;
      rd_first_q <= rd_first;
      rd_pair_q <= rd_pair;
      rd_beat_q <= rd_beat;
      flag_wr_ready_q <= flag_wr_ready;
      fix_ready_q <= fix_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    rd_data_q <= rd_data;
    flag_rd_word_q <= flag_rd_word;
  end

  // Pass control and codeword results
  hawfinch_decoder_control u_control (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .pass_start     (pass_start_q),
    .pass_number    (pass_number_q),
    .pass_running   (pass_running),
    .pass_kind      (pass_kind),
    .pass_marks     (pass_marks),
    .pass_clear     (pass_clear),
    .bis_clear      (bis_clear),
    .result_valid   (result_valid),
    .result_success (result_success),
    .result_count   (result_count),
    .result_tag     (result_tag),
    .clean_valid    (clean_valid),
    .clean_ready    (clean_ready),
    .clean_index    (clean_index),
    .decide_valid   (decide_valid),
    .decide_index   (decide_index),
    .decide_failed  (decide_failed),
    .fixes_idle     (fixes_idle),
    .flags_idle     (flags_idle),
    .fix_sending    (fix_valid),
    .flag_sending   (flag_wr_valid),
    .cw_valid       (cw_valid),
    .cw_index       (cw_index),
    .cw_result      (cw_result),
    .cw_count       (cw_count),
    .cw_pass_done   (cw_pass_done),
    .cw_pass_clean  (cw_pass_clean),
    .cw_pass_fail   (cw_pass_fail)
  );

  // Burst-indicator status and pass 1 group marks
  assign bis_fail_valid = result_valid && !result_success && (result_tag[9:8] == KIND_BIS);

  hawfinch_burst_status u_burst_status (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .clear         (bis_clear),
    .fix_valid     (bis_fix_valid),
    .fix_symbol    (bis_fix_symbol),
    .fix_codeword  (bis_fix_codeword),
    .fail_valid    (bis_fail_valid),
    .fail_codeword (result_tag[2:0]),
    .mark_enable   (pass_marks),
    .beat          (rd_beat_q),
    .second_group  (rd_pair_q >= 7'd34),
    .group_marks   (group_marks)
  );

  // Syndromes, erasures and dispatch
  hawfinch_syndrome_unit u_syndrome (
    .core_clk               (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .pass_running           (pass_running),
    .pass_kind              (pass_kind),
    .rd_ready               (rd_ready),
    .in_valid               (rd_valid_q),
    .in_first               (rd_first_q),
    .in_pair                (rd_pair_q),
    .in_beat                (rd_beat_q),
    .in_data                (rd_data_q),
    .in_flag_word           (flag_rd_word_q),
    .group_marks            (group_marks),
    .solver_start           (solver_start),
    .solver_ready           (solver_ready),
    .solver_t_is_8          (solver_t_is_8),
    .solver_syndrome        (solver_syndrome),
    .solver_erasure_count   (solver_erasure_count),
    .solver_erasure_locator (solver_erasure_locator),
    .solver_tag             (solver_tag),
    .clean_valid            (clean_valid),
    .clean_ready            (clean_ready),
    .clean_index            (clean_index)
  );

  // Key equation
  hawfinch_key_equation u_key_equation (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (solver_start),
    .ready           (solver_ready),
    .t_is_8          (solver_t_is_8),
    .syndrome        (solver_syndrome),
    .erasure_count   (solver_erasure_count),
    .erasure_locator (solver_erasure_locator),
    .tag_in          (solver_tag),
    .done            (key_done),
    .done_ready      (key_done_ready),
    .lambda          (key_lambda),
    .omega           (key_omega),
    .complexity      (key_complexity),
    .erasures_used   (key_erasures_used),
    .t_is_8_out      (key_t_is_8),
    .tag_out         (key_tag)
  );

  // Codeword length from the pass kind in the tag
  always_comb begin
    case (key_tag[9:8])
      2'd1: key_length = 8'd120;
      2'd2: key_length = 8'd136;
      default: key_length = 8'd40;
    endcase
  end

  // Chien search and Forney evaluation
  hawfinch_chien_forney #(
    .CHIEN_POSITIONS (CHIEN_POSITIONS),
    .QUEUE_DEPTH     (QUEUE_DEPTH)
  ) u_chien_forney (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (key_done),
    .in_ready       (key_done_ready),
    .lambda         (key_lambda),
    .omega          (key_omega),
    .complexity     (key_complexity),
    .erasures_used  (key_erasures_used),
    .t_is_8         (key_t_is_8),
    .length         (key_length),
    .tag_in         (key_tag),
    .result_valid   (result_valid),
    .result_success (result_success),
    .result_count   (result_count),
    .result_tag     (result_tag),
    .fix_valid      (search_fix_valid),
    .fix_ready      (search_fix_ready),
    .fix_index      (search_fix_index),
    .fix_value      (search_fix_value),
    .fix_tag        (search_fix_tag)
  );

  // Corrections out
  hawfinch_correction_output u_correction (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .result_valid     (result_valid),
    .result_success   (result_success),
    .result_count     (result_count),
    .search_fix_valid (search_fix_valid),
    .search_fix_ready (search_fix_ready),
    .search_fix_index (search_fix_index),
    .search_fix_value (search_fix_value),
    .search_fix_tag   (search_fix_tag),
    .bis_fix_valid    (bis_fix_valid),
    .bis_fix_symbol   (bis_fix_symbol),
    .bis_fix_codeword (bis_fix_codeword),
    .fix_valid        (fix_valid),
    .fix_row          (fix_row),
    .fix_col          (fix_col),
    .fix_value        (fix_value),
    .fix_ready        (fix_ready_q),
    .idle             (fixes_idle)
  );

  // Flag words out
  hawfinch_flag_update u_flag_update (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .pass_clear    (pass_clear),
    .pass_kind     (pass_kind),
    .decide_valid  (decide_valid),
    .decide_index  (decide_index),
    .decide_failed (decide_failed),
    .flag_wr_valid (flag_wr_valid),
    .flag_wr_addr  (flag_wr_addr),
    .flag_wr_data  (flag_wr_data),
    .flag_wr_ready (flag_wr_ready_q),
    .idle          (flags_idle)
  );

endmodule
