// Source thread of one shuffle destination thread
module exu_shuffle_source_index (
  input  logic [4:0] destination,
  input  logic [1:0] mode,
  input  logic [4:0] width_mask,
  input  logic [4:0] offset,
  input  logic [4:0] lane_index,
  output logic [4:0] source
);

  import exu_pkg::SHFL_IDX;
  import exu_pkg::SHFL_UP;
  import exu_pkg::SHFL_DOWN;
  import exu_pkg::SHFL_BFLY;

  logic [4:0] segment;
  logic [4:0] position;
  logic [5:0] position_down;
  logic       up_in_segment;
  logic       down_in_segment;
  logic       butterfly_in_segment;

  assign segment = destination & ~width_mask;
  assign position = destination & width_mask;

  // Segment bounds
  assign up_in_segment = position >= offset;
  assign position_down = {1'b0, position} + {1'b0, offset};
  assign down_in_segment = position_down <= {1'b0, width_mask};
  assign butterfly_in_segment = (offset & ~width_mask) == 5'd0;

  always_comb begin
    case (mode)
      SHFL_IDX:  source = segment | (lane_index & width_mask);
      SHFL_UP:   source = up_in_segment ? destination - offset : destination;
      SHFL_DOWN: source = down_in_segment ? destination + offset : destination;
      SHFL_BFLY: source = butterfly_in_segment ? destination ^ offset : destination;
    endcase
  end

endmodule
