// Issue driver: offers the head op of a warp whose issue_ready bit is high, round robin
module exu_tb_issue (
  input  logic        clk,
  input  logic [7:0]  issue_ready,
  output logic        issue_valid,
  output logic [95:0] issue_op
);

  import exu_tb_pkg::*;

  int unsigned next_warp = 0;
  bit [95:0]   accepted_op;
  int          warp;

  initial begin
    issue_valid = 1'b0;
    issue_op = 96'h0;
  end

  // Transfer at the edge
  always @(posedge clk) begin
    if (issue_valid === 1'b1 && issue_ready[issue_op[2:0]] === 1'b1) begin
      warp = issue_op[2:0];
      if (issue_queue[warp].size() == 0) begin
        fail($sformatf("issue driver lost its op for warp %0d", warp));
      end else begin
        accepted_op = issue_queue[warp].pop_front();
        if (accepted_op != issue_op)
          fail($sformatf("issue driver offered an op that is not the head of warp %0d", warp));
        if (ports_closed)
          fail($sformatf("op accepted for warp %0d while the core is in reset", warp));
        if (issue_order.size() != 0 && issue_order[0] == warp)
          void'(issue_order.pop_front());
        model.execute(accepted_op);
        ops_accepted++;
        ops_accepted_warp[warp]++;
        last_accept_cycle[warp] = cycle;
        if (first_accept_cycle == 0)
          first_accept_cycle = cycle;
        last_progress = cycle;
      end
    end
  end

  // Offer between edges. A stray offer names a warp whose buffer is full and must not be taken. Ops
  // pushed in order stay on the port until they transfer, whatever their warp's issue_ready says.
  always @(negedge clk) begin
    bit offered;
    int candidate;
    offered = 1'b0;
    if (!issue_hold && issue_order.size() != 0) begin
      issue_valid = 1'b1;
      issue_op = issue_queue[issue_order[0]][0];
      offered = 1'b1;
    end
    if (!offered && !issue_hold && issue_stray_percent != 0 && chance(issue_stray_percent)) begin
      candidate = random_range(0, 7);
      if (issue_queue[candidate].size() != 0 && issue_ready[candidate] === 1'b0) begin
        issue_valid = 1'b1;
        issue_op = issue_queue[candidate][0];
        offered = 1'b1;
      end
    end
    if (!offered && !issue_hold && (issue_gap_percent == 0 || !chance(issue_gap_percent))) begin
      for (int i = 0; i < 8 && !offered; i++) begin
        candidate = (next_warp + i) % 8;
        if (issue_queue[candidate].size() != 0
            && (issue_ready[candidate] === 1'b1 || issue_offer_any)) begin
          issue_valid = 1'b1;
          issue_op = issue_queue[candidate][0];
          next_warp = (candidate + 1) % 8;
          offered = 1'b1;
        end
      end
    end

    // With no offer the op lines carry noise, which the block must ignore
    if (!offered) begin
      issue_valid = 1'b0;
      issue_op = {random32(), random32(), random32()};
    end
  end

endmodule
