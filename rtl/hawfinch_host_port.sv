// Host output port

module hawfinch_host_port (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_ready,
  input  logic        word_valid,
  input  logic [16:0] word_data,
  output logic        word_take,
  output logic        transfer_toggle,
  output logic        host_clk_out,
  output logic [15:0] host_data,
  output logic        host_valid,
  output logic        host_last
);

  logic ready_sample;

  // Forward the clock
  assign host_clk_out = host_clk;

  // Sample host_ready
  // Registering host_ready costs one word of latency, which gives exactly two words after host_ready falls.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      ready_sample <= 1'b0;
    end else begin
      ready_sample <= host_ready;
    end
  end

  // Launch one word
  // Every word launched is transferred at the next edge, whatever host_ready does, so a word leaves the FIFO
  // exactly when it is launched.
  assign word_take = ready_sample & word_valid;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_valid <= 1'b0;
      host_last <= 1'b0;
      host_data <= '0;
    end else begin
      host_valid <= word_take;
      host_last <= word_take & word_data[16];
      if (word_take) begin
        host_data <= word_data[15:0];
      end
    end
  end

  // Report the last transfer
  // The toggle flips on the edge at which the host takes the last word.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      transfer_toggle <= 1'b0;
    end else if (host_last) begin
      transfer_toggle <= ~transfer_toggle;
    end
  end

endmodule
