// 32-bit integer ALU of one lane
module exu_alu
  import exu_pkg::*;
(
  input  logic [3:0]  opcode,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  logic        subtract;
  logic [31:0] adder_b;
  logic [31:0] sum;
  logic        less;
  logic        shift_left;
  logic [31:0] shift_input;
  logic        shift_fill;
  logic [31:0] shifted;
  logic [31:0] shift_result;

  // Adder, shared by ADD, SUB, MIN and MAX
  assign subtract = opcode != OP_ADD;
  assign adder_b  = subtract ? ~operand_b : operand_b;
  assign sum      = operand_a + adder_b + {31'd0, subtract};

  // The difference cannot overflow when the signs agree.
  assign less = (operand_a[31] != operand_b[31]) ? operand_a[31] : sum[31];

  // Shifter
  // A left shift is done as a right shift of the bit-reversed operand, so all three
  // shifts share one barrel.
  assign shift_left   = opcode == OP_SHL;
  assign shift_input  = shift_left ? 32'({<<{operand_a}}) : operand_a;
  assign shift_fill   = (opcode == OP_SRA) & operand_a[31];
  assign shifted      = 32'($signed({shift_fill, shift_input}) >>> operand_b[4:0]);
  assign shift_result = shift_left ? 32'({<<{shifted}}) : shifted;

  // Result select
  always_comb begin
    case (opcode)
      OP_ADD:  result = sum;
      OP_SUB:  result = sum;
      OP_AND:  result = operand_a & operand_b;
      OP_OR:   result = operand_a | operand_b;
      OP_XOR:  result = operand_a ^ operand_b;
      OP_SHL:  result = shift_result;
      OP_SHR:  result = shift_result;
      OP_SRA:  result = shift_result;
      OP_MIN:  result = less ? operand_a : operand_b;
      OP_MAX:  result = less ? operand_b : operand_a;
      default: result = operand_a;
    endcase
  end

endmodule
