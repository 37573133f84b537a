// Correction distributor

module hawfinch_correction_distributor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Corrections from the partition boundary
  input  logic        fix_valid,
  input  logic [7:0]  fix_row,
  input  logic [6:0]  fix_col,
  input  logic [7:0]  fix_value,
  input  logic        fix_enable,
  output logic        fix_ready,

  // Port A request to the scan sequencer
  output logic        request_valid,
  output logic [1:0]  request_bank,
  output logic [9:0]  request_address,
  input  logic [3:0]  bank_grant,

  // Error patterns to the bank stations, one per bank
  output logic [31:0] bank_pattern [4],

  output logic        correction_taken,
  output logic        empty
);

  localparam int DEPTH = 16;
  localparam int TRACK = 6;
  localparam int INTERLOCK = 3;

  logic [6:0]  tile_row;
  logic [5:0]  tile_col;
  logic [10:0] row_offset;
  logic [1:0]  in_bank;
  logic [9:0]  in_address;
  logic [1:0]  in_lane;
  logic        push;

  logic [DEPTH-1:0][1:0] queue_bank;
  logic [DEPTH-1:0][9:0] queue_address;
  logic [DEPTH-1:0][1:0] queue_lane;
  logic [DEPTH-1:0][7:0] queue_value;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic        head_valid;
  logic [1:0]  head_bank;
  logic [9:0]  head_address;
  logic [31:0] head_pattern;
  logic        pop;

  logic        command_valid;
  logic [1:0]  command_bank;
  logic [9:0]  command_address;
  logic [31:0] command_pattern;
  logic        head_same_word;
  logic        conflict;
  logic        issue;

  logic        track_valid   [TRACK];
  logic [1:0]  track_bank    [TRACK];
  logic [9:0]  track_address [TRACK];
  logic [31:0] track_pattern [2];
  logic        track_busy;

  // Map row and column to bank, address and lane
  assign tile_row = fix_row[7:1];
  assign tile_col = fix_col[6:1];
  assign in_bank = tile_row[1:0] + tile_col[1:0];
  assign row_offset = {tile_row, 4'b0000} - {4'b0000, tile_row};
  assign in_address = row_offset[9:0] + {6'b000000, tile_col[5:2]};
  assign in_lane = {fix_row[0], fix_col[0]};
  assign push = fix_valid & fix_enable;
  assign correction_taken = push;

  // Read the queue head
  assign head_valid = (count != 5'd0);
  assign head_bank = queue_bank[read_pointer];
  assign head_address = queue_address[read_pointer];
  assign head_pattern = {24'h000000, queue_value[read_pointer]} << {queue_lane[read_pointer], 3'b000};

  // Hold a correction while its word is still in the station loop
  always_comb begin
    conflict = 1'b0;
    for (int i = 0; i < INTERLOCK; i++) begin
      if (track_valid[i] && (track_bank[i] == command_bank) && (track_address[i] == command_address)) begin
        conflict = 1'b1;
      end
    end
  end

  assign request_valid = command_valid & ~conflict;
  assign request_bank = command_bank;
  assign request_address = command_address;
  assign issue = request_valid & bank_grant[command_bank];

  // Merge a waiting command with the next correction to the same word
  assign head_same_word = head_valid & (head_bank == command_bank) & (head_address == command_address);
  assign pop = head_valid & (~command_valid | issue | head_same_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_bank <= '0;
      command_address <= '0;
      command_pattern <= '0;
    end else if (command_valid && !issue) begin
      if (head_same_word) begin
        command_pattern <= command_pattern ^ head_pattern;
      end
    end else begin
      command_valid <= head_valid;
      command_bank <= head_bank;
      command_address <= head_address;
      command_pattern <= head_pattern;
    end
  end

  // Store corrections in arrival order, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    hawfinch_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_bank[i] <= in_bank;
      queue_address[i] <= in_address;
      queue_lane[i] <= in_lane;
      queue_value[i] <= fix_value;
    end
  end

  assign count_next = count + {4'b0000, push} - {4'b0000, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      fix_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count_next;
      fix_ready <= (count_next <= 5'(DEPTH - 8));
    end
  end

  // Track issued commands until their write has reached the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TRACK; i++) begin
        track_valid[i] <= 1'b0;
        track_bank[i] <= '0;
        track_address[i] <= '0;
      end
      track_pattern[0] <= '0;
      track_pattern[1] <= '0;
    end else begin
      track_valid[0] <= issue;
      track_bank[0] <= command_bank;
      track_address[0] <= command_address;
      track_pattern[0] <= command_pattern;
      for (int i = 1; i < TRACK; i++) begin
        track_valid[i] <= track_valid[i-1];
        track_bank[i] <= track_bank[i-1];
        track_address[i] <= track_address[i-1];
      end
      track_pattern[1] <= track_pattern[0];
    end
  end

  // Send each pattern to its bank two cycles after the read command
  for (genvar b = 0; b < 4; b++) begin : g_pattern
    logic pattern_clk;

    hawfinch_clock_gate u_pattern_gate (
      .clk         (clk),
      .enable      (track_valid[1] && (track_bank[1] == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (pattern_clk)
    );

    always_ff @(posedge pattern_clk) begin
      bank_pattern[b] <= track_pattern[1];
    end
  end

  always_comb begin
    track_busy = 1'b0;
    for (int i = 0; i < TRACK; i++) begin
      track_busy = track_busy | track_valid[i];
    end
  end

  assign empty = ~fix_valid & ~head_valid & ~command_valid & ~track_busy;

  // Check that the queue never overflows
  queue_room: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && (count == 5'(DEPTH))))
    else $error("%m: correction queue overflow");

endmodule
