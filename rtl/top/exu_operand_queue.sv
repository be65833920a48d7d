// Operand-port output queue in the south strip.
// The four slices send their shares of a beat in the same cycle; we take the control
// fields from slice 0 and the mask and data shares from each. Entry 0 drives the pins,
// lsu_op_ready pops it directly and the other entries move down. The scheduler reserves
// room before issue, so a beat always finds a free entry.
module exu_operand_queue (
  input  logic               clk,
  input  logic               rst_n,

  // Slice shares
  input  logic               share_valid,
  input  logic               share_pass,
  input  logic [1:0]         share_kind,
  input  logic [4:0]         share_reg,
  input  logic [2:0]         share_warp,
  input  logic [3:0][3:0]    share_mask,
  input  logic [3:0][127:0]  share_data,

  // Operand port
  output logic               lsu_op_valid,
  input  logic               lsu_op_ready,
  output logic [511:0]       lsu_op_data,
  output logic [4:0]         lsu_op_reg,
  output logic [2:0]         lsu_op_warp,
  output logic               lsu_op_pass,
  output logic [15:0]        lsu_op_mask,
  output logic [1:0]         lsu_op_kind,

  output logic               pop
);

  localparam int DEPTH = 4;

  // Entry layout: {data, mask, kind, pass, warp, reg}
  localparam int ENTRY_BITS = 539;

  logic [ENTRY_BITS-1:0]            incoming;
  logic [DEPTH-1:0]                 entry_valid;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [DEPTH-1:0]                 shifted_valid;
  logic [DEPTH-1:0]                 write;

  assign incoming = {share_data, share_mask, share_kind, share_pass, share_warp, share_reg};
  assign pop      = entry_valid[0] && lsu_op_ready;

  // A beat goes into the first entry that is free after the pop
  always_comb begin
    shifted_valid = pop ? entry_valid >> 1 : entry_valid;
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write[i] = share_valid && !shifted_valid[i];
      end else begin
        write[i] = share_valid && !shifted_valid[i] && shifted_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | write;
    end
  end

  for (genvar i = 0; i < DEPTH - 1; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write[i]) begin
        entry[i] <= incoming;
      end else if (pop) begin
        entry[i] <= entry[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write[DEPTH-1]) begin
      entry[DEPTH-1] <= incoming;
    end
  end

  // Head fields
  assign lsu_op_valid = entry_valid[0];
  assign lsu_op_reg   = entry[0][4:0];
  assign lsu_op_warp  = entry[0][7:5];
  assign lsu_op_pass  = entry[0][8];
  assign lsu_op_kind  = entry[0][10:9];
  assign lsu_op_mask  = entry[0][26:11];
  assign lsu_op_data  = entry[0][538:27];

endmodule
