// Input deinterleaver

module hawfinch_deinterleaver (
  input  logic        rc_clk,
  input  logic        rc_rst_n,
  input  logic [7:0]  rc_data,
  input  logic        rc_erasure,
  input  logic        rc_valid,
  input  logic        rc_block_start,

  input  logic        core_clk,
  input  logic        decoder_rst_n,

  input  logic        fill_ready,
  input  logic        fill_buffer,
  output logic        fill_claim,
  output logic        fill_done,
  output logic        fill_abort,
  output logic        ev_overflow,
  output logic        ev_cut_block,
  output logic        ev_long_block,

  output logic        dil_bank_wr_valid,
  output logic [1:0]  dil_bank_wr_bank,
  output logic [9:0]  dil_bank_wr_addr,
  output logic [1:0]  dil_bank_wr_lane,
  output logic [7:0]  dil_bank_wr_symbol,

  output logic        dil_flag_wr_valid,
  output logic [9:0]  dil_flag_wr_addr,
  output logic [31:0] dil_flag_wr_data,
  output logic [31:0] dil_flag_wr_mask,

  output logic        dil_bis_wr_valid,
  output logic [7:0]  dil_bis_wr_addr,
  output logic        dil_bis_wr_lane,
  output logic [7:0]  dil_bis_wr_symbol
);

  localparam logic [7:0] FIRST_BIS_POSITION = 8'd68;
  localparam logic [7:0] LAST_POSITION = 8'd137;
  localparam logic [6:0] LAST_COLUMN = 7'd119;
  localparam logic [2:0] LAST_BIS_CODEWORD = 3'd5;

  typedef enum logic [1:0] {
    BLOCK_IDLE,
    BLOCK_ACTIVE,
    BLOCK_DROPPING
  } block_state_t;

  logic        symbol_valid;
  logic [7:0]  symbol_data;
  logic        symbol_erasure;
  logic        symbol_block_start;

  logic        fifo_write_ready;
  logic        fifo_write_up;
  logic        fifo_read_valid;
  logic [9:0]  fifo_read_data;
  logic        port_up;

  logic        in_valid;
  logic        in_start;
  logic        in_erasure;
  logic [7:0]  in_symbol;

  block_state_t block_state;
  logic        long_armed;
  logic        block_buffer;
  logic        hold_start;
  logic        symbol_present;
  logic        take_symbol;

  logic [6:0]  next_column;
  logic [7:0]  next_position;
  logic [7:0]  next_row;
  logic [2:0]  next_bis_codeword;
  logic [5:0]  next_bis_index;
  logic [6:0]  current_column;
  logic [7:0]  current_position;
  logic [7:0]  current_row;
  logic [2:0]  current_bis_codeword;
  logic [5:0]  current_bis_index;
  logic        current_is_bis;
  logic        current_is_last;

  logic        pos_valid;
  logic        pos_is_bis;
  logic        pos_last;
  logic        pos_buffer;
  logic [7:0]  pos_row;
  logic [6:0]  pos_column;
  logic [2:0]  pos_bis_codeword;
  logic [5:0]  pos_bis_index;
  logic [7:0]  pos_symbol;
  logic        pos_erasure;

  logic [6:0]  tile_row;
  logic [5:0]  tile_column;
  logic [5:0]  flag_group;
  logic [8:0]  flag_offset;
  logic [6:0]  bis_offset;
  logic [2:0]  flag_gather;
  logic [3:0]  flag_bits;
  logic [31:0] flag_spread;
  logic        done_pending;

  // Capture the read channel
  hawfinch_rc_capture u_rc_capture (
    .rc_clk             (rc_clk),
    .rc_rst_n           (rc_rst_n),
    .rc_data            (rc_data),
    .rc_erasure         (rc_erasure),
    .rc_valid           (rc_valid),
    .rc_block_start     (rc_block_start),
    .symbol_valid       (symbol_valid),
    .symbol_data        (symbol_data),
    .symbol_erasure     (symbol_erasure),
    .symbol_block_start (symbol_block_start)
  );

  // Cross to the core clock
  // The read channel cannot wait, so a symbol that meets a closed port is dropped.
  hawfinch_async_fifo #(
    .WIDTH         (10),
    .ADDRESS_WIDTH (4)
  ) u_rc_fifo (
    .write_clk   (rc_clk),
    .write_rst_n (rc_rst_n),
    .write_valid (symbol_valid),
    .write_data  ({symbol_block_start, symbol_erasure, symbol_data}),
    .write_ready (fifo_write_ready),
    .write_up    (fifo_write_up),
    .write_level (),
    .read_clk    (core_clk),
    .read_rst_n  (decoder_rst_n),
    .read_valid  (fifo_read_valid),
    .read_data   (fifo_read_data),
    .read_ready  (~hold_start),
    .read_up     (port_up)
  );

  // The core side takes one entry per cycle, faster than the read channel can fill the FIFO
  assert property (@(posedge rc_clk) disable iff (!rc_rst_n) (symbol_valid && fifo_write_up) |-> fifo_write_ready);

  // Register the FIFO output
  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_erasure <= 1'b0;
      in_symbol <= '0;
    end else if (!hold_start) begin
      in_valid <= fifo_read_valid;
      if (fifo_read_valid) begin
        in_start <= fifo_read_data[9];
        in_erasure <= fifo_read_data[8];
        in_symbol <= fifo_read_data[7:0];
      end
    end
  end

  // Hold a block start until the previous block's fill_done has gone out
  // The pass controller then never sees the claim of a block before the end of the one before it. The FIFO
  // absorbs the three cycles.
  assign hold_start = in_valid & in_start & ((pos_valid & pos_last) | done_pending | fill_done);

  // Decide the block rules
  assign symbol_present = in_valid & port_up & ~hold_start;
  assign take_symbol = symbol_present & (block_state == BLOCK_ACTIVE || (in_start && fill_ready));
  assign fill_claim = symbol_present & in_start & (block_state != BLOCK_ACTIVE) & fill_ready;

  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      block_state <= BLOCK_IDLE;
      long_armed <= 1'b0;
      block_buffer <= 1'b0;
      fill_abort <= 1'b0;
      ev_overflow <= 1'b0;
      ev_cut_block <= 1'b0;
      ev_long_block <= 1'b0;
    end else begin
      fill_abort <= ~port_up & (block_state == BLOCK_ACTIVE);
      ev_overflow <= symbol_present & in_start & (block_state != BLOCK_ACTIVE) & ~fill_ready;
      ev_cut_block <= symbol_present & in_start & (block_state == BLOCK_ACTIVE);
      ev_long_block <= symbol_present & ~in_start & (block_state == BLOCK_IDLE) & long_armed;

      if (fill_claim) begin
        block_buffer <= fill_buffer;
      end

      if (!port_up) begin
        block_state <= BLOCK_IDLE;
        long_armed <= 1'b0;
      end else if (symbol_present && in_start) begin
        long_armed <= 1'b0;
        if (block_state == BLOCK_ACTIVE || fill_ready) begin
          block_state <= BLOCK_ACTIVE;
        end else begin
          block_state <= BLOCK_DROPPING;
        end
      end else if (symbol_present && block_state == BLOCK_ACTIVE && current_is_last) begin
        block_state <= BLOCK_IDLE;
        long_armed <= 1'b1;
      end else if (symbol_present && block_state == BLOCK_IDLE) begin
        long_armed <= 1'b0;
      end
    end
  end

  // Locate the symbol in the recording order
  assign current_column = in_start ? 7'd0 : next_column;
  assign current_position = in_start ? 8'd0 : next_position;
  assign current_row = in_start ? 8'd0 : next_row;
  assign current_bis_codeword = in_start ? 3'd0 : next_bis_codeword;
  assign current_bis_index = in_start ? 6'd0 : next_bis_index;
  assign current_is_bis = (current_position == FIRST_BIS_POSITION) || (current_position == LAST_POSITION);
  assign current_is_last = (current_column == LAST_COLUMN) && (current_position == LAST_POSITION);

  // Advance the position counters
  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      next_column <= '0;
      next_position <= '0;
      next_row <= '0;
      next_bis_codeword <= '0;
      next_bis_index <= '0;
    end else if (take_symbol) begin
      if (current_position == LAST_POSITION) begin
        next_column <= current_column + 1'b1;
        next_position <= '0;
        next_row <= '0;
      end else begin
        next_column <= current_column;
        next_position <= current_position + 1'b1;
        next_row <= current_is_bis ? current_row : current_row + 1'b1;
      end

      if (!current_is_bis) begin
        next_bis_codeword <= current_bis_codeword;
        next_bis_index <= current_bis_index;
      end else if (current_bis_codeword == LAST_BIS_CODEWORD) begin
        next_bis_codeword <= '0;
        next_bis_index <= current_bis_index + 1'b1;
      end else begin
        next_bis_codeword <= current_bis_codeword + 1'b1;
        next_bis_index <= current_bis_index;
      end
    end
  end

  // Register the located symbol
  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      pos_valid <= 1'b0;
      pos_is_bis <= 1'b0;
      pos_last <= 1'b0;
      pos_buffer <= 1'b0;
      pos_row <= '0;
      pos_column <= '0;
      pos_bis_codeword <= '0;
      pos_bis_index <= '0;
      pos_symbol <= '0;
      pos_erasure <= 1'b0;
    end else begin
      pos_valid <= take_symbol;
      pos_is_bis <= current_is_bis;
      pos_last <= current_is_last;
      pos_buffer <= fill_claim ? fill_buffer : block_buffer;
      pos_row <= current_row;
      pos_column <= current_column;
      pos_bis_codeword <= current_bis_codeword;
      pos_bis_index <= current_bis_index;
      pos_symbol <= in_symbol;
      pos_erasure <= in_erasure;
    end
  end

  // Map to bank, flag and burst-indicator addresses
  assign tile_row = pos_row[7:1];
  assign tile_column = pos_column[6:1];
  assign flag_group = pos_row[7:2];
  assign flag_offset = ({3'd0, flag_group} << 4) - {3'd0, flag_group} + {5'd0, pos_column[6:3]};
  assign bis_offset = ({4'd0, pos_bis_codeword} << 4) + ({4'd0, pos_bis_codeword} << 2) + {2'd0, pos_bis_index[5:1]};
  assign flag_bits = {pos_erasure, flag_gather};
  assign flag_spread = {7'd0, flag_bits[3], 7'd0, flag_bits[2], 7'd0, flag_bits[1], 7'd0, flag_bits[0]};

  // Drive the memory writes
  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      dil_bank_wr_valid <= 1'b0;
      dil_bank_wr_bank <= '0;
      dil_bank_wr_addr <= '0;
      dil_bank_wr_lane <= '0;
      dil_bank_wr_symbol <= '0;
      dil_flag_wr_valid <= 1'b0;
      dil_flag_wr_addr <= '0;
      dil_flag_wr_data <= '0;
      dil_flag_wr_mask <= '0;
      dil_bis_wr_valid <= 1'b0;
      dil_bis_wr_addr <= '0;
      dil_bis_wr_lane <= 1'b0;
      dil_bis_wr_symbol <= '0;
      flag_gather <= '0;
      done_pending <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      dil_bank_wr_valid <= pos_valid & ~pos_is_bis;
      dil_bank_wr_bank <= tile_row[1:0] + tile_column[1:0];
      dil_bank_wr_addr <= ({3'd0, tile_row} << 4) - {3'd0, tile_row} + {6'd0, tile_column[5:2]};
      dil_bank_wr_lane <= {pos_row[0], pos_column[0]};
      dil_bank_wr_symbol <= pos_symbol;

      if (pos_valid && !pos_is_bis && pos_row[1:0] != 2'd3) begin
        flag_gather[pos_row[1:0]] <= pos_erasure;
      end
      dil_flag_wr_valid <= pos_valid & ~pos_is_bis & (pos_row[1:0] == 2'd3);
      dil_flag_wr_addr <= {pos_buffer, flag_offset};
      dil_flag_wr_data <= flag_spread << pos_column[2:0];
      dil_flag_wr_mask <= 32'h0101_0101 << pos_column[2:0];

      dil_bis_wr_valid <= pos_valid & pos_is_bis;
      dil_bis_wr_addr <= {pos_buffer, bis_offset};
      dil_bis_wr_lane <= pos_bis_index[0];
      dil_bis_wr_symbol <= pos_symbol;

      done_pending <= pos_valid & pos_last;
      fill_done <= done_pending;
    end
  end

endmodule
