// Decoder pass control

module hawfinch_decoder_control (
  input  logic        core_clk,
  input  logic        rst_n,

  // Pass commands
  input  logic        pass_start,
  input  logic [2:0]  pass_number,
  output logic        pass_running,
  output logic [1:0]  pass_kind,
  output logic        pass_marks,
  output logic        pass_clear,
  output logic        bis_clear,

  // Codeword results of the search
  input  logic        result_valid,
  input  logic        result_success,
  input  logic [4:0]  result_count,
  input  logic [15:0] result_tag,

  // Codewords decided clean
  input  logic        clean_valid,
  output logic        clean_ready,
  input  logic [7:0]  clean_index,

  // Outcome of each codeword
  output logic        decide_valid,
  output logic [7:0]  decide_index,
  output logic        decide_failed,

  // State of the output paths
  input  logic        fixes_idle,
  input  logic        flags_idle,
  input  logic        fix_sending,
  input  logic        flag_sending,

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
  localparam logic [1:0] KIND_ROW = 2'd1;
  localparam logic [1:0] KIND_COLUMN = 2'd2;

  localparam logic [1:0] RESULT_CLEAN = 2'd0;
  localparam logic [1:0] RESULT_CORRECTED = 2'd1;
  localparam logic [1:0] RESULT_FAILED = 2'd2;
  localparam logic [1:0] RESULT_ERASURES_RIGHT = 2'd3;

  logic [1:0] start_kind;
  logic [7:0] decided_count;
  logic [7:0] codeword_total;
  logic       all_clean;
  logic       any_failed;
  logic       finished;
  logic [1:0] decide_result;
  logic [4:0] decide_count;

  // Pass 0 is the burst indicator, odd passes rows, even passes columns
  always_comb begin
    if (pass_number == 3'd0) begin
      start_kind = KIND_BIS;
    end else if (pass_number[0]) begin
      start_kind = KIND_ROW;
    end else begin
      start_kind = KIND_COLUMN;
    end
  end

  assign pass_clear = pass_start;
  assign bis_clear = pass_start && (pass_number == 3'd0);

  always_comb begin
    case (pass_kind)
      KIND_ROW: codeword_total = 8'd136;
      KIND_COLUMN: codeword_total = 8'd120;
      default: codeword_total = 8'd6;
    endcase
  end

  // Merge search results and clean decisions, the search first
  assign clean_ready = !result_valid;
  assign decide_valid = result_valid || clean_valid;
  assign decide_index = result_valid ? result_tag[7:0] : clean_index;
  assign decide_failed = result_valid && !result_success;

  always_comb begin
    if (!result_valid) begin
      decide_result = RESULT_CLEAN;
      decide_count = 5'd0;
    end else if (!result_success) begin
      decide_result = RESULT_FAILED;
      decide_count = 5'd0;
    end else if (result_count != 5'd0) begin
      decide_result = RESULT_CORRECTED;
      decide_count = result_count;
    end else begin
      decide_result = RESULT_ERASURES_RIGHT;
      decide_count = 5'd0;
    end
  end

  // Pass state
  assign finished = pass_running && !pass_start && (decided_count == codeword_total)
                 && fixes_idle && flags_idle && !fix_sending && !flag_sending && !cw_valid;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
      pass_kind <= KIND_BIS;
      pass_marks <= 1'b0;
      decided_count <= '0;
      all_clean <= 1'b1;
      any_failed <= 1'b0;
    end else if (pass_start) begin
      pass_running <= 1'b1;
      pass_kind <= start_kind;
      pass_marks <= (pass_number == 3'd1);
      decided_count <= '0;
      all_clean <= 1'b1;
      any_failed <= 1'b0;
    end else begin
      if (finished) begin
        pass_running <= 1'b0;
      end
      if (decide_valid) begin
        decided_count <= decided_count + 8'd1;
        if (result_valid) begin
          all_clean <= 1'b0;
        end
        if (decide_failed) begin
          any_failed <= 1'b1;
        end
      end
    end
  end

  // Output registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      cw_index <= '0;
      cw_result <= '0;
      cw_count <= '0;
      cw_pass_done <= 1'b0;
      cw_pass_clean <= 1'b0;
      cw_pass_fail <= 1'b0;
    end else begin
      cw_valid <= decide_valid;
      if (decide_valid) begin
        cw_index <= decide_index;
        cw_result <= decide_result;
        cw_count <= decide_count;
      end
      cw_pass_done <= finished;
      if (finished) begin
        cw_pass_clean <= all_clean;
        cw_pass_fail <= any_failed;
      end
    end
  end

  // Checks
  start_while_running: assert property (@(posedge core_clk) disable iff (!rst_n)
    pass_start |-> !pass_running);
  decision_outside_pass: assert property (@(posedge core_clk) disable iff (!rst_n)
    decide_valid |-> pass_running);
  too_many_codewords: assert property (@(posedge core_clk) disable iff (!rst_n)
    decide_valid |-> decided_count < codeword_total);

endmodule
