module cabrera_exu (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // Decoded-op issue
  input  logic         issue_valid,
  output logic [7:0]   issue_ready,
  input  logic [95:0]  issue_op,

  // AXI4-Lite registers
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // Load return
  input  logic         ld_ret_valid,
  output logic         ld_ret_ready,
  input  logic [511:0] ld_ret_data,
  input  logic [4:0]   ld_ret_reg,
  input  logic [2:0]   ld_ret_warp,
  input  logic         ld_ret_pass,
  input  logic [15:0]  ld_ret_mask,

  // Operand port to the load-store unit
  output logic         lsu_op_valid,
  input  logic         lsu_op_ready,
  output logic [511:0] lsu_op_data,
  output logic [4:0]   lsu_op_reg,
  output logic [2:0]   lsu_op_warp,
  output logic         lsu_op_pass,
  output logic [15:0]  lsu_op_mask,
  output logic [1:0]   lsu_op_kind,

  // Scan
  input  logic         scan_en,
  input  logic [57:0]  scan_in,
  output logic [57:0]  scan_out
);

endmodule
