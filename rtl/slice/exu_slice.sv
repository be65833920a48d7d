module exu_slice (
  input  logic         clk,
  input  logic         rst_n,

  // Pass commands from the top spine
  input  logic         op_valid,
  input  logic         op_last,
  input  logic         op_use_imm,
  input  logic [3:0]   op_opcode,
  input  logic [2:0]   op_warp,
  input  logic [1:0]   op_pass,
  input  logic [2:0]   op_read,
  input  logic [4:0]   op_src_a,
  input  logic [4:0]   op_src_b,
  input  logic [4:0]   op_src_c,
  input  logic [4:0]   op_dst,
  input  logic [31:0]  op_imm,
  input  logic [31:0]  op_mask,
  input  logic [1:0]   op_slice,

  // Shuffle exchange
  output logic         shf_src_valid,
  output logic         shf_src_pass,
  output logic [127:0] shf_src_data,
  input  logic         shf_dst_valid,
  input  logic         shf_dst_pass,
  input  logic [127:0] shf_dst_data,

  // Load return share
  input  logic         ld_ret_valid,
  input  logic         ld_ret_pass,
  input  logic [4:0]   ld_ret_reg,
  input  logic [2:0]   ld_ret_warp,
  input  logic [3:0]   ld_ret_mask,
  input  logic [127:0] ld_ret_data,
  output logic         ld_ret_done_valid,
  output logic [1:0]   ld_ret_done_bank,
  output logic [4:0]   ld_ret_done_reg,
  output logic [2:0]   ld_ret_done_warp,
  output logic         ld_ret_done_pass,

  // Operand port share
  output logic         lsu_op_valid,
  output logic         lsu_op_pass,
  output logic [1:0]   lsu_op_kind,
  output logic [4:0]   lsu_op_reg,
  output logic [2:0]   lsu_op_warp,
  output logic [3:0]   lsu_op_mask,
  output logic [127:0] lsu_op_data,

  // Scan
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

endmodule
