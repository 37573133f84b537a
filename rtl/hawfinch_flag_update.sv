// Flag update

module hawfinch_flag_update (
  input  logic        core_clk,
  input  logic        rst_n,

  // Pass
  input  logic        pass_clear,
  input  logic [1:0]  pass_kind,

  // Codeword outcomes
  input  logic        decide_valid,
  input  logic [7:0]  decide_index,
  input  logic        decide_failed,

  // Flag words out
  output logic        flag_wr_valid,
  output logic [8:0]  flag_wr_addr,
  output logic [31:0] flag_wr_data,
  input  logic        flag_wr_ready,

  output logic        idle
);

  localparam logic [1:0] KIND_ROW = 2'd1;
  localparam logic [1:0] KIND_COLUMN = 2'd2;

  logic [135:0] decided;
  logic [135:0] outcome;
  logic [33:0]  complete;
  logic [33:0]  written;
  logic [33:0]  pending;
  logic         row_pass;
  logic         column_pass;
  logic         all_written;

  logic         busy;
  logic [5:0]   group;
  logic [5:0]   word;
  logic [5:0]   last_word;
  logic [31:0]  group_data;
  logic         start;
  logic [5:0]   start_group;
  logic         send;

  assign row_pass = (pass_kind == KIND_ROW);
  assign column_pass = (pass_kind == KIND_COLUMN);

  // Record one outcome bit per codeword
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= '0;
      outcome <= '0;
    end else if (pass_clear) begin
      decided <= '0;
      outcome <= '0;
    end else if (decide_valid) begin
      decided[decide_index] <= 1'b1;
      outcome[decide_index] <= decide_failed;
    end
  end

  // Groups of 4 rows or 8 columns that are fully decided
  for (genvar g = 0; g < 34; g++) begin : g_group
    if (g < 15) begin : g_both
      assign complete[g] = row_pass ? &decided[4*g +: 4] : (column_pass && &decided[8*g +: 8]);
    end else begin : g_rows
      assign complete[g] = row_pass && &decided[4*g +: 4];
    end
  end

  assign pending = complete & ~written;
  assign all_written = row_pass ? &written : (!column_pass || &written[14:0]);

  // Pick the lowest pending group
  always_comb begin
    start_group = '0;
    for (int g = 33; g >= 0; g--) begin
      if (pending[g]) begin
        start_group = 6'(g);
      end
    end
  end

  // Word pattern of the group
  always_comb begin
    group_data = '0;
    for (int g = 0; g < 34; g++) begin
      if (group == 6'(g)) begin
        if (row_pass) begin
          group_data = {{8{outcome[4*g+3]}}, {8{outcome[4*g+2]}}, {8{outcome[4*g+1]}}, {8{outcome[4*g]}}};
        end else if (g < 15) begin
          group_data = {4{outcome[8*g +: 8]}};
        end
      end
    end
  end

  assign start = !busy && (pending != '0);
  assign send = busy && flag_wr_ready;
  assign last_word = row_pass ? 6'd14 : 6'd33;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      busy <= 1'b0;
      group <= '0;
      word <= '0;
    end else if (pass_clear) begin
      written <= '0;
      busy <= 1'b0;
    end else if (start) begin
      written[start_group] <= 1'b1;
      busy <= 1'b1;
      group <= start_group;
      word <= '0;
    end else if (send) begin
      word <= word + 6'd1;
      if (word == last_word) begin
        busy <= 1'b0;
      end
    end
  end

  // Output registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_wr_valid <= 1'b0;
      flag_wr_addr <= '0;
      flag_wr_data <= '0;
    end else begin
      flag_wr_valid <= send;
      if (send) begin
        flag_wr_addr <= row_pass ? 9'(15 * group + word) : 9'(15 * word + group);
        flag_wr_data <= group_data;
      end
    end
  end

  assign idle = all_written && !busy;

  // Checks
  outcome_twice: assert property (@(posedge core_clk) disable iff (!rst_n)
    decide_valid |-> !decided[decide_index]);
  group_twice: assert property (@(posedge core_clk) disable iff (!rst_n)
    start |-> !written[start_group]);
  address_range: assert property (@(posedge core_clk) disable iff (!rst_n)
    flag_wr_valid |-> flag_wr_addr < 9'd510);

endmodule
