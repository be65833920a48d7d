// Byte products of a four-way int8 dot product, signed or unsigned
module exu_dot4 (
  input  logic             signed_bytes,
  input  logic [31:0]      operand_a,
  input  logic [31:0]      operand_b,
  output logic [3:0][16:0] products
);

  // Each byte is widened to nine bits, so one signed multiplier serves both forms.
  for (genvar index = 0; index < 4; index++) begin : g_byte
    logic signed [8:0]  byte_a;
    logic signed [8:0]  byte_b;

    assign byte_a  = {signed_bytes & operand_a[8*index+7], operand_a[8*index +: 8]};
    assign byte_b  = {signed_bytes & operand_b[8*index+7], operand_b[8*index +: 8]};
    assign products[index] = 17'(byte_a * byte_b);
  end

endmodule
