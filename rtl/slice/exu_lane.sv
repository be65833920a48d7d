// One execution lane.
// EX1 computes the ALU result or the four byte products of a dot product, EX2 adds the
// products to the addend, and EX3 holds the result so that every write leaves at the same
// stage. For an ALU operation the multiplier inputs are zero and the result rides through
// EX2 as the addend, and during a dot product no ALU result is selected, so it is zero.
// Every stage loads on every edge of the lane's own gated clock.
module exu_lane (
  input  logic             clk,
  input  logic             subtract,
  input  logic             shift_left,
  input  logic             shift_arithmetic,
  input  logic [7:0]       result_select,
  input  logic [31:0]      imm,
  input  logic [1:0]       select_dot,
  input  logic [2:0]       select_a,
  input  logic [2:0]       select_b,
  input  logic             dot_signed,
  input  logic [1:0][31:0] collected_a,
  input  logic [1:0][31:0] collected_b,
  input  logic [1:0][31:0] collected_c,
  output logic [31:0]      result
);

  logic [31:0]      operand_a;
  logic [31:0]      operand_b;
  logic [31:0]      alu_result;
  logic [31:0]      dot_a;
  logic [31:0]      dot_b;
  logic [31:0]      addend;
  logic [3:0][15:0] product_sum;
  logic [3:0][16:5] product_carry;

  logic [3:0][15:0] ex1_product_sum;
  logic [3:0][16:5] ex1_product_carry;
  logic [31:0]      ex1_addend;
  logic [31:0]      ex2_sum;
  logic [31:0]      ex3_result;

  // Operand select
  // The selects are one-hot per collector (and immediate), and all zero when the lane
  // has no work, so each operand is one AND-OR level from the collector registers.
  assign operand_a = ({32{select_a[0]}} & collected_a[0])
                   | ({32{select_a[1]}} & collected_a[1])
                   | ({32{select_a[2]}} & imm);
  assign operand_b = ({32{select_b[0]}} & collected_b[0])
                   | ({32{select_b[1]}} & collected_b[1])
                   | ({32{select_b[2]}} & imm);
  assign dot_a     = ({32{select_dot[0]}} & collected_a[0])
                   | ({32{select_dot[1]}} & collected_a[1]);
  assign dot_b     = ({32{select_dot[0]}} & collected_b[0])
                   | ({32{select_dot[1]}} & collected_b[1]);

  exu_alu u_alu (
    .subtract         (subtract),
    .shift_left       (shift_left),
    .shift_arithmetic (shift_arithmetic),
    .result_select    (result_select),
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .result           (alu_result)
  );

  exu_dot4 u_dot4 (
    .signed_bytes  (dot_signed),
    .operand_a     (dot_a),
    .operand_b     (dot_b),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  assign addend = ({32{select_dot[0]}} & collected_c[0])
                | ({32{select_dot[1]}} & collected_c[1])
                | alu_result;

  // EX1
  always_ff @(posedge clk) begin
    ex1_product_sum   <= product_sum;
    ex1_product_carry <= product_carry;
    ex1_addend        <= addend;
  end

  // EX2
  // Without the fixed bit 16 of the sum row, each product's two rows exceed it by
  // 2^16 - 2^9, also for zero operands, so the constant row subtracts four times that.
  always_ff @(posedge clk) begin
    ex2_sum <= ex1_addend
             + {16'd0, ex1_product_sum[0]}
             + {15'd0, ex1_product_carry[0], 5'd0}
             + {16'd0, ex1_product_sum[1]}
             + {15'd0, ex1_product_carry[1], 5'd0}
             + {16'd0, ex1_product_sum[2]}
             + {15'd0, ex1_product_carry[2], 5'd0}
             + {16'd0, ex1_product_sum[3]}
             + {15'd0, ex1_product_carry[3], 5'd0}
             + 32'hFFFC_0800;
  end

  // EX3
  always_ff @(posedge clk) begin
    ex3_result <= ex2_sum;
  end

  assign result = ex3_result;

endmodule
