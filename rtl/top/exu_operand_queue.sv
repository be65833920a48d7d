// Operand-port output queue in the south strip.
// The four slices send their shares of a beat in the same cycle; we take the control
// fields from slice 0 and the mask and data shares from each. The head entry drives the
// pins and lsu_op_ready pops it directly. The scheduler reserves room before issue, so a
// beat always finds a free entry.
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

  // The head register drives the pins and three storage slots stand behind it. A beat
  // always goes into storage, and only the head's load depends on lsu_op_ready, which keeps
  // that input's fan-out to one entry.
  localparam int SLOTS = 3;

  // Entry layout: {data, mask, kind, pass, warp, reg}
  localparam int ENTRY_BITS = 539;

  logic [ENTRY_BITS-1:0]           incoming;
  logic                            head_valid;
  logic [ENTRY_BITS-1:0]           head;
  logic [SLOTS-1:0][ENTRY_BITS-1:0] slot;
  logic [1:0]                      write_slot;
  logic [1:0]                      read_slot;
  logic [1:0]                      stored;
  logic                            head_free;
  logic                            from_slot;
  logic                            bypass;
  logic                            load_head;

  assign incoming  = {share_data, share_mask, share_kind, share_pass, share_warp, share_reg};
  assign pop       = head_valid && lsu_op_ready;
  assign head_free = !head_valid || lsu_op_ready;
  assign from_slot = stored != 2'd0;
  assign bypass    = !from_slot && share_valid;
  assign load_head = head_free && (from_slot || share_valid);

  function automatic logic [1:0] next_slot(input logic [1:0] index);
    next_slot = (index == 2'(SLOTS - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // Storage
  always_ff @(posedge clk) begin
    if (share_valid) begin
      slot[write_slot] <= incoming;
    end
  end

  // A beat that goes straight to the head still takes its slot, and the read side skips it
  // at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot  <= 2'd0;
      stored     <= 2'd0;
    end else begin
      if (share_valid) begin
        write_slot <= next_slot(write_slot);
      end
      if (load_head) begin
        read_slot <= next_slot(read_slot);
      end
      stored <= stored + 2'(share_valid) - 2'(load_head);
    end
  end

  // Head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= from_slot || share_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head <= bypass ? incoming : slot[read_slot];
    end
  end

  // Head fields
  assign lsu_op_valid = head_valid;
  assign lsu_op_reg   = head[4:0];
  assign lsu_op_warp  = head[7:5];
  assign lsu_op_pass  = head[8];
  assign lsu_op_kind  = head[10:9];
  assign lsu_op_mask  = head[26:11];
  assign lsu_op_data  = head[538:27];

endmodule
