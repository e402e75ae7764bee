// Exact product of two FP8 E4M3 values in units of 2^-18.
module vsa_fp8_product (
  input  logic [7:0]  a,
  input  logic [7:0]  b,
  output logic [36:0] product  // ones' complement, product + product[36] is exact
);

  logic       a_normal;
  logic       b_normal;
  logic [3:0] a_mantissa;
  logic [3:0] b_mantissa;
  logic [3:0] a_scale;
  logic [3:0] b_scale;
  logic [7:0] mantissa_product;
  logic [4:0] scale;
  logic [35:0] magnitude;
  logic       negative;

  // DECODE
  assign a_normal = a[6:3] != 4'd0;
  assign b_normal = b[6:3] != 4'd0;
  assign a_mantissa = {a_normal, a[2:0]};
  assign b_mantissa = {b_normal, b[2:0]};
  assign a_scale = a[6:3] - {3'd0, a_normal};
  assign b_scale = b[6:3] - {3'd0, b_normal};

  // MULTIPLY AND ALIGN
  assign mantissa_product = a_mantissa * b_mantissa;
  assign scale = {1'b0, a_scale} + {1'b0, b_scale};
  assign magnitude = {28'd0, mantissa_product} << scale;

  // SIGN
  // Negative products are inverted without the +1, which the adder that takes them adds as a
  // carry or a count. This keeps a 37-bit increment out of the product stage.
  assign negative = a[7] ^ b[7];
  assign product = {1'b0, magnitude} ^ {37{negative}};

endmodule
