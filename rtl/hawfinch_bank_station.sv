// Bank station

module hawfinch_bank_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Decoder reads and corrections
  input  logic        command_valid,
  input  logic        command_fix,
  input  logic [9:0]  command_address,
  input  logic [31:0] fix_pattern,

  // Drain reads
  input  logic        drain_valid,
  input  logic [9:0]  drain_address,

  // Deinterleaver writes
  input  logic        fill_valid,
  input  logic [9:0]  fill_address,
  input  logic [1:0]  fill_lane,
  input  logic [7:0]  fill_symbol,

  // Captured read word
  output logic [31:0] read_data,

  // Macro ports
  output logic        mem_read_enable,
  output logic [9:0]  mem_read_address,
  input  logic [31:0] mem_read_data,
  output logic        mem_write_enable,
  output logic [9:0]  mem_write_address,
  output logic [31:0] mem_write_data,
  output logic [31:0] mem_write_mask
);

  logic        port_a_valid;
  logic        port_a_fix;
  logic [9:0]  port_a_address;

  logic        read_pending;
  logic        read_fix;
  logic [9:0]  read_address;

  logic        capture_enable;
  logic        gated_clk;
  logic        merge_fix;
  logic [9:0]  merge_address;
  logic [31:0] merge_pattern;

  logic [31:0] corrected_word;
  logic [3:0]  corrected_lanes;
  logic [3:0]  fill_lanes;

  logic        port_b_valid;
  logic [9:0]  port_b_address;
  logic [31:0] port_b_data;
  logic [3:0]  port_b_lanes;

  // Register port A at the macro
  // The decoder and the drain never own one buffer at the same time, so the decoder side only wins if a fault makes them meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_valid <= 1'b0;
      port_a_fix <= 1'b0;
      port_a_address <= '0;
    end else begin
      port_a_valid <= command_valid | drain_valid;
      port_a_fix <= command_valid & command_fix;
      port_a_address <= command_valid ? command_address : drain_address;
    end
  end

  assign mem_read_enable = port_a_valid;
  assign mem_read_address = port_a_address;

  // Track the read through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_fix <= 1'b0;
      read_address <= '0;
    end else begin
      read_pending <= port_a_valid;
      read_fix <= port_a_valid & port_a_fix;
      read_address <= port_a_address;
    end
  end

  // Capture DOUT beside the macro
  // Clock to DOUT takes most of the period, so DOUT feeds this register and nothing else.
  assign capture_enable = read_pending;

  hawfinch_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    read_data <= mem_read_data;
    merge_address <= read_address;
    merge_pattern <= fix_pattern;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_fix <= 1'b0;
    end else begin
      merge_fix <= read_fix;
    end
  end

  // XOR the error values into the word
  assign corrected_word = read_data ^ merge_pattern;
  assign corrected_lanes[0] = |merge_pattern[7:0];
  assign corrected_lanes[1] = |merge_pattern[15:8];
  assign corrected_lanes[2] = |merge_pattern[23:16];
  assign corrected_lanes[3] = |merge_pattern[31:24];

  // Decode the fill lane
  assign fill_lanes[0] = (fill_lane == 2'd0);
  assign fill_lanes[1] = (fill_lane == 2'd1);
  assign fill_lanes[2] = (fill_lane == 2'd2);
  assign fill_lanes[3] = (fill_lane == 2'd3);

  // Register port B at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_valid <= 1'b0;
      port_b_address <= '0;
      port_b_data <= '0;
      port_b_lanes <= '0;
    end else begin
      port_b_valid <= merge_fix | fill_valid;
      if (merge_fix) begin
        port_b_address <= merge_address;
        port_b_data <= corrected_word;
        port_b_lanes <= corrected_lanes;
      end else begin
        port_b_address <= fill_address;
        port_b_data <= {4{fill_symbol}};
        port_b_lanes <= fill_lanes;
      end
    end
  end

  // Expand lanes into the bit mask
  assign mem_write_enable = port_b_valid;
  assign mem_write_address = port_b_address;
  assign mem_write_data = port_b_data;
  assign mem_write_mask = {{8{port_b_lanes[3]}}, {8{port_b_lanes[2]}}, {8{port_b_lanes[1]}}, {8{port_b_lanes[0]}}};

endmodule
