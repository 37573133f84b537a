// Two-flop synchronizer with random settling

`timescale 1ns/1ps

module hawfinch_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam realtime APERTURE = 5.0ns;

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] delayed;
  logic [WIDTH-1:0] d_before;
  realtime          changed_at [WIDTH];

  // Note when each input bit last changed
  initial begin
    d_before = '0;
    for (int i = 0; i < WIDTH; i++) begin
      changed_at[i] = -1.0e9;
    end
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== d_before[i]) begin
        changed_at[i] = $realtime;
      end
    end
    d_before = d;
  end

  // Let a bit that changed just before the edge keep its old value for one edge, at random
  // A first stage that goes metastable and settles back does this. Bits that change together, as after a
  // reset, settle independently, so the testbenches see latencies of 2 and 3 edges in every order.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      delayed <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] != stage1[i] && !delayed[i] && ($realtime - changed_at[i]) < APERTURE && $urandom_range(1) == 1) begin
          delayed[i] <= 1'b1;
        end else begin
          stage1[i] <= d[i];
          delayed[i] <= 1'b0;
        end
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
