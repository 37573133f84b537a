// SPI register bridge

module hawfinch_spi_bridge (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        reg_req,
  output logic        reg_write,
  output logic [6:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [15:0] request_wdata;
  logic        request_sync;
  logic        request_seen;
  logic        new_request;
  logic        read_capture;
  logic        access_finish;
  logic        acknowledge_toggle;
  logic [15:0] read_word;

  // Run the frames on the SPI clock
  hawfinch_spi_slave u_spi_slave (
    .spi_sclk           (spi_sclk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .read_word          (read_word)
  );

  // Take the request toggle
  hawfinch_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign new_request = request_sync ^ request_seen;

  // Present the access to the registers
  // The held request is stable here, because the toggle that qualifies it has passed the synchronizer.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      request_seen <= request_sync;
      reg_req <= new_request;
      if (new_request) begin
        reg_write <= request_write;
        reg_addr <= request_address;
        reg_wdata <= request_wdata;
      end
    end
  end

  // Hold the read data and acknowledge
  // The acknowledge flips one cycle after the read word is loaded, so the word is settled before the SPI
  // side can see the toggle.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_capture <= 1'b0;
      access_finish <= 1'b0;
      acknowledge_toggle <= 1'b0;
      read_word <= '0;
    end else begin
      read_capture <= reg_req;
      access_finish <= read_capture;
      if (read_capture && !reg_write) begin
        read_word <= reg_rdata;
      end
      if (access_finish) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

endmodule
