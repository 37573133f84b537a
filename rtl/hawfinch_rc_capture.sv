// Read-channel input registers

module hawfinch_rc_capture (
  input  logic       rc_clk,
  input  logic       rc_rst_n,
  input  logic [7:0] rc_data,
  input  logic       rc_erasure,
  input  logic       rc_valid,
  input  logic       rc_block_start,
  output logic       symbol_valid,
  output logic [7:0] symbol_data,
  output logic       symbol_erasure,
  output logic       symbol_block_start
);

  // Sample the pads
  always_ff @(posedge rc_clk or negedge rc_rst_n) begin
    if (!rc_rst_n) begin
      symbol_valid <= 1'b0;
      symbol_data <= '0;
      symbol_erasure <= 1'b0;
      symbol_block_start <= 1'b0;
    end else begin
      symbol_valid <= rc_valid;
      symbol_data <= rc_data;
      symbol_erasure <= rc_erasure;
      symbol_block_start <= rc_block_start & rc_valid;
    end
  end

endmodule
