// GF(2^8) arithmetic

package hawfinch_gf_pkg;

  // Field polynomial x^8+x^4+x^3+x^2+1, alpha = 0x02
  localparam logic [7:0] GF_POLY_LOW = 8'h1D;

  // Multiply by alpha
  function automatic logic [7:0] gf_xtime(input logic [7:0] a);
    gf_xtime = {a[6:0], 1'b0} ^ (a[7] ? GF_POLY_LOW : 8'h00);
  endfunction

  // Multiply two field elements
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int k = 0; k < 8; k++) begin
      if (b[k]) begin
        product = product ^ shifted;
      end
      shifted = gf_xtime(shifted);
    end
    gf_mul = product;
  endfunction

  // Multiply by a constant
  // Same arithmetic as gf_mul. The name marks a constant second operand, which folds to XOR trees.
  function automatic logic [7:0] gf_mul_const(input logic [7:0] a, input logic [7:0] constant);
    gf_mul_const = gf_mul(a, constant);
  endfunction

  // Square, a linear map
  function automatic logic [7:0] gf_square(input logic [7:0] a);
    logic [7:0] result;
    logic [7:0] power;
    result = 8'h00;
    power = 8'h01;
    for (int k = 0; k < 8; k++) begin
      if (a[k]) begin
        result = result ^ power;
      end
      power = gf_xtime(gf_xtime(power));
    end
    gf_square = result;
  endfunction

  // Raise any element to a power
  function automatic logic [7:0] gf_pow(input logic [7:0] base, input int unsigned exponent);
    logic [7:0] result;
    logic [7:0] square;
    int unsigned remaining;
    result = 8'h01;
    square = base;
    remaining = exponent;
    for (int k = 0; k < 32; k++) begin
      if (remaining[0]) begin
        result = gf_mul(result, square);
      end
      square = gf_mul(square, square);
      remaining = remaining >> 1;
    end
    gf_pow = result;
  endfunction

  // Power of alpha, any exponent
  function automatic logic [7:0] gf_alpha_pow(input int unsigned exponent);
    gf_alpha_pow = gf_pow(8'h02, exponent % 255);
  endfunction

  // Inverse by a^254, zero maps to zero
  // This is a serial chain of products. Logic on a clocked path should use hawfinch_gf_inverse.
  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    gf_inv = gf_pow(a, 254);
  endfunction

endpackage
