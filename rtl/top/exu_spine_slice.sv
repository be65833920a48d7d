// Spine copy of the command bus at the north edge of one slice
module exu_spine_slice (
  input  logic        clk,
  input  logic        rst_n,

  // Command issue register
  input  logic        cmd_valid,
  input  logic        cmd_last,
  input  logic        cmd_pass,
  input  logic [2:0]  cmd_read,
  input  logic [2:0]  cmd_warp,
  input  logic [3:0]  cmd_opcode,
  input  logic [4:0]  cmd_dst,
  input  logic [4:0]  cmd_src_a,
  input  logic [4:0]  cmd_src_b,
  input  logic [4:0]  cmd_src_c,
  input  logic        cmd_use_imm,
  input  logic [31:0] cmd_imm,
  input  logic [31:0] cmd_mask,

  // Slice op port
  output logic        op_valid,
  output logic        op_last,
  output logic        op_use_imm,
  output logic [3:0]  op_opcode,
  output logic [2:0]  op_warp,
  output logic [1:0]  op_pass,
  output logic [2:0]  op_read,
  output logic [4:0]  op_src_a,
  output logic [4:0]  op_src_b,
  output logic [4:0]  op_src_c,
  output logic [4:0]  op_dst,
  output logic [31:0] op_imm,
  output logic [31:0] op_mask
);

  logic pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_last    <= cmd_last;
    op_use_imm <= cmd_use_imm;
    op_opcode  <= cmd_opcode;
    op_warp    <= cmd_warp;
    pass       <= cmd_pass;
    op_read    <= cmd_read;
    op_src_a   <= cmd_src_a;
    op_src_b   <= cmd_src_b;
    op_src_c   <= cmd_src_c;
    op_dst     <= cmd_dst;
    op_imm     <= cmd_imm;
    op_mask    <= cmd_mask;
  end

  // Base revision issues passes 0 and 1 only
  assign op_pass = {1'b0, pass};

endmodule
