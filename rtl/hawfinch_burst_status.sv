// Burst-indicator status

module hawfinch_burst_status (
  input  logic       core_clk,
  input  logic       rst_n,

  // Pass 0 results
  input  logic       clear,
  input  logic       fix_valid,
  input  logic [5:0] fix_symbol,
  input  logic [2:0] fix_codeword,
  input  logic       fail_valid,
  input  logic [2:0] fail_codeword,

  // Group marks of a pass 1 beat
  input  logic       mark_enable,
  input  logic [5:0] beat,
  input  logic       second_group,
  output logic [3:0] group_marks
);

  logic [239:0] status;
  logic [39:0]  symbol_select;
  logic [5:0]   fix_select;
  logic [5:0]   fail_select;
  logic [8:0]   window;

  // Decode the symbol and codeword of each event
  always_comb begin
    symbol_select = '0;
    fix_select = '0;
    fail_select = '0;
    symbol_select[fix_symbol] = 1'b1;
    fix_select[fix_codeword] = fix_valid;
    fail_select[fail_codeword] = fail_valid;
  end

  // Set status p = 6i + j on a correction of symbol i of codeword j, or on failure of codeword j
  for (genvar i = 0; i < 40; i++) begin : g_symbol
    for (genvar j = 0; j < 6; j++) begin : g_codeword
      always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          status[6*i+j] <= 1'b0;
        end else if (clear) begin
          status[6*i+j] <= 1'b0;
        end else if ((fix_select[j] && symbol_select[i]) || fail_select[j]) begin
          status[6*i+j] <= 1'b1;
        end
      end
    end
  end

  // Select status 8k-1 to 8k+7 for the columns 4k to 4k+3 of the beat
  always_comb begin
    window = '0;
    for (int k = 0; k < 30; k++) begin
      if (beat == 6'(k)) begin
        window = (k == 0) ? {status[7:0], 1'b0} : status[8*k-1 +: 9];
      end
    end
  end

  // Mark group q = 8k + 2s + g when status q or q-1 is set
  for (genvar s = 0; s < 4; s++) begin : g_mark
    assign group_marks[s] = mark_enable && (second_group ? (window[2*s+2] || window[2*s+1])
                                                        : (window[2*s+1] || window[2*s]));
  end

endmodule
