// Asynchronous FIFO testbench

`timescale 1ns/1ps

module io_fifo_tb;

  localparam int WIDTH = 16;
  localparam int ADDRESS_WIDTH = 4;
  localparam int RESET_ROUNDS = 400;
  localparam int CORRUPT_READ = 500;

  logic               write_clk;
  logic               read_clk;
  logic               write_reset_request_n;
  logic               read_reset_request_n;
  logic               write_rst_n;
  logic               read_rst_n;
  logic               write_valid;
  logic [WIDTH-1:0]   write_data;
  logic               write_ready;
  logic               write_up;
  logic [ADDRESS_WIDTH:0] write_level;
  logic               read_valid;
  logic [WIDTH-1:0]   read_data;
  logic               read_ready;
  logic               read_up;

  realtime            write_half;
  realtime            read_half;
  int                 write_percent;
  int                 read_percent;

  int unsigned        write_epoch;
  int unsigned        write_sequence;
  logic               write_up_before;
  int unsigned        read_epoch;
  int unsigned        read_sequence;
  int                 reads;
  int                 epochs_seen;
  int                 first_cycle_writes;
  int                 errors;
  bit                 corrupt;

  hawfinch_reset_sync u_write_reset (
    .clk         (write_clk),
    .async_rst_n (write_reset_request_n),
    .test_mode   (1'b0),
    .rst_n       (write_rst_n)
  );

  hawfinch_reset_sync u_read_reset (
    .clk         (read_clk),
    .async_rst_n (read_reset_request_n),
    .test_mode   (1'b0),
    .rst_n       (read_rst_n)
  );

  hawfinch_async_fifo #(
    .WIDTH         (WIDTH),
    .ADDRESS_WIDTH (ADDRESS_WIDTH)
  ) dut (
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_ready (write_ready),
    .write_up    (write_up),
    .write_level (write_level),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_ready  (read_ready),
    .read_up     (read_up)
  );

  // Run both clocks
  initial begin
    write_clk = 1'b0;
    forever #(write_half) write_clk = ~write_clk;
  end

  initial begin
    read_clk = 1'b0;
    #3.1;
    forever #(read_half) read_clk = ~read_clk;
  end

  // Write numbered words
  // Each word carries an epoch, which starts again whenever the port opens.
  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      write_sequence <= write_sequence + 1;
      if (write_up_before === 1'b0) begin
        first_cycle_writes <= first_cycle_writes + 1;
      end
    end
    if (write_up && !write_up_before) begin
      write_epoch <= write_epoch + 1;
      write_sequence <= (write_valid && write_ready) ? 1 : 0;
    end
    write_up_before <= write_up;
  end

  always @(negedge write_clk) begin
    write_valid <= ($urandom_range(99) < write_percent);
  end

  assign write_data = (write_up && !write_up_before) ? {4'(write_epoch + 1), 12'd0} : {4'(write_epoch), 12'(write_sequence)};

  // Check the order of the words read
  always @(negedge read_clk) begin
    read_ready <= ($urandom_range(99) < read_percent);
  end

  always @(posedge read_clk) begin
    logic [WIDTH-1:0] word;
    if (read_valid && read_ready) begin
      word = read_data;
      reads <= reads + 1;
      if (corrupt && reads == CORRUPT_READ) begin
        word[0] = ~word[0];
      end
      if (word[15:12] == 4'(read_epoch) && word[11:0] == 12'(read_sequence)) begin
        read_sequence <= read_sequence + 1;
      end else if (4'(word[15:12] - 4'(read_epoch)) inside {[4'd1:4'd7]} && word[11:0] == 12'd0) begin
        read_epoch <= word[15:12];
        read_sequence <= 1;
        epochs_seen <= epochs_seen + 1;
      end else begin
        errors++;
        $display("ERROR: read epoch %0d word %0d, expected epoch %0d word %0d or a new epoch at word 0",
                 word[15:12], word[11:0], read_epoch[3:0], read_sequence);
      end
    end
  end

  // Keep the write port closed while the read side is in reset
  int read_reset_cycles;
  always @(posedge write_clk) begin
    if (!read_rst_n) begin
      read_reset_cycles <= read_reset_cycles + 1;
      if (read_reset_cycles > 4 && write_ready) begin
        errors++;
        $display("ERROR: write port ready while the read side has been in reset for %0d cycles", read_reset_cycles);
      end
    end else begin
      read_reset_cycles <= 0;
    end
  end

  int write_reset_cycles;
  always @(posedge read_clk) begin
    if (!write_rst_n) begin
      write_reset_cycles <= write_reset_cycles + 1;
      if (write_reset_cycles > 4 && read_valid) begin
        errors++;
        $display("ERROR: read port valid while the write side has been in reset for %0d cycles", write_reset_cycles);
      end
    end else begin
      write_reset_cycles <= 0;
    end
  end

  // Wait for the port to open again
  task automatic wait_port_open();
    int cycles;
    cycles = 0;
    while (!(write_up && read_up)) begin
      @(posedge write_clk);
      cycles++;
      if (cycles > 40) begin
        errors++;
        $display("ERROR: port still closed %0d write cycles after the reset", cycles);
        return;
      end
    end
  endtask

  // Reset one side or both, in mid-traffic
  task automatic reset_round(input int side, input realtime length);
    #($urandom_range(2000, 300) * 1.0ns);
    if (side != 1) begin
      write_reset_request_n = 1'b0;
    end
    if (side != 0) begin
      read_reset_request_n = 1'b0;
    end
    #(length);
    write_reset_request_n = 1'b1;
    read_reset_request_n = 1'b1;
    wait_port_open();
  endtask

  initial begin
    realtime length;
    int side;

    corrupt = $test$plusargs("corrupt");
    errors = 0;
    reads = 0;
    epochs_seen = 0;
    first_cycle_writes = 0;
    write_epoch = 0;
    write_sequence = 0;
    read_epoch = 0;
    read_sequence = 0;
    write_up_before = 1'b0;
    read_reset_cycles = 0;
    write_reset_cycles = 0;
    write_half = 6.25ns;
    read_half = 5.0ns;
    write_percent = 90;
    read_percent = 100;
    write_valid = 1'b0;
    read_ready = 1'b0;

    // Start from a chip reset
    write_reset_request_n = 1'b0;
    read_reset_request_n = 1'b0;
    #200ns;
    write_reset_request_n = 1'b1;
    read_reset_request_n = 1'b1;
    wait_port_open();
    $display("port open after the first reset");

    // Reset in mid-traffic with several clock ratios
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      case (round % 4)
        0: begin
          write_half = 6.25ns;
          read_half = 5.0ns;
          write_percent = 95;
          read_percent = 100;
        end
        1: begin
          write_half = 5.0ns;
          read_half = 6.1ns;
          write_percent = 100;
          read_percent = 60;
        end
        2: begin
          write_half = 5.03ns;
          read_half = 4.98ns;
          write_percent = 70;
          read_percent = 70;
        end
        default: begin
          write_half = 4.9ns;
          read_half = 25.0ns;
          write_percent = 50;
          read_percent = 90;
        end
      endcase
      side = $urandom_range(2);
      length = 150ns + $urandom_range(250) * 1.0ns;
      reset_round(side, length);
      if (round % 50 == 49) begin
        $display("reset round %0d done, %0d words read, %0d epochs, %0d errors", round + 1, reads, epochs_seen, errors);
      end
    end

    // Empty the FIFO and check that nothing is left behind
    #2000ns;
    write_percent = 0;
    read_percent = 100;
    #2000ns;
    if (write_epoch[3:0] != read_epoch[3:0] || write_sequence != read_sequence) begin
      errors++;
      $display("ERROR: written epoch %0d word %0d, read epoch %0d word %0d",
               write_epoch[3:0], write_sequence, read_epoch[3:0], read_sequence);
    end
    if (first_cycle_writes < RESET_ROUNDS / 4) begin
      errors++;
      $display("ERROR: only %0d writes in the first cycle after a reset", first_cycle_writes);
    end

    $display("%0d words read, %0d epochs, %0d writes in the first open cycle", reads, epochs_seen, first_cycle_writes);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
