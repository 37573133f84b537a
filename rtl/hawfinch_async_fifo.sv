// Asynchronous FIFO with Gray pointers

module hawfinch_async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_WIDTH = 4
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write_valid,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   write_ready,
  output logic                   write_up,
  output logic [ADDRESS_WIDTH:0] write_level,

  input  logic                   read_clk,
  input  logic                   read_rst_n,
  output logic                   read_valid,
  output logic [WIDTH-1:0]       read_data,
  input  logic                   read_ready,
  output logic                   read_up
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic                     write_alive;
  logic                     read_alive_sync;
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_sync;
  logic [POINTER_WIDTH-1:0] read_gray_seen;
  logic                     write_full;
  logic                     write_accept;

  logic                     read_alive;
  logic                     write_alive_sync;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_sync;
  logic [POINTER_WIDTH-1:0] write_gray_seen;
  logic                     read_empty;
  logic                     read_accept;

  function automatic logic [POINTER_WIDTH-1:0] gray_to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Write side presence
  // A side that leaves reset raises its alive flop. The read side copies the write side's flag, so the
  // write side sees the read flag rise only after the read side has seen it out of reset.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_alive <= 1'b0;
    end else begin
      write_alive <= 1'b1;
    end
  end

  hawfinch_sync u_read_alive_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_alive),
    .q     (read_alive_sync)
  );

  // Synchronize the read pointer
  // The extra stage makes the pointer arrive at least as late as the alive flag. A reset of the read side
  // therefore closes the port before its jumping pointer can be used.
  hawfinch_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_seen <= '0;
    end else begin
      read_gray_seen <= read_gray_sync;
    end
  end

  // Write port state
  assign write_up = write_alive & read_alive_sync;
  assign write_full = write_gray == {~read_gray_seen[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_seen[POINTER_WIDTH-3:0]};
  assign write_ready = write_up & ~write_full;
  assign write_accept = write_valid & write_ready;
  assign write_binary_next = write_binary + 1'b1;
  assign write_level = write_binary - gray_to_binary(read_gray_seen);

  // Advance the write pointer
  // The pointer is held at zero while the port is down, which clears it after a reset of the read side.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!write_up) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store the entry
  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  // Read side presence
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_alive <= 1'b0;
    end else begin
      read_alive <= write_alive_sync;
    end
  end

  hawfinch_sync u_write_alive_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_alive),
    .q     (write_alive_sync)
  );

  // Synchronize the write pointer
  hawfinch_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  // Read port state
  assign read_up = read_alive & write_alive_sync;
  assign read_empty = read_gray == write_gray_seen;
  assign read_valid = read_up & ~read_empty;
  assign read_accept = read_valid & read_ready;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = storage[read_binary[ADDRESS_WIDTH-1:0]];

  // Advance the read pointer
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!read_up) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
