// 256x16 two-port SRAM

module hawfinch_sram_256x16 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [15:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [15:0] write_mask
);

  logic [15:0] unused_write_port_data;

  // Port A reads, port B writes with the bit mask
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (16'h0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (16'h0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h0),
    .A_BIST_DIN  (16'h0),
    .A_BIST_BM   (16'h0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_write_port_data),
    .B_BM        (write_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h0),
    .B_BIST_DIN  (16'h0),
    .B_BIST_BM   (16'h0)
  );

  // Check for a read and write of one word in one cycle
  // The macro gives no defined read data in that case, and its model hides it.
  read_write_apart: assert property (@(posedge clk) !(read_enable && write_enable && (read_address == write_address)))
    else $error("%m: read and write of address %0d in one cycle", read_address);

endmodule
