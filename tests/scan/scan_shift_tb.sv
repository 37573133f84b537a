// Scan shift testbench of the chip netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 4;
  localparam real Period = 50.0;
  localparam int Margin = 256;
  localparam int MinimumMatch = 64;

  logic core_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] rc_data = '0;
  wire [15:0] host_data;
  wire host_clk_out, host_last, host_valid, irq, spi_miso;

  hawfinch_chip dut (
    .core_clk      (core_clk),
    .host_clk      (1'b0),
    .host_clk_out  (host_clk_out),
    .host_last     (host_last),
    .host_ready    (1'b0),
    .host_valid    (host_valid),
    .irq           (irq),
    .rc_block_start(1'b0),
    .rc_clk        (1'b0),
    .rc_erasure    (1'b0),
    .rc_valid      (1'b0),
    .rst_n         (1'b1),
    .scan_en       (scan_en),
    .spi_cs_n      (1'b1),
    .spi_miso      (spi_miso),
    .spi_mosi      (1'b0),
    .spi_sclk      (1'b0),
    .test_mode     (1'b1),
    .host_data     (host_data),
    .rc_data       (rc_data)
  );

  always #(Period / 2) core_clk = ~core_clk;

  // Clear the macros' arrays and read registers
  // The shift writes the macros from flip-flops not yet loaded, so a capture would read unknown bits back.
  `define CLEAR_MACRO(path, words) \
    for (int word = 0; word < words; word++) \
      dut.path .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '0; \
    dut.path .i_SRAM_2P_behavioral_bm_bist.dr_a_r = '0; \
    dut.path .i_SRAM_2P_behavioral_bm_bist.dr_b_r = '0;

  task automatic clear_macros;
    `CLEAR_MACRO(\u_core/u_buf0_bank0/u_macro , 1024)
    `CLEAR_MACRO(\u_core/u_buf0_bank1/u_macro , 1024)
    `CLEAR_MACRO(\u_core/u_buf0_bank2/u_macro , 1024)
    `CLEAR_MACRO(\u_core/u_buf0_bank3/u_macro , 1024)
    `CLEAR_MACRO(\u_core/u_buf1_bank0/u_macro , 1024)
    `CLEAR_MACRO(\u_core/u_buf1_bank1/u_macro , 1024)
    `CLEAR_MACRO(\u_core/u_buf1_bank2/u_macro , 1024)
    `CLEAR_MACRO(\u_core/u_buf1_bank3/u_macro , 1024)
    `CLEAR_MACRO(\u_core/u_flags/u_macro , 1024)
    `CLEAR_MACRO(\u_core/u_bis/u_macro , 256)
  endtask

  int length [Chains];
  int longest;
  int failures = 0;
  logic [15:0] lfsr [Chains];
  bit pattern [Chains][$];
  logic sample [Chains][$];

  function automatic bit next_bit(int chain);
    bit feedback = lfsr[chain][15] ^ lfsr[chain][14] ^ lfsr[chain][12] ^ lfsr[chain][3];
    lfsr[chain] = {lfsr[chain][14:0], feedback};
    return feedback;
  endfunction

  // Drive one bit per chain in the low phase, clock once, and sample the chain ends
  task automatic shift_cycle;
    for (int chain = 0; chain < Chains; chain++) begin
      rc_data[chain] = next_bit(chain);
      pattern[chain].push_back(rc_data[chain]);
    end
    @(posedge core_clk);
    @(negedge core_clk);
    for (int chain = 0; chain < Chains; chain++)
      sample[chain].push_back(host_data[chain]);
  endtask

  // Find the delay after which a chain's end repeats its input
  function automatic int measured_delay(int chain);
    int cycles = pattern[chain].size();
    for (int delay = 0; delay <= cycles - MinimumMatch; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++)
        if (sample[chain][cycle] !== pattern[chain][cycle - delay])
          match = 1'b0;
      if (match)
        return delay + 1;
    end
    return -1;
  endfunction

  initial begin
    int shift_cycles;
    int delay;
    int unknown;
    int ones;
    int changed;
    string argument;
    bit loaded [Chains][$];

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      argument = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(argument, length[chain]) || length[chain] < 1) begin
        $display("FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 16'hACE1 + 16'(chain * 4099);
    end
    shift_cycles = longest + Margin;
    $display("scan: test mode, shift at %0.1f ns, chain lengths %0d %0d %0d %0d, %0d shift cycles",
             Period, length[0], length[1], length[2], length[3], shift_cycles);

    // Shift a pseudo-random pattern through every chain
    @(negedge core_clk);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      shift_cycle();
      if ((cycle + 1) % 1000 == 0)
        $display("scan: %0d cycles shifted", cycle + 1);
    end

    // Compare each chain's delay with its length
    for (int chain = 0; chain < Chains; chain++) begin
      delay = measured_delay(chain);
      if (delay == length[chain]) begin
        $display("scan: chain %0d returned the pattern after %0d cycles, as its length", chain, delay);
      end else if (delay < 0) begin
        $display("FAIL: chain %0d never returned the pattern within %0d cycles (length %0d)",
                 chain, shift_cycles - MinimumMatch, length[chain]);
        failures++;
      end else begin
        $display("FAIL: chain %0d returned the pattern after %0d cycles, not its length %0d",
                 chain, delay, length[chain]);
        failures++;
      end
    end

    // Capture once with scan disabled, from loaded flip-flops and cleared macros
    clear_macros();
    scan_en = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    scan_en = 1'b1;
    $display("scan: captured once with scan_en low");

    // Shift the captured state out
    for (int chain = 0; chain < Chains; chain++) begin
      loaded[chain] = pattern[chain];
      pattern[chain].delete();
      sample[chain].delete();
      sample[chain].push_back(host_data[chain]);
    end
    for (int cycle = 1; cycle < longest; cycle++)
      shift_cycle();

    // Count unknown bits, and bits unlike a plain shift
    // Sample n holds flip-flop length-1-n, which a shift in place of the capture would have loaded with
    // pattern bit shift_cycles-length+1+n.
    for (int chain = 0; chain < Chains; chain++) begin
      unknown = 0;
      ones = 0;
      changed = 0;
      for (int cycle = 0; cycle < length[chain]; cycle++) begin
        if ($isunknown(sample[chain][cycle])) begin
          if (unknown < 20)
            $display("scan: chain %0d flop %0d unknown after the capture", chain, length[chain] - 1 - cycle);
          unknown++;
        end else if (sample[chain][cycle]) begin
          ones++;
        end
        if (cycle < length[chain] - 1
            && sample[chain][cycle] !== loaded[chain][shift_cycles - length[chain] + 1 + cycle])
          changed++;
      end
      if (unknown == 0) begin
        $display("scan: chain %0d shifted out %0d captured bits, %0d ones, %0d unlike a shift, none unknown",
                 chain, length[chain], ones, changed);
      end else begin
        $display("FAIL: chain %0d shifted out %0d unknown bits of %0d after the capture",
                 chain, unknown, length[chain]);
        failures++;
      end
      if (changed == 0) begin
        $display("FAIL: chain %0d shifted out what a shift would give, so the capture did not act", chain);
        failures++;
      end
    end

    // Judge the run
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
