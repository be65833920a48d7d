// Clock gates of the partitions, edge by edge against the edges at which their flops must load
// Root and lane gates of one slice
module exu_slice_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        op_valid,
  input logic        op_last,
  input logic [3:0]  op_opcode,
  input logic [1:0]  op_pass,
  input logic [31:0] op_mask,
  input logic [1:0]  op_slice,
  input logic        ld_ret_valid,
  input logic        ld_ret_done_valid,
  input logic        core_clk,
  input logic [3:0]  lane_clk
);

  import exu_pkg::*;
  import exu_tb_pkg::*;

  // Edges passed after each command, counted from the op_ register load
  localparam int LANE_OP_EDGES = 7;
  localparam int MEMORY_EDGES = 3;
  localparam int OTHER_EDGES = 2;

  // Bit k stands for the k-th edge from now
  bit [7:0]    root_due = '0;
  bit [7:0]    lane_due [4] = '{default: '0};
  int unsigned beats_open = 0;
  bit          reset_before = 1'b0;
  bit          reset_seen = 1'b0;
  bit          judged = 1'b0;
  bit          root_expected;
  bit [3:0]    lane_expected;
  bit          root_passed = 1'b0;
  bit [3:0]    lane_passed = '0;
  int          slice;
  bit [3:0]    threads;

  function automatic string state(bit open);
    return open ? "open" : "closed";
  endfunction

  always @(posedge core_clk)
    root_passed = 1'b1;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(posedge lane_clk[lane])
      lane_passed[lane] = 1'b1;
  end

  always @(posedge clk) begin

    // What this edge must pass
    judged = reset_seen;
    root_expected = reset_before || root_due[0] || beats_open != 0;
    for (int lane = 0; lane < 4; lane++)
      lane_expected[lane] = reset_before || lane_due[lane][0];

    // Port samples for the edges to come
    slice = op_slice;
    root_due = root_due >> 1;
    for (int lane = 0; lane < 4; lane++)
      lane_due[lane] = lane_due[lane] >> 1;
    if (rst_n !== 1'b1) begin
      root_due = '0;
      lane_due = '{default: '0};
      beats_open = 0;
      reset_seen |= rst_n === 1'b0;
    end else begin
      if (op_valid === 1'b1) begin
        if (op_last === 1'b1 && (op_opcode <= OP_DOT4U || op_opcode == OP_SHFL))
          root_due |= 8'((1 << LANE_OP_EDGES) - 1);
        else if (op_opcode == OP_LD || op_opcode == OP_ST)
          root_due |= 8'((1 << MEMORY_EDGES) - 1);
        else
          root_due |= 8'((1 << OTHER_EDGES) - 1);
        threads = op_mask[8 * slice + 4 * op_pass[0] +: 4];
        if (op_last === 1'b1 && op_opcode <= OP_DOT4U)
          for (int lane = 0; lane < 4; lane++)
            if (threads[lane])
              lane_due[lane] |= 8'b0001_1100;
      end
      if (ld_ret_valid === 1'b1)
        beats_open++;
      if (ld_ret_done_valid === 1'b1 && beats_open != 0)
        beats_open--;
    end
    reset_before = rst_n !== 1'b1;
  end

  // The gated edges have come by the falling edge
  always @(negedge clk) begin
    if (judged) begin
      gate_edges_checked++;
      if (!root_passed)
        gate_edges_closed++;
      if (root_passed != root_expected) begin
        fail($sformatf("slice %0d root clock gate %s at an edge where it must be %s", slice,
                       state(root_passed), state(root_expected)));
        $error("slice root clock gate");
      end
      for (int lane = 0; lane < 4; lane++)
        if (lane_passed[lane] != lane_expected[lane]) begin
          fail($sformatf("slice %0d lane %0d clock gate %s at an edge where it must be %s", slice, lane,
                         state(lane_passed[lane]), state(lane_expected[lane])));
          $error("lane clock gate");
        end
    end
    root_passed = 1'b0;
    lane_passed = '0;
  end

endmodule

// Root gate of the shuffle unit
module exu_shuffle_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       op_valid,
  input logic       op_last,
  input logic [3:0] op_opcode,
  input logic [1:0] op_pass,
  input logic [3:0] dst_valid,
  input logic       gated_clk
);

  import exu_pkg::*;
  import exu_tb_pkg::*;

  // Edges passed after a last SHFL command, counted from the op_ register load
  localparam int SHUFFLE_EDGES = 5;

  bit [7:0] due = '0;
  bit       reset_before = 1'b0;
  bit       reset_seen = 1'b0;
  bit       judged = 1'b0;
  bit       expected;
  bit       passed = 1'b0;

  function automatic string state(bit open);
    return open ? "open" : "closed";
  endfunction

  always @(posedge gated_clk)
    passed = 1'b1;

  always @(posedge clk) begin

    // A valid result row clears at the edge that ends it
    judged = reset_seen;
    expected = reset_before || due[0] || (|dst_valid);

    due = due >> 1;
    if (rst_n !== 1'b1) begin
      due = '0;
      reset_seen |= rst_n === 1'b0;
    end else if (op_valid === 1'b1 && op_last === 1'b1 && op_opcode == OP_SHFL && op_pass[1] === 1'b0) begin
      due |= 8'((1 << SHUFFLE_EDGES) - 1);
    end
    reset_before = rst_n !== 1'b1;
  end

  always @(negedge clk) begin
    if (judged) begin
      gate_edges_checked++;
      if (!passed)
        gate_edges_closed++;
      if (passed != expected) begin
        fail($sformatf("shuffle unit clock gate %s at an edge where it must be %s", state(passed), state(expected)));
        $error("shuffle unit clock gate");
      end
    end
    passed = 1'b0;
  end

endmodule
