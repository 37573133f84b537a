// Pass scan sequencer

module hawfinch_scan_sequencer (
  input  logic             clk,
  input  logic             rst_n,

  // Pass command
  input  logic             start,
  input  logic [2:0]       pass_number,
  input  logic             buffer,
  output logic             busy,

  // Pair handshake, registered copy of the partition's rd_ready
  input  logic             rd_ready,

  // Correction reads competing for port A
  input  logic             fix_request_valid,
  input  logic [1:0]       fix_request_bank,
  input  logic [9:0]       fix_request_address,
  output logic [3:0]       bank_grant,

  // Port A commands for the banks of the decoding buffer
  output logic [3:0]       bank_command_valid,
  output logic [3:0]       bank_command_fix,
  output logic [3:0][9:0]  bank_command_address,

  // Flag read, issued one cycle ahead of the bank reads
  output logic             flag_read_valid,
  output logic [9:0]       flag_read_address,

  // Burst-indicator read
  output logic             bis_read_valid,
  output logic [7:0]       bis_read_address,

  // Captured words
  input  logic [3:0][31:0] buffer0_data,
  input  logic [3:0][31:0] buffer1_data,
  input  logic [31:0]      flag_data,
  input  logic [15:0]      bis_data,

  // Beats to the partition
  output logic             rd_valid,
  output logic             rd_first,
  output logic [6:0]       rd_pair,
  output logic [5:0]       rd_beat,
  output logic [63:0]      rd_data,
  output logic [31:0]      flag_rd_word
);

  localparam logic [1:0] KIND_BIS = 2'd0;
  localparam logic [1:0] KIND_ROW = 2'd1;
  localparam logic [1:0] KIND_COLUMN = 2'd2;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;

  localparam int TAG_STAGES = 4;

  logic [1:0]  state;
  logic [1:0]  kind;
  logic        scan_buffer;
  logic [6:0]  order_index;
  logic [6:0]  pair;
  logic [5:0]  beat;
  logic [1:0]  slot;
  logic [2:0]  since_first;
  logic [6:0]  pair_total;
  logic [5:0]  beat_total;
  logic [6:0]  quarter_base;
  logic [6:0]  next_pair;
  logic        last_slot;
  logic        last_beat;
  logic        last_pair;

  logic        stage_valid;
  logic        stage_first;
  logic [1:0]  stage_kind;
  logic [6:0]  stage_pair;
  logic [5:0]  stage_beat;
  logic [1:0]  stage_slot;

  logic [6:0]  tile_row_a;
  logic [6:0]  tile_row_b;
  logic [5:0]  tile_col_a;
  logic [5:0]  tile_col_b;
  logic [1:0]  bank_a;
  logic [1:0]  bank_b;
  logic [10:0] row_offset_a;
  logic [10:0] row_offset_b;
  logic [9:0]  address_a;
  logic [9:0]  address_b;
  logic        scan_banks;
  logic [3:0]  scan_bank_used;

  logic [9:0]  flag_row_address;
  logic [9:0]  flag_column_address;
  logic [10:0] flag_row_offset;
  logic [10:0] flag_column_offset;
  logic [6:0]  bis_codeword_offset;

  logic        tag_valid [TAG_STAGES];
  logic        tag_beat_end [TAG_STAGES];
  logic        tag_first [TAG_STAGES];
  logic [1:0]  tag_kind [TAG_STAGES];
  logic [6:0]  tag_pair [TAG_STAGES];
  logic [5:0]  tag_beat [TAG_STAGES];
  logic [1:0]  tag_bank_a [TAG_STAGES];
  logic [1:0]  tag_bank_b [TAG_STAGES];
  logic        tag_buffer [TAG_STAGES];
  logic        tags_busy;

  logic [31:0] tile_a;
  logic [31:0] tile_b;
  logic [63:0] row_beat;
  logic [63:0] column_beat;
  logic        out_valid;
  logic        out_bis;

  // Size the pass
  always_comb begin
    case (kind)
      KIND_ROW: begin
        pair_total = 7'd68;
        beat_total = 6'd30;
      end
      KIND_COLUMN: begin
        pair_total = 7'd60;
        beat_total = 6'd34;
      end
      default: begin
        pair_total = 7'd3;
        beat_total = 6'd10;
      end
    endcase
  end

  // Interleave the quarters of the block
  always_comb begin
    case ({kind, order_index[1:0]})
      {KIND_ROW, 2'd1}: quarter_base = 7'd34;
      {KIND_ROW, 2'd2}: quarter_base = 7'd17;
      {KIND_ROW, 2'd3}: quarter_base = 7'd51;
      {KIND_COLUMN, 2'd1}: quarter_base = 7'd30;
      {KIND_COLUMN, 2'd2}: quarter_base = 7'd15;
      {KIND_COLUMN, 2'd3}: quarter_base = 7'd45;
      default: quarter_base = 7'd0;
    endcase
  end

  assign next_pair = (kind == KIND_BIS) ? order_index : (quarter_base + {2'b00, order_index[6:2]});

  // Step through slots, beats and pairs
  // A burst-indicator beat takes four slots, one per 16-bit word.
  assign last_slot = (kind != KIND_BIS) || (slot == 2'd3);
  assign last_beat = last_slot && (beat == beat_total - 6'd1);
  assign last_pair = (order_index == pair_total - 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      kind <= KIND_BIS;
      scan_buffer <= 1'b0;
      order_index <= '0;
      pair <= '0;
      beat <= '0;
      slot <= '0;
      since_first <= '0;
    end else begin
      if ((state == STATE_RUN) && (beat == 6'd0) && (slot == 2'd0)) begin
        since_first <= 3'd1;
      end else if (since_first != 3'd7) begin
        since_first <= since_first + 3'd1;
      end

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_WAIT;
            scan_buffer <= buffer;
            order_index <= '0;
            if (pass_number == 3'd0) begin
              kind <= KIND_BIS;
            end else if (pass_number[0]) begin
              kind <= KIND_ROW;
            end else begin
              kind <= KIND_COLUMN;
            end
          end
        end

        // Start a pair only on a ready copy and four cycles after the last first beat
        STATE_WAIT: begin
          if (rd_ready && (since_first >= 3'd3)) begin
            state <= STATE_RUN;
            pair <= next_pair;
            beat <= '0;
            slot <= '0;
          end
        end

        default: begin
          slot <= slot + 2'd1;
          if (last_slot) begin
            slot <= '0;
            beat <= beat + 6'd1;
          end
          if (last_beat) begin
            order_index <= order_index + 7'd1;
            state <= last_pair ? STATE_IDLE : STATE_WAIT;
          end
        end
      endcase
    end
  end

  // Register the slot and issue its flag read
  assign flag_row_offset = {1'b0, pair[6:1], 4'b0000} - {5'b00000, pair[6:1]};
  assign flag_row_address = {scan_buffer, flag_row_offset[8:0]} + {5'b00000, beat[5:1]};
  assign flag_column_offset = {1'b0, beat, 4'b0000} - {5'b00000, beat};
  assign flag_column_address = {scan_buffer, flag_column_offset[8:0]} + {5'b00000, pair[6:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_kind <= KIND_BIS;
      stage_pair <= '0;
      stage_beat <= '0;
      stage_slot <= '0;
      flag_read_valid <= 1'b0;
      flag_read_address <= '0;
    end else begin
      stage_valid <= (state == STATE_RUN);
      stage_first <= (beat == 6'd0);
      stage_kind <= kind;
      stage_pair <= pair;
      stage_beat <= beat;
      stage_slot <= slot;
      flag_read_valid <= (state == STATE_RUN) && (kind != KIND_BIS);
      flag_read_address <= (kind == KIND_ROW) ? flag_row_address : flag_column_address;
    end
  end

  // Locate the two tiles of the beat
  always_comb begin
    if (stage_kind == KIND_ROW) begin
      tile_row_a = stage_pair;
      tile_row_b = stage_pair;
      tile_col_a = {stage_beat[4:0], 1'b0};
      tile_col_b = {stage_beat[4:0], 1'b1};
    end else begin
      tile_row_a = {stage_beat, 1'b0};
      tile_row_b = {stage_beat, 1'b1};
      tile_col_a = stage_pair[5:0];
      tile_col_b = stage_pair[5:0];
    end
  end

  assign bank_a = tile_row_a[1:0] + tile_col_a[1:0];
  assign bank_b = tile_row_b[1:0] + tile_col_b[1:0];
  assign row_offset_a = {tile_row_a, 4'b0000} - {4'b0000, tile_row_a};
  assign row_offset_b = {tile_row_b, 4'b0000} - {4'b0000, tile_row_b};
  assign address_a = row_offset_a[9:0] + {6'b000000, tile_col_a[5:2]};
  assign address_b = row_offset_b[9:0] + {6'b000000, tile_col_b[5:2]};

  assign scan_banks = stage_valid && (stage_kind != KIND_BIS);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      scan_bank_used[b] = scan_banks && ((bank_a == 2'(b)) || (bank_b == 2'(b)));
    end
  end

  // Give each bank to the scan first and to a correction otherwise
  assign bank_grant = ~scan_bank_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_command_valid <= '0;
      bank_command_fix <= '0;
      bank_command_address <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (scan_bank_used[b]) begin
          bank_command_valid[b] <= 1'b1;
          bank_command_fix[b] <= 1'b0;
          bank_command_address[b] <= (bank_a == 2'(b)) ? address_a : address_b;
        end else begin
          bank_command_valid[b] <= fix_request_valid && (fix_request_bank == 2'(b));
          bank_command_fix[b] <= 1'b1;
          bank_command_address[b] <= fix_request_address;
        end
      end
    end
  end

  // Read one burst-indicator word per slot
  // Slots 0 and 1 read codeword 2P, slots 2 and 3 codeword 2P+1.
  assign bis_codeword_offset = {stage_pair[1:0], stage_slot[1], 4'b0000} + {2'b00, stage_pair[1:0], stage_slot[1], 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bis_read_valid <= 1'b0;
      bis_read_address <= '0;
    end else begin
      bis_read_valid <= stage_valid && (stage_kind == KIND_BIS);
      bis_read_address <= {scan_buffer, bis_codeword_offset} + {3'b000, stage_beat[3:0], stage_slot[0]};
    end
  end

  // Carry the beat alongside the memory reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAG_STAGES; i++) begin
        tag_valid[i] <= 1'b0;
        tag_beat_end[i] <= 1'b0;
        tag_first[i] <= 1'b0;
        tag_kind[i] <= KIND_BIS;
        tag_pair[i] <= '0;
        tag_beat[i] <= '0;
        tag_bank_a[i] <= '0;
        tag_bank_b[i] <= '0;
        tag_buffer[i] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= stage_valid;
      tag_beat_end[0] <= (stage_kind != KIND_BIS) || (stage_slot == 2'd3);
      tag_first[0] <= stage_first;
      tag_kind[0] <= stage_kind;
      tag_pair[0] <= stage_pair;
      tag_beat[0] <= stage_beat;
      tag_bank_a[0] <= bank_a;
      tag_bank_b[0] <= bank_b;
      tag_buffer[0] <= scan_buffer;
      for (int i = 1; i < TAG_STAGES; i++) begin
        tag_valid[i] <= tag_valid[i-1];
        tag_beat_end[i] <= tag_beat_end[i-1];
        tag_first[i] <= tag_first[i-1];
        tag_kind[i] <= tag_kind[i-1];
        tag_pair[i] <= tag_pair[i-1];
        tag_beat[i] <= tag_beat[i-1];
        tag_bank_a[i] <= tag_bank_a[i-1];
        tag_bank_b[i] <= tag_bank_b[i-1];
        tag_buffer[i] <= tag_buffer[i-1];
      end
    end
  end

  always_comb begin
    tags_busy = 1'b0;
    for (int i = 0; i < TAG_STAGES; i++) begin
      tags_busy = tags_busy | tag_valid[i];
    end
  end

  assign busy = (state != STATE_IDLE) || stage_valid || tags_busy;

  // Select the two banks of the beat
  assign tile_a = tag_buffer[TAG_STAGES-1] ? buffer1_data[tag_bank_a[TAG_STAGES-1]] : buffer0_data[tag_bank_a[TAG_STAGES-1]];
  assign tile_b = tag_buffer[TAG_STAGES-1] ? buffer1_data[tag_bank_b[TAG_STAGES-1]] : buffer0_data[tag_bank_b[TAG_STAGES-1]];

  // Reorder tile lanes into codeword lanes
  assign row_beat = {tile_b[31:16], tile_a[31:16], tile_b[15:0], tile_a[15:0]};
  assign column_beat = {tile_b[31:24], tile_b[15:8], tile_a[31:24], tile_a[15:8], tile_b[23:16], tile_b[7:0], tile_a[23:16], tile_a[7:0]};

  assign out_valid = tag_valid[TAG_STAGES-1];
  assign out_bis = (tag_kind[TAG_STAGES-1] == KIND_BIS);

  // Register the beat at the partition edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_first <= 1'b0;
      rd_pair <= '0;
      rd_beat <= '0;
      rd_data <= '0;
      flag_rd_word <= '0;
    end else begin
      rd_valid <= out_valid && tag_beat_end[TAG_STAGES-1];
      rd_first <= out_valid && tag_beat_end[TAG_STAGES-1] && tag_first[TAG_STAGES-1];
      rd_pair <= tag_pair[TAG_STAGES-1];
      rd_beat <= tag_beat[TAG_STAGES-1];
      if (out_valid) begin
        if (out_bis) begin
          rd_data <= {bis_data, rd_data[63:16]};
          flag_rd_word <= '0;
        end else if (tag_kind[TAG_STAGES-1] == KIND_ROW) begin
          rd_data <= row_beat;
          flag_rd_word <= flag_data;
        end else begin
          rd_data <= column_beat;
          flag_rd_word <= flag_data;
        end
      end
    end
  end

endmodule
