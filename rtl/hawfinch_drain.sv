// Host drain

module hawfinch_drain (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        decoder_rst_n,

  input  logic        drain_start,
  input  logic        drain_buffer,
  output logic        drain_done,
  output logic        drain_abort,

  output logic        drain_rd_valid,
  output logic [1:0]  drain_rd_bank,
  output logic [9:0]  drain_rd_addr,
  input  logic [31:0] drain_rd_data,

  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_ready,
  output logic        host_clk_out,
  output logic [15:0] host_data,
  output logic        host_valid,
  output logic        host_last
);

  localparam int DRAIN_READ_LATENCY = 4;
  localparam logic [5:0] FIFO_DEPTH = 6'd16;
  localparam logic [6:0] LAST_ROW = 7'd119;
  localparam logic [5:0] LAST_PAIR = 6'd54;

  logic        decoder_up;
  logic        decoder_up_before;
  logic        decoder_fell;
  logic        drain_active;
  logic        drain_started;
  logic        all_issued;
  logic [6:0]  row;
  logic [5:0]  pair;
  logic [9:0]  tile_row_base;
  logic [2:0]  inflight;
  logic        credit_available;
  logic        issue;
  logic        issue_last;

  logic [DRAIN_READ_LATENCY:0] stage_valid;
  logic [DRAIN_READ_LATENCY:0] stage_odd_row;
  logic [DRAIN_READ_LATENCY:0] stage_last;
  logic        word_valid;
  logic [16:0] word_data;

  logic        fifo_write_ready;
  logic        fifo_write_up;
  logic [4:0]  fifo_write_level;
  logic        fifo_read_valid;
  logic [16:0] fifo_read_data;
  logic        fifo_read_take;

  logic        transfer_toggle;
  logic        transfer_toggle_sync;
  logic        transfer_toggle_seen;
  logic        transfer_toggle_last;
  logic        transfer_event;

  // Watch the decoder reset
  // The drain state sits on rst_n alone, so that a decoder reset in mid-drain can still be reported.
  hawfinch_sync u_decoder_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (decoder_rst_n),
    .q     (decoder_up)
  );

  // Track the drain
  // A decoder reset is taken from its falling edge, because the pass controller may start a drain in the
  // first cycles after its release, before the synchronized copy has risen.
  assign decoder_fell = decoder_up_before & ~decoder_up;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decoder_up_before <= 1'b0;
      drain_active <= 1'b0;
      drain_done <= 1'b0;
      drain_abort <= 1'b0;
    end else begin
      decoder_up_before <= decoder_up;
      drain_done <= 1'b0;
      drain_abort <= 1'b0;
      if (!drain_active) begin
        drain_active <= drain_start;
      end else if (decoder_fell || (drain_started && !fifo_write_up)) begin
        drain_active <= 1'b0;
        drain_abort <= 1'b1;
      end else if (all_issued && transfer_event) begin
        drain_active <= 1'b0;
        drain_done <= 1'b1;
      end
    end
  end

  // Allow a read while the FIFO has room for it
  assign credit_available = ({1'b0, fifo_write_level} + {3'd0, inflight}) < FIFO_DEPTH;
  assign issue = drain_active & ~all_issued & fifo_write_up & credit_available;
  assign issue_last = (row == LAST_ROW) && (pair == LAST_PAIR);

  // Walk rows 0 to 119 and column pairs 0 to 54
  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      drain_started <= 1'b0;
      all_issued <= 1'b0;
      row <= '0;
      pair <= '0;
      tile_row_base <= '0;
    end else if (!drain_active) begin
      drain_started <= 1'b0;
      all_issued <= 1'b0;
      row <= '0;
      pair <= '0;
      tile_row_base <= '0;
    end else if (issue) begin
      drain_started <= 1'b1;
      all_issued <= issue_last;
      if (pair == LAST_PAIR) begin
        pair <= '0;
        row <= row + 1'b1;
        if (row[0]) begin
          tile_row_base <= tile_row_base + 10'd15;
        end
      end else begin
        pair <= pair + 1'b1;
      end
    end
  end

  // Issue the bank read
  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      drain_rd_valid <= 1'b0;
      drain_rd_bank <= '0;
      drain_rd_addr <= '0;
    end else begin
      drain_rd_valid <= issue;
      drain_rd_bank <= row[2:1] + pair[1:0];
      drain_rd_addr <= tile_row_base + {6'd0, pair[5:2]};
    end
  end

  // Follow each read until its data returns
  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      stage_valid <= '0;
      stage_odd_row <= '0;
      stage_last <= '0;
    end else if (!fifo_write_up) begin
      stage_valid <= '0;
      stage_odd_row <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[DRAIN_READ_LATENCY-1:0], issue};
      stage_odd_row <= {stage_odd_row[DRAIN_READ_LATENCY-1:0], row[0]};
      stage_last <= {stage_last[DRAIN_READ_LATENCY-1:0], issue_last};
    end
  end

  // Select the two symbols of the row
  // Lane 2*(r mod 2) holds column c and the next lane holds column c+1.
  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
    end else begin
      word_valid <= stage_valid[DRAIN_READ_LATENCY] & fifo_write_up;
      if (stage_valid[DRAIN_READ_LATENCY] && stage_odd_row[DRAIN_READ_LATENCY]) begin
        word_data <= {stage_last[DRAIN_READ_LATENCY], drain_rd_data[23:16], drain_rd_data[31:24]};
      end else if (stage_valid[DRAIN_READ_LATENCY]) begin
        word_data <= {stage_last[DRAIN_READ_LATENCY], drain_rd_data[7:0], drain_rd_data[15:8]};
      end
    end
  end

  // Count reads not yet in the FIFO
  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      inflight <= '0;
    end else if (!fifo_write_up) begin
      inflight <= '0;
    end else if (issue && !word_valid) begin
      inflight <= inflight + 1'b1;
    end else if (!issue && word_valid) begin
      inflight <= inflight - 1'b1;
    end
  end

  // The credit count keeps the FIFO from ever refusing a word
  assert property (@(posedge core_clk) disable iff (!decoder_rst_n) word_valid |-> fifo_write_ready || !fifo_write_up);

  // Cross to the host clock
  hawfinch_async_fifo #(
    .WIDTH         (17),
    .ADDRESS_WIDTH (4)
  ) u_host_fifo (
    .write_clk   (core_clk),
    .write_rst_n (decoder_rst_n),
    .write_valid (word_valid),
    .write_data  (word_data),
    .write_ready (fifo_write_ready),
    .write_up    (fifo_write_up),
    .write_level (fifo_write_level),
    .read_clk    (host_clk),
    .read_rst_n  (host_rst_n),
    .read_valid  (fifo_read_valid),
    .read_data   (fifo_read_data),
    .read_ready  (fifo_read_take),
    .read_up     ()
  );

  // Send on the host clock
  hawfinch_host_port u_host_port (
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_n),
    .host_ready      (host_ready),
    .word_valid      (fifo_read_valid),
    .word_data       (fifo_read_data),
    .word_take       (fifo_read_take),
    .transfer_toggle (transfer_toggle),
    .host_clk_out    (host_clk_out),
    .host_data       (host_data),
    .host_valid      (host_valid),
    .host_last       (host_last)
  );

  // Bring back the last transfer
  // A host reset can flip the toggle back to zero. The extra stage makes that flip arrive no earlier than the
  // FIFO's closed port, which aborts the drain first. Any other stray flip finds the drain idle or with reads
  // still to issue, and is ignored.
  hawfinch_sync u_transfer_sync (
    .clk   (core_clk),
    .rst_n (decoder_rst_n),
    .d     (transfer_toggle),
    .q     (transfer_toggle_sync)
  );

  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      transfer_toggle_seen <= 1'b0;
      transfer_toggle_last <= 1'b0;
    end else begin
      transfer_toggle_seen <= transfer_toggle_sync;
      transfer_toggle_last <= transfer_toggle_seen;
    end
  end

  assign transfer_event = transfer_toggle_seen ^ transfer_toggle_last;

endmodule
