// Core reset release: the partitions first, then the top's own logic and ports.
// Each partition gets its own flopped reset so the copies can sit beside it. The top's
// logic, its ports and the core_ready status follow RESET_PORT_DELAY cycles later, which
// is longer than any reset pipeline inside a partition.
module exu_reset_sequencer (
  input  logic       clk,
  input  logic       reset_n,

  output logic [3:0] slice_rst_n,
  output logic       shuffle_rst_n,
  output logic       core_ready
);

  localparam logic [3:0] RESET_PORT_DELAY = 4'd8;

  logic [3:0] release_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_rst_n   <= '0;
      shuffle_rst_n <= 1'b0;
      release_count <= '0;
      core_ready    <= 1'b0;
    end else begin
      slice_rst_n   <= '1;
      shuffle_rst_n <= 1'b1;
      if (release_count != RESET_PORT_DELAY) begin
        release_count <= release_count + 4'd1;
      end
      core_ready    <= release_count == RESET_PORT_DELAY;
    end
  end

endmodule
