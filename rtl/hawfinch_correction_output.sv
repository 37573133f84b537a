// Correction output

module hawfinch_correction_output (
  input  logic        core_clk,
  input  logic        rst_n,

  // Codeword results of the search
  input  logic        result_valid,
  input  logic        result_success,
  input  logic [4:0]  result_count,

  // Corrections from the search
  input  logic        search_fix_valid,
  output logic        search_fix_ready,
  input  logic [7:0]  search_fix_index,
  input  logic [7:0]  search_fix_value,
  input  logic [15:0] search_fix_tag,

  // Burst-indicator corrections of pass 0
  output logic        bis_fix_valid,
  output logic [5:0]  bis_fix_symbol,
  output logic [2:0]  bis_fix_codeword,

  // Corrections out
  output logic        fix_valid,
  output logic [7:0]  fix_row,
  output logic [6:0]  fix_col,
  output logic [7:0]  fix_value,
  input  logic        fix_ready,

  output logic        idle
);

  localparam logic [1:0] KIND_BIS = 2'd0;
  localparam logic [1:0] KIND_ROW = 2'd1;

  logic       bis_kind;
  logic       row_kind;
  logic       send;
  logic [7:0] pending;
  logic [7:0] pending_added;

  assign bis_kind = (search_fix_tag[9:8] == KIND_BIS);
  assign row_kind = (search_fix_tag[9:8] == KIND_ROW);

  // Burst-indicator corrections go to the status, never out
  assign search_fix_ready = bis_kind || fix_ready;
  assign send = search_fix_valid && fix_ready && !bis_kind;
  assign bis_fix_valid = search_fix_valid && bis_kind;
  assign bis_fix_symbol = search_fix_index[5:0];
  assign bis_fix_codeword = search_fix_tag[2:0];

  // Map codeword and symbol index to row and column
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_valid <= 1'b0;
      fix_row <= '0;
      fix_col <= '0;
      fix_value <= '0;
    end else begin
      fix_valid <= send;
      if (send) begin
        fix_row <= row_kind ? search_fix_tag[7:0] : search_fix_index;
        fix_col <= row_kind ? search_fix_index[6:0] : search_fix_tag[6:0];
        fix_value <= search_fix_value;
      end
    end
  end

  // Count corrections announced by a success but not yet taken
  assign pending_added = (result_valid && result_success) ? {3'd0, result_count} : 8'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + pending_added - {7'd0, search_fix_valid && search_fix_ready};
    end
  end

  assign idle = (pending == 8'd0);

  // Checks
  fix_unannounced: assert property (@(posedge core_clk) disable iff (!rst_n)
    search_fix_valid |-> pending != 8'd0 || pending_added != 8'd0);
  fix_zero: assert property (@(posedge core_clk) disable iff (!rst_n)
    search_fix_valid |-> search_fix_value != 8'h00);

endmodule
