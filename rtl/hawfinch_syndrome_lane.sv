// Syndrome lane

module hawfinch_syndrome_lane
  import hawfinch_gf_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [31:0] beat_symbols,
  input  logic [3:0]  beat_erasures,
  input  logic [7:0]  first_locator,
  output logic [7:0]  syndrome [16],
  output logic [7:0]  erasure_locator [16],
  output logic [4:0]  erasure_count
);

  localparam logic [7:0] ALPHA_INVERSE_1 = gf_alpha_pow(254);
  localparam logic [7:0] ALPHA_INVERSE_2 = gf_alpha_pow(253);
  localparam logic [7:0] ALPHA_INVERSE_3 = gf_alpha_pow(252);
  localparam logic [7:0] ALPHA_INVERSE_4 = gf_alpha_pow(251);

  logic        accumulator_clk;
  logic [7:0]  symbol [4];
  logic [7:0]  syndrome_next [16];
  logic [7:0]  base_locator;
  logic [7:0]  base_current;
  logic [7:0]  locator [4];
  logic [4:0]  count_current;
  logic [4:0]  position [4];
  logic [4:0]  count_next;
  logic [2:0]  flagged_total;

  // Gate the accumulators on beats
  hawfinch_clock_gate u_accumulator_gate (
    .clk         (core_clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  for (genvar s = 0; s < 4; s++) begin : g_symbol
    assign symbol[s] = beat_symbols[8*s +: 8];
  end

  // Horner step over four symbols, S <- S*a^4j + r0*a^3j + r1*a^2j + r2*a^j + r3
  for (genvar j = 0; j < 16; j++) begin : g_syndrome
    localparam logic [7:0] STEP_1 = gf_alpha_pow(j);
    localparam logic [7:0] STEP_2 = gf_alpha_pow(2 * j);
    localparam logic [7:0] STEP_3 = gf_alpha_pow(3 * j);
    localparam logic [7:0] STEP_4 = gf_alpha_pow(4 * j);

    logic [7:0] previous;

    assign previous = beat_first ? 8'h00 : syndrome[j];
    assign syndrome_next[j] = gf_mul_const(previous, STEP_4)
                            ^ gf_mul_const(symbol[0], STEP_3)
                            ^ gf_mul_const(symbol[1], STEP_2)
                            ^ gf_mul_const(symbol[2], STEP_1)
                            ^ symbol[3];

    always_ff @(posedge accumulator_clk) begin
      syndrome[j] <= syndrome_next[j];
    end
  end

  // Locators of the four symbols, X = a^(n-1-i)
  assign base_current = beat_first ? first_locator : base_locator;
  assign locator[0] = base_current;
  assign locator[1] = gf_mul_const(base_current, ALPHA_INVERSE_1);
  assign locator[2] = gf_mul_const(base_current, ALPHA_INVERSE_2);
  assign locator[3] = gf_mul_const(base_current, ALPHA_INVERSE_3);

  always_ff @(posedge accumulator_clk) begin
    base_locator <= gf_mul_const(base_current, ALPHA_INVERSE_4);
  end

  // Place flagged symbols after the ones already listed
  assign count_current = beat_first ? 5'd0 : erasure_count;
  assign position[0] = count_current;
  assign position[1] = position[0] + {4'd0, beat_erasures[0]};
  assign position[2] = position[1] + {4'd0, beat_erasures[1]};
  assign position[3] = position[2] + {4'd0, beat_erasures[2]};
  assign flagged_total = {2'd0, beat_erasures[0]} + {2'd0, beat_erasures[1]}
                       + {2'd0, beat_erasures[2]} + {2'd0, beat_erasures[3]};

  // Saturate at 17, which exceeds every 2t
  assign count_next = (count_current + {2'd0, flagged_total} > 5'd17) ? 5'd17
                    : count_current + {2'd0, flagged_total};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      erasure_count <= 5'd0;
    end else if (beat_valid) begin
      erasure_count <= count_next;
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic       write;
    logic [7:0] value;
    logic       entry_clk;
    logic [7:0] entry;

    always_comb begin
      write = 1'b0;
      value = 8'h00;
      for (int s = 0; s < 4; s++) begin
        if (beat_erasures[s] && position[s] == 5'(e)) begin
          write = 1'b1;
          value = value | locator[s];
        end
      end
    end

    // Gate each entry on its own write
    hawfinch_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (beat_valid && write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= value;
    end

    assign erasure_locator[e] = entry;
  end

endmodule
