// Scan simulation cell models

// Clock gate with test enable
// Its Liberty gives a state table, which the models generated from Liberty leave out.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  SCE,
  input  CLK
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// Lockup latch, open while its clock is low
module sg13g2_dllrq_1 (
  output reg Q,
  input      D,
  input      GATE_N,
  input      RESET_B
);

  always @(D or GATE_N or RESET_B)
    if (!RESET_B)
      Q = 1'b0;
    else if (!GATE_N)
      Q = D;

endmodule

// Signal pads
module sg13g2_IOPadIn (
  input  pad,
  output p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut30mA (
  input  c2p,
  output pad
);

  assign pad = c2p;

endmodule

// Supply pads, corners, pad fillers and bond pads
module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule

module bondpad_70x70 (
  input pad
);
endmodule
