// Pass controller and buffer ownership

module hawfinch_pass_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        report_rst_n,

  // Filling
  output logic        fill_ready,
  output logic        fill_buffer,
  input  logic        fill_claim,
  input  logic        fill_done,
  input  logic        fill_abort,
  output logic        filling_buffer,

  // Draining
  output logic        drain_start,
  output logic        drain_buffer,
  input  logic        drain_done,
  input  logic        drain_abort,

  // Decoding
  output logic        decoding_buffer,
  output logic        pass_start,
  output logic [2:0]  pass_number,
  output logic        fix_enable,

  // Codeword results from the partition boundary
  input  logic        cw_valid,
  input  logic [1:0]  cw_result,
  input  logic        cw_pass_done,
  input  logic        cw_pass_clean,
  input  logic        cw_pass_fail,

  // Pass end conditions
  input  logic        correction_taken,
  input  logic        scan_busy,
  input  logic        distributor_empty,
  input  logic        flag_port_busy,

  // Block results; block_drained and the drained_* outputs are cleared by report_rst_n alone, and the drained_*
  // outputs hold the draining block's result from the drain's start
  output logic        block_decoded,
  output logic        block_drained,
  output logic [1:0]  drained_result,
  output logic [2:0]  drained_passes,
  output logic [15:0] drained_corrected,
  output logic [7:0]  drained_failed
);

  localparam logic [2:0] BUFFER_FREE = 3'd0;
  localparam logic [2:0] BUFFER_FILLING = 3'd1;
  localparam logic [2:0] BUFFER_FULL = 3'd2;
  localparam logic [2:0] BUFFER_DECODING = 3'd3;
  localparam logic [2:0] BUFFER_DECODED = 3'd4;
  localparam logic [2:0] BUFFER_DRAINING = 3'd5;

  localparam logic [1:0] RESULT_VERIFIED = 2'd1;
  localparam logic [1:0] RESULT_UNVERIFIED = 2'd2;
  localparam logic [1:0] RESULT_FAILED = 2'd3;

  localparam logic [2:0] PASS_IDLE = 3'd0;
  localparam logic [2:0] PASS_START = 3'd1;
  localparam logic [2:0] PASS_RUN = 3'd2;
  localparam logic [2:0] PASS_SETTLE = 3'd3;
  localparam logic [2:0] PASS_FLUSH = 3'd4;
  localparam logic [2:0] PASS_FINISH = 3'd5;

  // Cycles from cw_pass_done until the registered busy flags of the far units are current
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic [2:0]  buffer_state [2];
  logic [2:0]  state_next [2];
  logic        fill_buffer_next;
  logic        oldest_decoded;

  logic [2:0]  pass_state;
  logic [2:0]  settle_count;
  logic        previous_fail;
  logic        held_clean;
  logic        held_fail;
  logic        verified;
  logic        stop_rule;
  logic        last_pass;
  logic        finish_decoding;
  logic        start_decoding;
  logic        start_drain;
  logic        drain_choice;

  logic [15:0] corrected_count;
  logic [7:0]  failed_count;

  logic [1:0]  stored_result    [2];
  logic [2:0]  stored_passes    [2];
  logic [15:0] stored_corrected [2];
  logic [7:0]  stored_failed    [2];

  // Choose the next decode and drain
  assign start_decoding = (pass_state == PASS_IDLE) && ((buffer_state[0] == BUFFER_FULL) || (buffer_state[1] == BUFFER_FULL));
  assign start_drain = (buffer_state[0] != BUFFER_DRAINING) && (buffer_state[1] != BUFFER_DRAINING)
                       && ((buffer_state[0] == BUFFER_DECODED) || (buffer_state[1] == BUFFER_DECODED));

  always_comb begin
    if ((buffer_state[0] == BUFFER_DECODED) && (buffer_state[1] == BUFFER_DECODED)) begin
      drain_choice = oldest_decoded;
    end else begin
      drain_choice = (buffer_state[1] == BUFFER_DECODED);
    end
  end

  // Step each buffer through its states
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_next[b] = buffer_state[b];
      case (buffer_state[b])
        BUFFER_FREE: begin
          if (fill_claim && (fill_buffer == 1'(b))) begin
            state_next[b] = BUFFER_FILLING;
          end
        end
        BUFFER_FILLING: begin
          if (fill_abort) begin
            state_next[b] = BUFFER_FREE;
          end else if (fill_done) begin
            state_next[b] = BUFFER_FULL;
          end
        end
        BUFFER_FULL: begin
          if (start_decoding && ((buffer_state[1-b] != BUFFER_FULL) || (b == 0))) begin
            state_next[b] = BUFFER_DECODING;
          end
        end
        BUFFER_DECODING: begin
          if (finish_decoding) begin
            state_next[b] = BUFFER_DECODED;
          end
        end
        BUFFER_DECODED: begin
          if (start_drain && (drain_choice == 1'(b))) begin
            state_next[b] = BUFFER_DRAINING;
          end
        end
        default: begin
          if (drain_done || drain_abort) begin
            state_next[b] = BUFFER_FREE;
          end
        end
      endcase
    end
  end

  // Keep the offered buffer until it is claimed
  always_comb begin
    if (state_next[fill_buffer] == BUFFER_FREE) begin
      fill_buffer_next = fill_buffer;
    end else begin
      fill_buffer_next = ~fill_buffer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      fill_buffer <= 1'b0;
      fill_ready <= 1'b0;
      filling_buffer <= 1'b0;
      oldest_decoded <= 1'b0;
      decoding_buffer <= 1'b0;
      drain_start <= 1'b0;
      drain_buffer <= 1'b0;
    end else begin
      buffer_state[0] <= state_next[0];
      buffer_state[1] <= state_next[1];
      fill_buffer <= fill_buffer_next;
      fill_ready <= (state_next[fill_buffer_next] == BUFFER_FREE);
      if (fill_claim) begin
        filling_buffer <= fill_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if ((buffer_state[b] != BUFFER_DECODED) && (state_next[b] == BUFFER_DECODED) && (buffer_state[1-b] != BUFFER_DECODED)) begin
          oldest_decoded <= 1'(b);
        end
        if ((buffer_state[b] != BUFFER_DECODING) && (state_next[b] == BUFFER_DECODING)) begin
          decoding_buffer <= 1'(b);
        end
      end
      drain_start <= start_drain;
      if (start_drain) begin
        drain_buffer <= drain_choice;
      end
    end
  end

  // Run pass 0, then passes 1 to 6 until the stop rule holds. The rule is not applied
  // after pass 1, because a row error that is itself a row codeword leaves that pass
  // clean with no column checked.
  assign stop_rule = (pass_number >= 3'd2) && held_clean && !previous_fail;
  assign last_pass = stop_rule || (pass_number == 3'd6);
  assign finish_decoding = (pass_state == PASS_FINISH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      pass_start <= 1'b0;
      pass_number <= '0;
      fix_enable <= 1'b0;
      settle_count <= '0;
      previous_fail <= 1'b0;
      verified <= 1'b0;
      block_decoded <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      block_decoded <= 1'b0;
      case (pass_state)
        PASS_IDLE: begin
          if (start_decoding) begin
            pass_state <= PASS_START;
            pass_number <= 3'd0;
            previous_fail <= 1'b0;
          end
        end

        PASS_START: begin
          pass_start <= 1'b1;
          fix_enable <= (pass_number != 3'd0);
          pass_state <= PASS_RUN;
        end

        PASS_RUN: begin
          if (cw_pass_done) begin
            pass_state <= PASS_SETTLE;
            settle_count <= SETTLE_CYCLES;
          end
        end

        PASS_SETTLE: begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == 3'd1) begin
            pass_state <= PASS_FLUSH;
          end
        end

        // Wait for every queue and station to empty
        PASS_FLUSH: begin
          if (!scan_busy && distributor_empty && !flag_port_busy) begin
            fix_enable <= 1'b0;
            previous_fail <= held_fail;
            verified <= stop_rule;
            if (last_pass) begin
              pass_state <= PASS_FINISH;
            end else begin
              pass_number <= pass_number + 3'd1;
              pass_state <= PASS_START;
            end
          end
        end

        default: begin
          pass_state <= PASS_IDLE;
          block_decoded <= 1'b1;
        end
      endcase
    end
  end

  // Hold the partition's pass summary until the pass ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_clean <= 1'b0;
      held_fail <= 1'b0;
    end else if (cw_pass_done) begin
      held_clean <= cw_pass_clean;
      held_fail <= cw_pass_fail;
    end
  end

  // Count corrections of passes 1 to 6 and failures of the current pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_count <= '0;
      failed_count <= '0;
    end else begin
      if (start_decoding) begin
        corrected_count <= '0;
      end else if (correction_taken && (corrected_count != 16'hFFFF)) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (pass_start) begin
        failed_count <= '0;
      end else if (cw_valid && (cw_result == 2'd2)) begin
        failed_count <= failed_count + 8'd1;
      end
    end
  end

  // Store the result with the buffer until its drain ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        stored_result[b] <= '0;
        stored_passes[b] <= '0;
        stored_corrected[b] <= '0;
        stored_failed[b] <= '0;
      end
    end else if (finish_decoding) begin
      if (verified) begin
        stored_result[decoding_buffer] <= RESULT_VERIFIED;
      end else if (previous_fail) begin
        stored_result[decoding_buffer] <= RESULT_FAILED;
      end else begin
        stored_result[decoding_buffer] <= RESULT_UNVERIFIED;
      end
      stored_passes[decoding_buffer] <= pass_number;
      stored_corrected[decoding_buffer] <= corrected_count;
      stored_failed[decoding_buffer] <= failed_count;
    end
  end

  // Report the drained block
  // The report sits on report_rst_n, which a decoder reset leaves alone, as the drain's end does. The result is
  // taken when the drain starts, so a decoder reset after the drain's end cannot lose the block's report.
  always_ff @(posedge clk or negedge report_rst_n) begin
    if (!report_rst_n) begin
      block_drained <= 1'b0;
      drained_result <= '0;
      drained_passes <= '0;
      drained_corrected <= '0;
      drained_failed <= '0;
    end else begin
      block_drained <= drain_done;
      if (start_drain) begin
        drained_result <= stored_result[drain_choice];
        drained_passes <= stored_passes[drain_choice];
        drained_corrected <= stored_corrected[drain_choice];
        drained_failed <= stored_failed[drain_choice];
      end
    end
  end

endmodule
