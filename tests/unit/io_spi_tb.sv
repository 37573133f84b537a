// SPI slave and register bridge testbench

`timescale 1ns/1ps

module io_spi_tb;

  logic        core_clk;
  logic        rst_n;
  logic        core_rst_n;
  logic        test_mode;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        reg_req;
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  realtime     sclk_half;
  bit          corrupt;
  int          errors;
  int          frames;
  int          checks;

  hawfinch_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  hawfinch_spi_bridge dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  initial begin
    core_clk = 1'b0;
    #1.7ns;
    forever #5ns core_clk = ~core_clk;
  end

  // Model the register block
  // Read data is driven only in the cycle after reg_req, so a late capture reads garbage.
  logic [15:0] registers [128];
  logic [15:0] read_value;
  logic        read_slot;
  int          accesses;
  int          expected_accesses;
  logic        expected_write [$];
  logic [6:0]  expected_address [$];
  logic [15:0] expected_data [$];

  always @(posedge core_clk) begin
    read_slot <= 1'b0;
    if (reg_req) begin
      accesses++;
      if (expected_write.size() == 0) begin
        errors++;
        $display("ERROR: unexpected access, write %b address %h data %h", reg_write, reg_addr, reg_wdata);
      end else begin
        if (reg_write != expected_write[0] || reg_addr != expected_address[0]
            || (reg_write && reg_wdata != expected_data[0])) begin
          errors++;
          $display("ERROR: access write %b address %h data %h, expected write %b address %h data %h", reg_write,
                   reg_addr, reg_wdata, expected_write[0], expected_address[0], expected_data[0]);
        end
        void'(expected_write.pop_front());
        void'(expected_address.pop_front());
        void'(expected_data.pop_front());
      end
      if (reg_write) begin
        registers[reg_addr] <= reg_wdata;
      end
      read_value <= registers[reg_addr];
      read_slot <= 1'b1;
    end
  end

  assign reg_rdata = read_slot ? read_value : 16'hBAD0;

  // Clock one bit
  // MOSI is set while SCLK is low and MISO is sampled just before the rising edge.
  task automatic clock_bit(input logic mosi, output logic miso);
    spi_mosi = mosi;
    #(sclk_half - 1ns);
    miso = spi_miso;
    #1ns;
    spi_sclk = 1'b1;
    #(sclk_half);
    spi_sclk = 1'b0;
  endtask

  // Send a frame of any length
  task automatic frame(input logic [31:0] bits, input int count, input realtime deselect_after, output logic [31:0] received);
    logic miso;
    spi_cs_n = 1'b0;
    #(sclk_half);
    received = '0;
    for (int i = 0; i < count; i++) begin
      if (i == count - 1) begin
        spi_mosi = bits[31-i];
        #(sclk_half - 1ns);
        miso = spi_miso;
        #1ns;
        spi_sclk = 1'b1;
        #(deselect_after);
        spi_cs_n = 1'b1;
        #(sclk_half);
        spi_sclk = 1'b0;
      end else begin
        clock_bit(bits[31-i], miso);
      end
      received[31-i] = miso;
    end
    spi_cs_n = 1'b1;
    frames++;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data, input realtime deselect_after);
    logic [31:0] received;
    expected_write.push_back(1'b1);
    expected_address.push_back(address);
    expected_data.push_back(data);
    expected_accesses++;
    frame({1'b1, address, data, 8'h00}, 24, deselect_after, received);
  endtask

  task automatic read_register(input logic [6:0] address, input realtime deselect_after, output logic [15:0] data);
    logic [31:0] received;
    expected_write.push_back(1'b0);
    expected_address.push_back(address);
    expected_data.push_back(16'h0000);
    expected_accesses++;
    frame({1'b0, address, 8'hA5, 16'hFFFF}, 32, deselect_after, received);
    data = received[15:0];
    if (received[31:16] != 16'h0000) begin
      errors++;
      $display("ERROR: MISO not zero before the read data (%h)", received[31:16]);
    end
  endtask

  task automatic check_register(input logic [6:0] address, input logic [15:0] expected, input realtime deselect_after);
    logic [15:0] data;
    read_register(address, deselect_after, data);
    checks++;
    if (corrupt && checks == 40) begin
      data[7] = ~data[7];
    end
    if (data !== expected) begin
      errors++;
      $display("ERROR: register %h read %h, expected %h", address, data, expected);
    end
  endtask

  // Pause between frames with spi_cs_n high
  task automatic gap(input realtime length);
    #(length);
  endtask

  logic [15:0] shadow [128];

  initial begin
    logic [31:0] received;
    logic [6:0]  address;
    logic [15:0] data;

    corrupt = $test$plusargs("corrupt");
    errors = 0;
    frames = 0;
    checks = 0;
    accesses = 0;
    expected_accesses = 0;
    test_mode = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    sclk_half = 25ns;
    for (int i = 0; i < 128; i++) begin
      registers[i] = 16'($urandom);
      shadow[i] = registers[i];
    end

    // Send the first frame right after rst_n
    rst_n = 1'b0;
    #150ns;
    rst_n = 1'b1;
    #2ns;
    write_register(7'h11, 16'h1234, 2ns);
    shadow[7'h11] = 16'h1234;
    gap(20ns);
    check_register(7'h11, 16'h1234, 2ns);
    $display("first frames after rst_n done");

    // Raise spi_cs_n right after the last edge, back to back
    for (int i = 0; i < 200; i++) begin
      address = 7'($urandom);
      data = 16'($urandom);
      if ($urandom_range(1)) begin
        write_register(address, data, 1ns + $urandom_range(20) * 1.0ns);
        shadow[address] = data;
      end else begin
        check_register(address, shadow[address], 1ns + $urandom_range(20) * 1.0ns);
      end
      gap($urandom_range(1, 60) * 1.0ns);
      if (i % 50 == 49) begin
        $display("%0d back-to-back frames done, %0d errors", i + 1, errors);
      end
    end

    // Vary the SPI clock
    for (int i = 0; i < 100; i++) begin
      sclk_half = $urandom_range(25, 200) * 1.0ns + $urandom_range(999) * 1.0ps;
      address = 7'($urandom);
      data = 16'($urandom);
      write_register(address, data, 2ns);
      shadow[address] = data;
      gap(10ns);
      check_register(address, data, 2ns);
      gap(10ns);
    end
    sclk_half = 25ns;
    $display("frames at varied SPI clock done");

    // Cut frames short and pad frames with extra bits
    address = 7'h22;
    frame({1'b1, address, 16'hBEEF, 8'h00}, 23, 2ns, received);
    gap(30ns);
    check_register(address, shadow[address], 2ns);
    expected_write.push_back(1'b0);
    expected_address.push_back(address);
    expected_data.push_back(16'h0000);
    expected_accesses++;
    frame({1'b0, address, 24'h000000}, 8, 2ns, received);
    gap(30ns);
    expected_write.push_back(1'b1);
    expected_address.push_back(address);
    expected_data.push_back(16'hCAFE);
    expected_accesses++;
    frame({1'b1, address, 16'hCAFE, 8'hFF}, 31, 2ns, received);
    shadow[address] = 16'hCAFE;
    gap(30ns);
    check_register(address, 16'hCAFE, 2ns);
    $display("cut and padded frames done");

    // Reset in the middle of a frame with SCLK stopped, then frame again at once
    spi_cs_n = 1'b0;
    for (int i = 0; i < 13; i++) begin
      logic miso;
      clock_bit(1'b1, miso);
    end
    rst_n = 1'b0;
    #150ns;
    spi_cs_n = 1'b1;
    #5ns;
    rst_n = 1'b1;
    #1ns;
    write_register(7'h33, 16'h5A5A, 2ns);
    shadow[7'h33] = 16'h5A5A;
    check_register(7'h33, 16'h5A5A, 2ns);
    $display("frames after a reset in mid-frame done");

    #500ns;
    if (accesses != expected_accesses || expected_write.size() != 0) begin
      errors++;
      $display("ERROR: %0d accesses, expected %0d", accesses, expected_accesses);
    end
    $display("%0d frames, %0d accesses, %0d registers read back", frames, accesses, checks);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
