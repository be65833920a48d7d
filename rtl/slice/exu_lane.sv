// One execution lane.
// EX1 computes the ALU result or the four byte products of a dot product, EX2 adds the
// products to the addend, and EX3 holds the result so that every write leaves at the
// same stage. An ALU result rides through EX2 as the addend with zero products.
// The lane has its own gated clock, so every stage loads on every lane clock edge.
module exu_lane
  import exu_pkg::*;
(
  input  logic        clk,
  input  logic [3:0]  opcode,
  input  logic        imm_for_a,
  input  logic        imm_for_b,
  input  logic        dot_enable,
  input  logic        dot_signed,
  input  logic [31:0] imm,
  input  logic [31:0] source_a,
  input  logic [31:0] source_b,
  input  logic [31:0] source_c,
  output logic [31:0] result
);

  logic [31:0]      operand_a;
  logic [31:0]      operand_b;
  logic [31:0]      alu_result;
  logic [31:0]      dot_a;
  logic [31:0]      dot_b;
  logic [3:0][16:0] products;

  logic [3:0][16:0] ex1_products;
  logic [31:0]      ex1_addend;
  logic [31:0]      ex2_sum;
  logic [31:0]      ex3_result;

  // Operand select
  assign operand_a = imm_for_a ? imm : source_a;
  assign operand_b = imm_for_b ? imm : source_b;

  exu_alu u_alu (
    .opcode    (opcode),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .result    (alu_result)
  );

  // Multiplier inputs are held at zero outside dot products.
  assign dot_a = dot_enable ? source_a : 32'd0;
  assign dot_b = dot_enable ? source_b : 32'd0;

  exu_dot4 u_dot4 (
    .signed_bytes (dot_signed),
    .operand_a    (dot_a),
    .operand_b    (dot_b),
    .products     (products)
  );

  // EX1
  always_ff @(posedge clk) begin
    ex1_products <= products;
    ex1_addend   <= dot_enable ? source_c : alu_result;
  end

  // EX2
  always_ff @(posedge clk) begin
    ex2_sum <= ex1_addend
             + {{15{ex1_products[0][16]}}, ex1_products[0]}
             + {{15{ex1_products[1][16]}}, ex1_products[1]}
             + {{15{ex1_products[2][16]}}, ex1_products[2]}
             + {{15{ex1_products[3][16]}}, ex1_products[3]};
  end

  // EX3
  always_ff @(posedge clk) begin
    ex3_result <= ex2_sum;
  end

  assign result = ex3_result;

endmodule
