// SPI slave

module hawfinch_spi_slave (
  input  logic        spi_sclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [15:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [15:0] read_word
);

  localparam logic [5:0] READ_ACCESS_COUNT = 6'd7;
  localparam logic [5:0] READ_DATA_COUNT = 6'd15;
  localparam logic [5:0] WRITE_ACCESS_COUNT = 6'd23;
  localparam logic [5:0] FRAME_END_COUNT = 6'd32;

  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic [22:0] shift_in;
  logic [15:0] shift_out;
  logic        read_issued;
  logic        acknowledge_sync;
  logic        access_free;
  logic        read_access;
  logic        write_access;

  // Hold the frame logic in reset while deselected
  // Only the bit counter and shift registers are cleared by spi_cs_n. The held request and both toggles
  // survive it, so a master may deselect right after the last edge of a write.
  assign frame_rst_n = rst_n & (test_mode | ~spi_cs_n);

  // Take the acknowledge
  hawfinch_sync u_acknowledge_sync (
    .clk   (spi_sclk),
    .rst_n (rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign access_free = request_toggle == acknowledge_sync;
  assign read_access = (bit_count == READ_ACCESS_COUNT) & ~shift_in[6] & access_free;
  assign write_access = (bit_count == WRITE_ACCESS_COUNT) & shift_in[22] & access_free;

  // Shift in and count the bits
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
      read_issued <= 1'b0;
    end else begin
      shift_in <= {shift_in[21:0], spi_mosi};
      if (bit_count != FRAME_END_COUNT) begin
        bit_count <= bit_count + 1'b1;
      end
      if (read_access) begin
        read_issued <= 1'b1;
      end
    end
  end

  // Hold the request for the core
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
    end else if (read_access) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b0;
      request_address <= {shift_in[5:0], spi_mosi};
    end else if (write_access) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b1;
      request_address <= shift_in[21:15];
      request_wdata <= {shift_in[14:0], spi_mosi};
    end
  end

  // Shift out the read data
  // MISO changes on the rising edge and is sampled by the master one edge later. A read that the core has not
  // answered by the last turnaround bit returns zero.
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
      shift_out <= '0;
    end else if (bit_count == READ_DATA_COUNT) begin
      if (read_issued && access_free) begin
        spi_miso <= read_word[15];
        shift_out <= {read_word[14:0], 1'b0};
      end else begin
        spi_miso <= 1'b0;
        shift_out <= '0;
      end
    end else begin
      spi_miso <= shift_out[15];
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

endmodule
