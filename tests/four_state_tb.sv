// Control outputs known after reset

`timescale 1ns / 1ps

module four_state_tb;

  logic core_clk = 1'b0;
  // Start rst_n high and pull it low at once, so that every asynchronous reset sees its falling edge
  logic rst_n = 1'b1;
  logic rc_clk = 1'b0;
  logic [7:0] rc_data = 8'h00;
  logic rc_erasure = 1'b0;
  logic rc_valid = 1'b0;
  logic rc_block_start = 1'b0;
  logic host_clk = 1'b0;
  logic host_ready = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire host_clk_out;
  wire [15:0] host_data;
  wire host_valid;
  wire host_last;
  wire spi_miso;
  wire irq;

  hawfinch_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .rc_clk(rc_clk),
    .rc_data(rc_data),
    .rc_erasure(rc_erasure),
    .rc_valid(rc_valid),
    .rc_block_start(rc_block_start),
    .host_clk(host_clk),
    .host_clk_out(host_clk_out),
    .host_data(host_data),
    .host_valid(host_valid),
    .host_last(host_last),
    .host_ready(host_ready),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  // Clocks, all running from the start
  always #5.0 core_clk = ~core_clk;
  always #6.25 rc_clk = ~rc_clk;
  initial begin
    #1.3;
    forever #5.007 host_clk = ~host_clk;
  end

  // Check the control outputs on every edge of every clock once reset has been released
  bit checking;
  int checks;
  int unknown;

  task automatic check(input string where);
    if (!checking) return;
    checks++;
    if ($isunknown({host_valid, host_last, host_clk_out, spi_miso, irq})) begin
      unknown++;
      if (unknown <= 10)
        $display("%0.1f ns %s: host_valid %b host_last %b host_clk_out %b spi_miso %b irq %b", $realtime, where,
                 host_valid, host_last, host_clk_out, spi_miso, irq);
    end
  endtask

  always @(posedge core_clk) check("core_clk");
  always @(negedge core_clk) check("core_clk falling");
  always @(posedge rc_clk) check("rc_clk");
  always @(posedge host_clk) check("host_clk");
  always @(negedge host_clk) check("host_clk falling");

  // SPI read frame, mode 0
  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] frame;
    frame = {1'b0, address, 24'h0};
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    #30.0;
    for (int i = 0; i < 32; i++) begin
      data = {data[14:0], spi_miso};
      spi_sclk = 1'b1;
      #25.0;
      spi_sclk = 1'b0;
      if (i < 31) spi_mosi = frame[30 - i];
      #25.0;
    end
    spi_cs_n = 1'b1;
    #50.0;
  endtask

  initial begin
    logic [15:0] id;

    // Hold rst_n for 300 ns with every input driven, then check from its release on
    #1.0;
    rst_n = 1'b0;
    #299.0;
    if ({host_valid, host_last, spi_miso, irq} !== 4'b0000) begin
      $display("%0.1f ns: host_valid %b host_last %b spi_miso %b irq %b while rst_n is low", $realtime, host_valid,
               host_last, spi_miso, irq);
      unknown++;
    end
    rst_n = 1'b1;
    checking = 1'b1;
    $display("four-state: rst_n released at %0.1f ns", $realtime);

    // Some traffic: an SPI read, part of a block and host_ready toggling
    #100.0;
    spi_read(7'h00, id);
    $display("four-state: ID reads %04h", id);
    for (int k = 0; k < 600; k++) begin
      @(posedge rc_clk);
      #2.0;
      rc_valid = 1'b1;
      rc_block_start = (k == 0);
      rc_erasure = (k % 7 == 0);
      rc_data = 8'(k * 37);
      host_ready = (k % 5 != 0);
    end
    @(posedge rc_clk);
    #2.0;
    rc_valid = 1'b0;
    #2000.0;

    if (checks == 0) begin
      $display("FAIL");
      $error("no checks were made");
    end else if (unknown != 0) begin
      $display("FAIL");
      $error("%0d of %0d checks found a control output unknown or not at its reset value", unknown, checks);
    end else if (id !== 16'h4845) begin
      $display("FAIL");
      $error("every control output known, but the first SPI read after rst_n returned %04h", id);
    end else begin
      $display("four-state: %0d checks, every control output known", checks);
      $display("PASS");
    end
    $finish;
  end

endmodule
