// Per-warp instruction buffer behind the issue port.
// An op transfers when issue_valid and the ready bit of its warp are high. It lands in
// the input register, then moves into its warp's two-entry queue, whose head is offered
// to the scheduler. The ready bit of a warp counts the op in the input register and the
// transfer of the current cycle, so a queue never takes a third op.
module exu_issue_buffer (
  input  logic             clk,
  input  logic             rst_n,

  // Issue port
  input  logic             issue_valid,
  output logic [7:0]       issue_ready,
  input  logic [95:0]      issue_op,

  // Queue heads
  output logic [7:0]       head_valid,
  output logic [7:0][3:0]  head_opcode,
  output logic [7:0][4:0]  head_dst,
  output logic [7:0][4:0]  head_src_a,
  output logic [7:0][4:0]  head_src_b,
  output logic [7:0][4:0]  head_src_c,
  output logic [7:0]       head_use_imm,
  output logic [7:0][31:0] head_imm,
  output logic [7:0][31:0] head_mask,
  input  logic [7:0]       pop,

  output logic             empty
);

  import exu_pkg::*;

  // Entry layout: {mask, imm, use_imm, src_c, src_b, src_a, dst, opcode}
  localparam int ENTRY_BITS = 89;

  logic [7:0]            accept;
  logic                  input_valid;
  logic [2:0]            input_warp;
  logic [ENTRY_BITS-1:0] input_entry;
  logic [7:0][1:0]       entry_valid;
  logic [7:0][1:0][ENTRY_BITS-1:0] entry;
  logic                  unused_reserved;

  // Transfer at the pins
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      accept[w] = issue_valid && issue_ready[w] && issue_op[OP_WARP_LSB +: 3] == 3'(w);
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= |accept;
    end
  end

  always_ff @(posedge clk) begin
    input_warp  <= issue_op[OP_WARP_LSB +: 3];
    input_entry <= {issue_op[95:OP_IMM_LSB], issue_op[OP_USE_IMM:OP_OPCODE_LSB]};
  end

  assign unused_reserved = ^issue_op[31:28];

  // Two entries per warp, entry 0 is the head
  for (genvar w = 0; w < 8; w++) begin : g_warp
    logic write;
    logic shifted_valid0;
    logic shifted_valid1;
    logic write0;
    logic write1;
    logic next_valid0;
    logic next_valid1;

    assign write          = input_valid && input_warp == 3'(w);
    assign shifted_valid0 = pop[w] ? entry_valid[w][1] : entry_valid[w][0];
    assign shifted_valid1 = !pop[w] && entry_valid[w][1];
    assign write0         = write && !shifted_valid0;
    assign write1         = write && shifted_valid0;
    assign next_valid0    = shifted_valid0 || write0;
    assign next_valid1    = shifted_valid1 || write1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[w] <= 2'b00;
        issue_ready[w] <= 1'b0;
      end else begin
        entry_valid[w] <= {next_valid1, next_valid0};
        issue_ready[w] <= !next_valid1 && !(next_valid0 && accept[w]);
      end
    end

    always_ff @(posedge clk) begin
      if (write0) begin
        entry[w][0] <= input_entry;
      end else if (pop[w]) begin
        entry[w][0] <= entry[w][1];
      end
      if (write1) begin
        entry[w][1] <= input_entry;
      end
    end

    // Head fields
    assign head_valid[w]   = entry_valid[w][0];
    assign head_opcode[w]  = entry[w][0][3:0];
    assign head_dst[w]     = entry[w][0][8:4];
    assign head_src_a[w]   = entry[w][0][13:9];
    assign head_src_b[w]   = entry[w][0][18:14];
    assign head_src_c[w]   = entry[w][0][23:19];
    assign head_use_imm[w] = entry[w][0][24];
    assign head_imm[w]     = entry[w][0][56:25];
    assign head_mask[w]    = entry[w][0][88:57];
  end

  assign empty = !input_valid && entry_valid == '0;

endmodule
