// SPI register block

module hawfinch_registers (
  input  logic        clk,
  input  logic        rst_n,

  // Register access from the SPI bridge
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  // Events
  input  logic        ev_overflow,
  input  logic        ev_cut_block,
  input  logic        ev_long_block,
  input  logic        ev_drain_abandoned,
  input  logic        ev_block_decoded,
  input  logic        ev_block_drained,

  // Result of the drained block, valid with ev_block_drained
  input  logic [1:0]  drained_result,
  input  logic [2:0]  drained_passes,
  input  logic [15:0] drained_corrected,
  input  logic [7:0]  drained_failed,

  output logic        ctrl_rc_reset,
  output logic        ctrl_host_reset,
  output logic        ctrl_decoder_reset,
  output logic        irq
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h03;
  localparam logic [6:0] ADDR_RESULT = 7'h04;
  localparam logic [6:0] ADDR_CORRECTED = 7'h05;
  localparam logic [6:0] ADDR_FAILED = 7'h06;
  localparam logic [6:0] ADDR_DROPPED = 7'h07;
  localparam logic [6:0] ADDR_REVISION = 7'h08;

  localparam logic [15:0] CHIP_ID = 16'h4845;
  localparam logic [7:0] BASE_REVISION = 8'h03;
  localparam logic [7:0] METAL_REVISION = 8'h00;
  localparam logic [1:0] RESULT_UNVERIFIED = 2'd2;
  localparam logic [1:0] RESULT_FAILED = 2'd3;

  logic        write_strobe;
  logic        ev_block_failed;
  logic        ev_block_unverified;
  logic [7:0]  status;
  logic [7:0]  status_events;
  logic [7:0]  status_clear;
  logic [7:0]  irq_enable;
  logic [1:0]  result_code;
  logic [2:0]  result_passes;
  logic [7:0]  result_sequence;
  logic [7:0]  drained_count;
  logic [15:0] corrected;
  logic [7:0]  failed;
  logic [15:0] dropped;
  logic [15:0] read_value;
  logic [7:0]  metal_revision;

  assign write_strobe = reg_req && reg_write;

  // Set status bits on events, clear on write of 1
  // An event in the cycle of the clearing write wins, so that it is never lost.
  // A failed or unverified block sets its bit in the cycle of block_drained
  assign ev_block_failed = ev_block_drained && (drained_result == RESULT_FAILED);
  assign ev_block_unverified = ev_block_drained && (drained_result == RESULT_UNVERIFIED);
  assign status_events = {ev_block_unverified, ev_block_failed, ev_block_drained, ev_block_decoded, ev_drain_abandoned,
                          ev_long_block, ev_cut_block, ev_overflow};
  assign status_clear = (write_strobe && (reg_addr == ADDR_STATUS)) ? reg_wdata[7:0] : 8'b00000000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      irq_enable <= '0;
      ctrl_rc_reset <= 1'b0;
      ctrl_host_reset <= 1'b0;
      ctrl_decoder_reset <= 1'b0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_events;
      if (write_strobe && (reg_addr == ADDR_CONTROL)) begin
        ctrl_rc_reset <= reg_wdata[0];
        ctrl_host_reset <= reg_wdata[1];
        ctrl_decoder_reset <= reg_wdata[2];
      end
      if (write_strobe && (reg_addr == ADDR_IRQ_ENABLE)) begin
        irq_enable <= reg_wdata[7:0];
      end
      irq <= |(((status & ~status_clear) | status_events) & irq_enable);
    end
  end

  // Latch the result of each drained block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_code <= '0;
      result_passes <= '0;
      result_sequence <= '0;
      drained_count <= '0;
      corrected <= '0;
      failed <= '0;
      dropped <= '0;
    end else begin
      if (ev_block_drained) begin
        result_code <= drained_result;
        result_passes <= drained_passes;
        result_sequence <= drained_count;
        drained_count <= drained_count + 8'd1;
        corrected <= drained_corrected;
        failed <= drained_failed;
      end
      if (ev_overflow && (dropped != 16'hFFFF)) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  // Build the metal revision from cells that a metal change can rewire
  for (genvar index = 0; index < 8; index++) begin : g_metal_revision
    hawfinch_metal_bit #(
      .VALUE (METAL_REVISION[index])
    ) u_metal_bit (
      .value (metal_revision[index])
    );
  end

  // Return read data in the cycle after the request
  always_comb begin
    case (reg_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CONTROL: read_value = {13'h0000, ctrl_decoder_reset, ctrl_host_reset, ctrl_rc_reset};
      ADDR_STATUS: read_value = {8'h00, status};
      ADDR_IRQ_ENABLE: read_value = {8'h00, irq_enable};
      ADDR_RESULT: read_value = {result_sequence, 3'b000, result_passes, result_code};
      ADDR_CORRECTED: read_value = corrected;
      ADDR_FAILED: read_value = {8'h00, failed};
      ADDR_DROPPED: read_value = dropped;
      ADDR_REVISION: read_value = {BASE_REVISION, metal_revision};
      default: read_value = 16'h0000;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_req) begin
      reg_rdata <= read_value;
    end
  end

endmodule
