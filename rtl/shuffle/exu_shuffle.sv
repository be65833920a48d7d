module exu_shuffle (
  input  logic         clk,
  input  logic         rst_n,

  // Pass commands from the top spine
  input  logic         op_valid,
  input  logic         op_last,
  input  logic [3:0]   op_opcode,
  input  logic [1:0]   op_pass,
  input  logic [13:0]  op_imm,

  // Source rows from the slices
  input  logic         shf_src0_valid,
  input  logic         shf_src0_pass,
  input  logic [127:0] shf_src0_data,
  input  logic         shf_src1_valid,
  input  logic         shf_src1_pass,
  input  logic [127:0] shf_src1_data,
  input  logic         shf_src2_valid,
  input  logic         shf_src2_pass,
  input  logic [127:0] shf_src2_data,
  input  logic         shf_src3_valid,
  input  logic         shf_src3_pass,
  input  logic [127:0] shf_src3_data,

  // Destination rows to the slices
  output logic         shf_dst0_valid,
  output logic         shf_dst0_pass,
  output logic [127:0] shf_dst0_data,
  output logic         shf_dst1_valid,
  output logic         shf_dst1_pass,
  output logic [127:0] shf_dst1_data,
  output logic         shf_dst2_valid,
  output logic         shf_dst2_pass,
  output logic [127:0] shf_dst2_data,
  output logic         shf_dst3_valid,
  output logic         shf_dst3_pass,
  output logic [127:0] shf_dst3_data,

  // Scan
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

endmodule
