// Spine copy of the shuffle commands, with the fields that the shuffle unit uses
module exu_spine_shuffle (
  input  logic        clk,
  input  logic        rst_n,

  // Command issue register
  input  logic        cmd_valid,
  input  logic        cmd_last,
  input  logic        cmd_pass,
  input  logic [3:0]  cmd_opcode,
  input  logic [13:0] cmd_imm,

  // Shuffle op port
  output logic        op_valid,
  output logic        op_last,
  output logic [3:0]  op_opcode,
  output logic [1:0]  op_pass,
  output logic [13:0] op_imm
);

  import exu_pkg::*;

  logic pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= cmd_valid && cmd_opcode == OP_SHFL;
    end
  end

  always_ff @(posedge clk) begin
    op_last   <= cmd_last;
    op_opcode <= cmd_opcode;
    pass      <= cmd_pass;
    op_imm    <= cmd_imm;
  end

  assign op_pass = {1'b0, pass};

endmodule
