// Byte products of a four-way int8 dot product, signed or unsigned, in carry-save form.
// Each byte is widened to nine bits (sign or zero) and multiplied as a signed 9 x 9
// product. The partial-product rows are reduced to a sum row and a carry row, and the
// carry-propagate addition is left to the dot-product sum, one stage later.
module exu_dot4 (
  input  logic             signed_bytes,
  input  logic [31:0]      operand_a,
  input  logic [31:0]      operand_b,
  output logic [3:0][15:0] product_sum,
  output logic [3:0][16:5] product_carry
);

  // 3:2 compressor on whole rows
  function automatic logic [35:0] compress(input logic [17:0] x, input logic [17:0] y,
                                           input logic [17:0] z);
    logic [17:0] sum;
    logic [16:0] majority;
    sum      = x ^ y ^ z;
    majority = (x[16:0] & y[16:0]) | (x[16:0] & z[16:0]) | (y[16:0] & z[16:0]);
    compress = {majority, 1'b0, sum};
  endfunction

  for (genvar index = 0; index < 4; index++) begin : g_byte
    logic [8:0]       byte_a;
    logic [8:0]       byte_b;
    logic [8:0][17:0] rows;
    logic [35:0]      level1_0;
    logic [35:0]      level1_1;
    logic [35:0]      level1_2;
    logic [35:0]      level2_0;
    logic [35:0]      level2_1;
    logic [35:0]      level3;
    logic [35:0]      level4;

    assign byte_a = {signed_bytes & operand_a[8*index+7], operand_a[8*index +: 8]};
    assign byte_b = {signed_bytes & operand_b[8*index+7], operand_b[8*index +: 8]};

    // Baugh-Wooley rows
    // The sign-weighted terms enter inverted. The rows then sum to the product plus
    // 2^17 - 2^9, which the dot-product sum takes back out with its constant row.
    for (genvar row = 0; row < 8; row++) begin : g_row
      assign rows[row] = 18'({~(byte_a[8] & byte_b[row]), byte_a[7:0] & {8{byte_b[row]}}}) << row;
    end

    assign rows[8] = {1'b0, byte_a[8] & byte_b[8], ~(byte_a[7:0] & {8{byte_b[8]}}), 8'd0};

    // Reduction to two rows
    // The rows sum to less than 2^18, so no carry leaves the 18-bit rows.
    assign level1_0 = compress(rows[0], rows[1], rows[2]);
    assign level1_1 = compress(rows[3], rows[4], rows[5]);
    assign level1_2 = compress(rows[6], rows[7], rows[8]);
    assign level2_0 = compress(level1_0[17:0], level1_0[35:18], level1_1[17:0]);
    assign level2_1 = compress(level1_1[35:18], level1_2[17:0], level1_2[35:18]);
    assign level3   = compress(level2_0[17:0], level2_0[35:18], level2_1[17:0]);
    assign level4   = compress(level3[17:0], level3[35:18], level2_1[35:18]);

    // Only the bits that vary are passed on. The sum row always has bit 16 set, the carry
    // row is zero below bit 5, and both rows are zero at bit 17.
    assign product_sum[index]   = level4[15:0];
    assign product_carry[index] = level4[34:23];
  end

endmodule
