// Operand-port output queue in the south strip.
// The four slices send their shares of a beat in the same cycle. Each share's entries sit
// below its slice and load on that slice's own valid, and the control fields come with
// slice 0's share. The head entry drives the pins and lsu_op_ready pops it directly. The
// scheduler reserves room before issue, so a beat always finds a free entry.
module exu_operand_queue (
  input  logic               clk,
  input  logic               rst_n,

  // Slice shares
  input  logic [3:0]         share_valid,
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

  // The head register drives the pins and seven storage slots stand behind it, which covers
  // the beats in flight between a memory op's pick and its pop at one beat a cycle. A beat
  // always goes into storage, and only the head's load depends on lsu_op_ready, which keeps
  // that input's fan-out to one entry.
  localparam int SLOTS = 7;

  // Share layout: {data, mask}; control layout: {kind, pass, warp, reg}
  localparam int SHARE_BITS   = 132;
  localparam int CONTROL_BITS = 11;

  logic [3:0][SHARE_BITS-1:0]              incoming_share;
  logic [CONTROL_BITS-1:0]                 incoming_control;
  logic                                    head_valid;
  logic [3:0][SHARE_BITS-1:0]              head_share;
  logic [CONTROL_BITS-1:0]                 head_control;
  logic [3:0][SLOTS-1:0][SHARE_BITS-1:0]   slot_share;
  logic [SLOTS-1:0][CONTROL_BITS-1:0]      slot_control;
  logic [2:0]                              write_slot;
  logic [2:0]                              read_slot;
  logic [2:0]                              stored;
  logic                                    head_free;
  logic                                    from_slot;
  logic                                    load_head;

  for (genvar share = 0; share < 4; share++) begin : g_incoming
    assign incoming_share[share] = {share_data[share], share_mask[share]};
  end

  assign incoming_control = {share_kind, share_pass, share_warp, share_reg};
  assign pop              = head_valid && lsu_op_ready;
  assign head_free        = !head_valid || lsu_op_ready;
  assign from_slot        = stored != 3'd0;
  assign load_head        = head_free && (from_slot || share_valid[0]);

  function automatic logic [2:0] next_slot(input logic [2:0] index);
    next_slot = (index == 3'(SLOTS - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // Storage
  for (genvar share = 0; share < 4; share++) begin : g_slot
    always_ff @(posedge clk) begin
      if (share_valid[share]) begin
        slot_share[share][write_slot] <= incoming_share[share];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (share_valid[0]) begin
      slot_control[write_slot] <= incoming_control;
    end
  end

  // A beat that goes straight to the head still takes its slot, and the read side skips it
  // at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
      read_slot  <= 3'd0;
      stored     <= 3'd0;
    end else begin
      if (share_valid[0]) begin
        write_slot <= next_slot(write_slot);
      end
      if (load_head) begin
        read_slot <= next_slot(read_slot);
      end
      stored <= stored + 3'(share_valid[0]) - 3'(load_head);
    end
  end

  // Head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= from_slot || share_valid[0];
    end
  end

  for (genvar share = 0; share < 4; share++) begin : g_head
    always_ff @(posedge clk) begin
      if (head_free && (from_slot || share_valid[share])) begin
        head_share[share] <= from_slot ? slot_share[share][read_slot] : incoming_share[share];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_control <= from_slot ? slot_control[read_slot] : incoming_control;
    end
  end

  // Head fields
  assign lsu_op_valid = head_valid;
  assign lsu_op_reg   = head_control[4:0];
  assign lsu_op_warp  = head_control[7:5];
  assign lsu_op_pass  = head_control[8];
  assign lsu_op_kind  = head_control[10:9];

  for (genvar share = 0; share < 4; share++) begin : g_fields
    assign lsu_op_mask[4*share +: 4]   = head_share[share][3:0];
    assign lsu_op_data[128*share +: 128] = head_share[share][131:4];
  end

endmodule
