// Simulation models of the kit cells that the RTL instantiates

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_mux2_1 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_tiehi (
  output L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output L_LO
);

  assign L_LO = 1'b0;

endmodule
