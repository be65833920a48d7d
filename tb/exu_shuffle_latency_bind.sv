// Shuffle latency, watched at every slice's own ports
bind exu_slice exu_shuffle_latency_check u_shuffle_latency_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .op_valid      (op_valid),
  .op_opcode     (op_opcode),
  .op_pass       (op_pass),
  .op_read       (op_read),
  .shf_dst_valid (shf_dst_valid),
  .shf_dst_pass  (shf_dst_pass)
);
