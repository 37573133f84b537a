// Reset control

module hawfinch_reset_control (
  input  logic core_clk,
  input  logic rc_clk,
  input  logic host_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ctrl_rc_reset,
  input  logic ctrl_host_reset,
  input  logic ctrl_decoder_reset,
  output logic core_rst_n,
  output logic decoder_rst_n,
  output logic rc_rst_n,
  output logic host_rst_n
);

  logic decoder_source_n;
  logic rc_source_n;
  logic host_source_n;

  // Mask soft resets in test mode
  // The CONTROL flops are scan flops, so shifting through them must never reset any logic.
  assign decoder_source_n = rst_n & (test_mode | ~ctrl_decoder_reset);
  assign rc_source_n = rst_n & (test_mode | ~ctrl_rc_reset);
  assign host_source_n = rst_n & (test_mode | ~ctrl_host_reset);

  // Release each domain on its own clock
  hawfinch_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  hawfinch_reset_sync u_decoder_reset_sync (
    .clk         (core_clk),
    .async_rst_n (decoder_source_n),
    .test_mode   (test_mode),
    .rst_n       (decoder_rst_n)
  );

  hawfinch_reset_sync u_rc_reset_sync (
    .clk         (rc_clk),
    .async_rst_n (rc_source_n),
    .test_mode   (test_mode),
    .rst_n       (rc_rst_n)
  );

  hawfinch_reset_sync u_host_reset_sync (
    .clk         (host_clk),
    .async_rst_n (host_source_n),
    .test_mode   (test_mode),
    .rst_n       (host_rst_n)
  );

endmodule
