// Port and clock-gate checkers bound into every partition. The gate checkers tap the gated clocks
// by their RTL names, so this file is for RTL runs only.
bind exu_slice exu_slice_port_check u_port_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .op_valid          (op_valid),
  .op_last           (op_last),
  .op_opcode         (op_opcode),
  .op_warp           (op_warp),
  .op_pass           (op_pass),
  .op_slice          (op_slice),
  .shf_dst_valid     (shf_dst_valid),
  .shf_dst_pass      (shf_dst_pass),
  .shf_dst_data      (shf_dst_data),
  .ld_ret_valid      (ld_ret_valid),
  .ld_ret_pass       (ld_ret_pass),
  .ld_ret_reg        (ld_ret_reg),
  .ld_ret_warp       (ld_ret_warp),
  .ld_ret_done_valid (ld_ret_done_valid),
  .ld_ret_done_bank  (ld_ret_done_bank),
  .ld_ret_done_reg   (ld_ret_done_reg),
  .ld_ret_done_warp  (ld_ret_done_warp),
  .ld_ret_done_pass  (ld_ret_done_pass)
);

bind exu_slice exu_slice_gate_check u_gate_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .op_valid          (op_valid),
  .op_last           (op_last),
  .op_opcode         (op_opcode),
  .op_pass           (op_pass),
  .op_mask           (op_mask),
  .op_slice          (op_slice),
  .ld_ret_valid      (ld_ret_valid),
  .ld_ret_done_valid (ld_ret_done_valid),
  .core_clk          (core_clk),
  .lane_clk          (lane_clk)
);

bind exu_shuffle exu_shuffle_port_check u_port_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .op_valid  (op_valid),
  .op_last   (op_last),
  .op_opcode (op_opcode),
  .op_pass   (op_pass),
  .dst_valid ({shf_dst3_valid, shf_dst2_valid, shf_dst1_valid, shf_dst0_valid}),
  .dst_pass  ({shf_dst3_pass, shf_dst2_pass, shf_dst1_pass, shf_dst0_pass})
);

bind exu_shuffle exu_shuffle_gate_check u_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .op_valid  (op_valid),
  .op_last   (op_last),
  .op_opcode (op_opcode),
  .op_pass   (op_pass),
  .dst_valid ({shf_dst3_valid, shf_dst2_valid, shf_dst1_valid, shf_dst0_valid}),
  .gated_clk (gated_clk)
);
