// Reset control testbench

`timescale 1ns/1ps

module io_reset_tb;

  logic core_clk;
  logic rc_clk;
  logic host_clk;
  logic rst_n;
  logic test_mode;
  logic ctrl_rc_reset;
  logic ctrl_host_reset;
  logic ctrl_decoder_reset;
  logic core_rst_n;
  logic decoder_rst_n;
  logic rc_rst_n;
  logic host_rst_n;

  bit   corrupt;
  int   errors;

  hawfinch_reset_control dut (
    .core_clk           (core_clk),
    .rc_clk             (rc_clk),
    .host_clk           (host_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .ctrl_rc_reset      (ctrl_rc_reset),
    .ctrl_host_reset    (ctrl_host_reset),
    .ctrl_decoder_reset (ctrl_decoder_reset),
    .core_rst_n         (core_rst_n),
    .decoder_rst_n      (decoder_rst_n),
    .rc_rst_n           (rc_rst_n),
    .host_rst_n         (host_rst_n)
  );

  initial begin
    core_clk = 1'b0;
    forever #5ns core_clk = ~core_clk;
  end

  initial begin
    rc_clk = 1'b0;
    #1.3ns;
    forever #6.25ns rc_clk = ~rc_clk;
  end

  initial begin
    host_clk = 1'b0;
    #3.7ns;
    forever #4.96ns host_clk = ~host_clk;
  end

  // Compare the four resets with the levels expected
  task automatic expect_resets(input string step, input logic [3:0] expected);
    logic [3:0] seen;
    seen = {core_rst_n, decoder_rst_n, rc_rst_n, host_rst_n};
    if (corrupt && step == "decoder reset held") begin
      seen[2] = ~seen[2];
    end
    if (seen !== expected) begin
      errors++;
      $display("ERROR: %s: core, decoder, rc, host resets %b, expected %b", step, seen, expected);
    end else begin
      $display("%s: resets %b", step, seen);
    end
  endtask

  // Count the edges of a clock until a reset is released
  task automatic expect_release(input string name, input int which, input int most_edges);
    int edges;
    edges = 0;
    fork
      begin
        case (which)
          0: @(posedge core_rst_n);
          1: @(posedge decoder_rst_n);
          2: @(posedge rc_rst_n);
          default: @(posedge host_rst_n);
        endcase
      end
      begin
        forever begin
          case (which)
            0, 1: @(posedge core_clk);
            2: @(posedge rc_clk);
            default: @(posedge host_clk);
          endcase
          edges++;
        end
      end
    join_any
    disable fork;
    if (edges < 2 || edges > most_edges) begin
      errors++;
      $display("ERROR: %s released after %0d edges of its clock", name, edges);
    end
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    errors = 0;
    test_mode = 1'b0;
    ctrl_rc_reset = 1'b0;
    ctrl_host_reset = 1'b0;
    ctrl_decoder_reset = 1'b0;

    // Assert asynchronously, release on each clock
    rst_n = 1'b0;
    #1ns;
    expect_resets("rst_n low", 4'b0000);
    #150ns;
    rst_n = 1'b1;
    fork
      expect_release("core reset", 0, 3);
      expect_release("decoder reset", 1, 3);
      expect_release("rc reset", 2, 3);
      expect_release("host reset", 3, 3);
    join
    expect_resets("rst_n released", 4'b1111);

    // Reset one domain at a time from CONTROL
    // The CONTROL bits change 1 ns after the clock edge, as a flop output would.
    @(posedge core_clk);
    ctrl_decoder_reset <= #1ns 1'b1;
    #2ns;
    expect_resets("decoder reset held", 4'b1011);
    #300ns;
    @(posedge core_clk);
    ctrl_decoder_reset <= #1ns 1'b0;
    expect_release("decoder reset", 1, 3);

    @(posedge core_clk);
    ctrl_rc_reset <= #1ns 1'b1;
    #2ns;
    expect_resets("rc reset held", 4'b1101);
    #300ns;
    @(posedge core_clk);
    ctrl_rc_reset <= #1ns 1'b0;
    expect_release("rc reset", 2, 4);

    @(posedge core_clk);
    ctrl_host_reset <= #1ns 1'b1;
    #2ns;
    expect_resets("host reset held", 4'b1110);
    #300ns;
    @(posedge core_clk);
    ctrl_host_reset <= #1ns 1'b0;
    expect_release("host reset", 3, 4);
    #50ns;
    expect_resets("all released", 4'b1111);

    // Bypass the synchronizers and mask CONTROL in test mode
    test_mode = 1'b1;
    ctrl_rc_reset = 1'b1;
    ctrl_host_reset = 1'b1;
    ctrl_decoder_reset = 1'b1;
    #1ns;
    expect_resets("test mode, CONTROL set", 4'b1111);
    rst_n = 1'b0;
    #1ns;
    expect_resets("test mode, rst_n low", 4'b0000);
    rst_n = 1'b1;
    #1ns;
    expect_resets("test mode, rst_n high", 4'b1111);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
