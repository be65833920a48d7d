// Core-domain registers behind the AXI4-Lite port, and the idle status flop.
// Register writes arrive from axi_clk held for two clk cycles and are applied at both
// edges, which gives the same result because each write sets a value or clears.
module exu_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Write requests from axi_clk
  input  logic        write_valid,
  input  logic [2:0]  write_select,
  input  logic [7:0]  write_data,

  input  logic        op_issued,
  input  logic        idle_now,

  output logic [7:0]  warp_enable,
  output logic [31:0] issue_count,
  output logic [31:0] cycle_count,
  output logic        idle
);

  localparam int SELECT_WARP_ENABLE = 0;
  localparam int SELECT_ISSUE_COUNT = 1;
  localparam int SELECT_CYCLE_COUNT = 2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_enable <= 8'hFF;
    end else if (write_valid && write_select[SELECT_WARP_ENABLE]) begin
      warp_enable <= write_data;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count <= '0;
    end else if (write_valid && write_select[SELECT_ISSUE_COUNT]) begin
      issue_count <= '0;
    end else if (op_issued) begin
      issue_count <= issue_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (write_valid && write_select[SELECT_CYCLE_COUNT]) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_now;
    end
  end

endmodule
