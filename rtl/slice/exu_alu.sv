// 32-bit integer ALU of one lane, driven by controls decoded a stage earlier
module exu_alu (
  input  logic        subtract,
  input  logic        shift_left,
  input  logic        shift_arithmetic,
  input  logic [7:0]  result_select,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  logic [31:0] adder_b;
  logic [32:0] sum_with_carry;
  logic [31:0] sum;
  logic        less;
  logic [31:0] shift_input;
  logic        shift_fill;
  logic [31:0] shifted;
  logic [31:0] reversed_a;
  logic [31:0] reversed_shifted;
  logic [31:0] shift_result;
  logic [31:0] minimum;
  logic [31:0] maximum;

  // Adder, shared by ADD, SUB, MIN and MAX
  // The carry-in rides in an extra low bit, so the adder stays a two-row sum.
  assign adder_b        = operand_b ^ {32{subtract}};
  assign sum_with_carry = {operand_a, 1'b1} + {adder_b, subtract};
  assign sum            = sum_with_carry[32:1];

  // The difference cannot overflow when the signs agree.
  assign less    = (operand_a[31] != operand_b[31]) ? operand_a[31] : sum[31];
  assign minimum = less ? operand_a : operand_b;
  assign maximum = less ? operand_b : operand_a;

  // Shifter
  // A left shift is done as a right shift of the bit-reversed operand, so all three
  // shifts share one barrel.
  for (genvar position = 0; position < 32; position++) begin : g_reverse
    assign reversed_a[position]       = operand_a[31 - position];
    assign reversed_shifted[position] = shifted[31 - position];
  end

  assign shift_input  = shift_left ? reversed_a : operand_a;
  assign shift_fill   = shift_arithmetic & operand_a[31];
  assign shifted      = 32'($signed({shift_fill, shift_input}) >>> operand_b[4:0]);
  assign shift_result = shift_left ? reversed_shifted : shifted;

  // Result select, one-hot
  assign result = ({32{result_select[0]}} & sum)
                | ({32{result_select[1]}} & (operand_a & operand_b))
                | ({32{result_select[2]}} & (operand_a | operand_b))
                | ({32{result_select[3]}} & (operand_a ^ operand_b))
                | ({32{result_select[4]}} & shift_result)
                | ({32{result_select[5]}} & minimum)
                | ({32{result_select[6]}} & maximum)
                | ({32{result_select[7]}} & operand_a);

endmodule
