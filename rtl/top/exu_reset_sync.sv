// Reset synchronizer that asserts at once and releases through two flops.
// Both flops take the pin on an asynchronous input, so the output falls as soon as the pin
// does, before any clock edge, and rises at the second clock edge after the pin rises. The
// kit's only flop with asynchronous inputs has QN alone, so the first stage holds "released"
// and the second "in reset", and the second's QN is the active-low output.
module exu_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic stage1_n;

  DFFASRHQNx1_ASAP7_75t_R stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_reset_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (async_reset_n),
    .QN     (reset_n)
  );

endmodule
