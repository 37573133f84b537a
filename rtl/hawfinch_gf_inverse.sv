// GF(2^8) inverse

module hawfinch_gf_inverse
  import hawfinch_gf_pkg::*;
(
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  logic [7:0] power_2;
  logic [7:0] power_4;
  logic [7:0] power_8;
  logic [7:0] power_16;
  logic [7:0] power_32;
  logic [7:0] power_64;
  logic [7:0] power_128;
  logic [7:0] power_6;
  logic [7:0] power_24;
  logic [7:0] power_96;
  logic [7:0] power_30;
  logic [7:0] power_224;

  // Form the squares
  assign power_2 = gf_square(value);
  assign power_4 = gf_square(power_2);
  assign power_8 = gf_square(power_4);
  assign power_16 = gf_square(power_8);
  assign power_32 = gf_square(power_16);
  assign power_64 = gf_square(power_32);
  assign power_128 = gf_square(power_64);

  // Multiply to value^254 in a tree three products deep
  assign power_6 = gf_mul(power_2, power_4);
  assign power_24 = gf_mul(power_8, power_16);
  assign power_96 = gf_mul(power_32, power_64);
  assign power_30 = gf_mul(power_6, power_24);
  assign power_224 = gf_mul(power_96, power_128);
  assign inverse = gf_mul(power_30, power_224);

endmodule
