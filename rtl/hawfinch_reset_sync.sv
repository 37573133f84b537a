// Reset synchronizer

module hawfinch_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode so that the tester controls every reset pin directly
  // Keep the bypass a mux cell so that test_mode at 0 cuts async_rst_n off. Built from gates, it kept a redundant
  // term on async_rst_n that stayed live in func mode, and the sign-off crossing check saw rst_n reach every
  // register of the domain through it.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (async_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
