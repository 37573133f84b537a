// Flag memory port

module hawfinch_flag_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Deinterleaver writes, never stalled
  input  logic        fill_valid,
  input  logic [9:0]  fill_address,
  input  logic [31:0] fill_data,
  input  logic [31:0] fill_mask,

  // Flag updates from the partition boundary
  input  logic        update_valid,
  input  logic [9:0]  update_address,
  input  logic [31:0] update_data,
  output logic        update_ready,

  // Scan reads, one cycle ahead of the macro's port A register
  input  logic        read_valid,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,

  output logic        busy,

  // Macro ports
  output logic        mem_read_enable,
  output logic [9:0]  mem_read_address,
  input  logic [31:0] mem_read_data,
  output logic        mem_write_enable,
  output logic [9:0]  mem_write_address,
  output logic [31:0] mem_write_data,
  output logic [31:0] mem_write_mask
);

  localparam int DEPTH = 16;

  logic        incoming_valid;
  logic [9:0]  incoming_address;
  logic [31:0] incoming_data;

  logic [DEPTH-1:0][9:0]  queue_address;
  logic [DEPTH-1:0][31:0] queue_data;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic        head_valid;
  logic        head_meets_read;
  logic        pop;

  logic        next_read_valid;
  logic [9:0]  next_read_address;
  logic        port_a_valid;
  logic [9:0]  port_a_address;
  logic        read_pending;
  logic        capture_clk;

  logic        port_b_valid;
  logic [9:0]  port_b_address;
  logic [31:0] port_b_data;
  logic [31:0] port_b_mask;

  // Register updates arriving from the centre
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
      incoming_address <= '0;
      incoming_data <= '0;
    end else begin
      incoming_valid <= update_valid;
      incoming_address <= update_address;
      incoming_data <= update_data;
    end
  end

  // Queue updates behind deinterleaver writes, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    hawfinch_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (incoming_valid && (write_pointer == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_address[i] <= incoming_address;
      queue_data[i] <= incoming_data;
    end
  end

  assign head_valid = (count != 5'd0);
  assign head_meets_read = next_read_valid && (next_read_address == queue_address[read_pointer]);
  assign pop = head_valid && !fill_valid && !head_meets_read;
  assign count_next = count + {4'b0000, incoming_valid} - {4'b0000, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      update_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (incoming_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count_next;
      update_ready <= (count_next <= 5'(DEPTH - 8));
      busy <= update_valid | incoming_valid | (count_next != 5'd0) | pop;
    end
  end

  // Register the read twice at the macro
  // The first stage lets a queued write see the read that meets it at the macro and wait one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_read_valid <= 1'b0;
      next_read_address <= '0;
      port_a_valid <= 1'b0;
      port_a_address <= '0;
      read_pending <= 1'b0;
    end else begin
      next_read_valid <= read_valid;
      next_read_address <= read_address;
      port_a_valid <= next_read_valid;
      port_a_address <= next_read_address;
      read_pending <= port_a_valid;
    end
  end

  assign mem_read_enable = port_a_valid;
  assign mem_read_address = port_a_address;

  // Capture DOUT beside the macro
  hawfinch_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= mem_read_data;
  end

  // Register port B, deinterleaver first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_valid <= 1'b0;
      port_b_address <= '0;
      port_b_data <= '0;
      port_b_mask <= '0;
    end else begin
      port_b_valid <= fill_valid | pop;
      if (fill_valid) begin
        port_b_address <= fill_address;
        port_b_data <= fill_data;
        port_b_mask <= fill_mask;
      end else begin
        port_b_address <= queue_address[read_pointer];
        port_b_data <= queue_data[read_pointer];
        port_b_mask <= 32'hFFFFFFFF;
      end
    end
  end

  assign mem_write_enable = port_b_valid;
  assign mem_write_address = port_b_address;
  assign mem_write_data = port_b_data;
  assign mem_write_mask = port_b_mask;

  // Check that the queue never overflows
  queue_room: assert property (@(posedge clk) disable iff (!rst_n) !(incoming_valid && !pop && (count == 5'(DEPTH))))
    else $error("%m: flag update queue overflow");

endmodule
