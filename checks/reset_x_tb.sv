// Reset from an unknown state: no control output of the top or its partitions stays unknown
`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 100;

  // Clocks: axi_clk is clk divided by two, with rising edges together
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  initial forever begin
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  end
  initial forever begin
    #5 axi_clk = 1'b1;
    #10 axi_clk = 1'b0;
    #5;
  end

  // Inputs
  // Every input is unknown until its domain leaves reset. Then the handshake inputs take their
  // idle values and the data inputs stay unknown. scan_en is the mode pin and stays low, because
  // an unknown one lets the clock gates pass unknown edges, which the simulator counts as rising
  // edges, and that would hide a gate that reset fails to open.
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic core_idle = 1'b0;
  logic axi_idle = 1'b0;

  logic         issue_valid;
  logic [7:0]   issue_ready;
  logic         axil_awvalid;
  logic         axil_awready;
  logic         axil_wvalid;
  logic         axil_wready;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         ld_ret_valid;
  logic         ld_ret_ready;
  logic         lsu_op_valid;
  logic         lsu_op_ready;
  logic [511:0] lsu_op_data;
  logic [4:0]   lsu_op_reg;
  logic [2:0]   lsu_op_warp;
  logic         lsu_op_pass;
  logic [15:0]  lsu_op_mask;
  logic [1:0]   lsu_op_kind;
  logic         scan_en;
  logic [57:0]  scan_out;

  assign issue_valid  = core_idle ? 1'b0 : 1'bx;
  assign ld_ret_valid = core_idle ? 1'b0 : 1'bx;
  assign lsu_op_ready = core_idle ? 1'b1 : 1'bx;
  assign scan_en      = 1'b0;
  assign axil_awvalid = axi_idle ? 1'b0 : 1'bx;
  assign axil_wvalid  = axi_idle ? 1'b0 : 1'bx;
  assign axil_bready  = axi_idle ? 1'b1 : 1'bx;
  assign axil_arvalid = axi_idle ? 1'b0 : 1'bx;
  assign axil_rready  = axi_idle ? 1'b1 : 1'bx;

  cabrera_exu dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .issue_valid  (issue_valid),
    .issue_ready  (issue_ready),
    .issue_op     ({96{1'bx}}),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  ({12{1'bx}}),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   ({32{1'bx}}),
    .axil_wstrb   ({4{1'bx}}),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  ({12{1'bx}}),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .ld_ret_valid (ld_ret_valid),
    .ld_ret_ready (ld_ret_ready),
    .ld_ret_data  ({512{1'bx}}),
    .ld_ret_reg   ({5{1'bx}}),
    .ld_ret_warp  ({3{1'bx}}),
    .ld_ret_pass  (1'bx),
    .ld_ret_mask  ({16{1'bx}}),
    .lsu_op_valid (lsu_op_valid),
    .lsu_op_ready (lsu_op_ready),
    .lsu_op_data  (lsu_op_data),
    .lsu_op_reg   (lsu_op_reg),
    .lsu_op_warp  (lsu_op_warp),
    .lsu_op_pass  (lsu_op_pass),
    .lsu_op_mask  (lsu_op_mask),
    .lsu_op_kind  (lsu_op_kind),
    .scan_en      (scan_en),
    .scan_in      ({58{1'bx}}),
    .scan_out     (scan_out)
  );

  // First unknown sample of each watched signal, in cycles after its reset ends
  int first_unknown [string];
  int samples [string];
  bit core_watched = 1'b0;
  bit axi_watched = 1'b0;

  function automatic void note(string name, bit unknown, int cycle);
    if (!samples.exists(name))
      samples[name] = 0;
    samples[name]++;
    if (unknown && !first_unknown.exists(name))
      first_unknown[name] = cycle;
  endfunction

  // Resets
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #2;
    rst_n = 1'b1;
    core_idle = 1'b1;
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge axi_clk);
    #2;
    axi_rst_n = 1'b1;
    axi_idle = 1'b1;
  end

  // Core clock domain, top ports and partition outputs
  initial begin
    wait (rst_n === 1'b1);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      note("issue_ready", $isunknown(issue_ready), cycle);
      note("ld_ret_ready", $isunknown(ld_ret_ready), cycle);
      note("lsu_op_valid", $isunknown(lsu_op_valid), cycle);
      note("u_slice0.shf_src_valid", $isunknown(dut.u_slice0.shf_src_valid), cycle);
      note("u_slice0.ld_ret_done_valid", $isunknown(dut.u_slice0.ld_ret_done_valid), cycle);
      note("u_slice0.lsu_op_valid", $isunknown(dut.u_slice0.lsu_op_valid), cycle);
      note("u_slice1.shf_src_valid", $isunknown(dut.u_slice1.shf_src_valid), cycle);
      note("u_slice1.ld_ret_done_valid", $isunknown(dut.u_slice1.ld_ret_done_valid), cycle);
      note("u_slice1.lsu_op_valid", $isunknown(dut.u_slice1.lsu_op_valid), cycle);
      note("u_slice2.shf_src_valid", $isunknown(dut.u_slice2.shf_src_valid), cycle);
      note("u_slice2.ld_ret_done_valid", $isunknown(dut.u_slice2.ld_ret_done_valid), cycle);
      note("u_slice2.lsu_op_valid", $isunknown(dut.u_slice2.lsu_op_valid), cycle);
      note("u_slice3.shf_src_valid", $isunknown(dut.u_slice3.shf_src_valid), cycle);
      note("u_slice3.ld_ret_done_valid", $isunknown(dut.u_slice3.ld_ret_done_valid), cycle);
      note("u_slice3.lsu_op_valid", $isunknown(dut.u_slice3.lsu_op_valid), cycle);
      note("u_shuffle.shf_dst0_valid", $isunknown(dut.u_shuffle.shf_dst0_valid), cycle);
      note("u_shuffle.shf_dst1_valid", $isunknown(dut.u_shuffle.shf_dst1_valid), cycle);
      note("u_shuffle.shf_dst2_valid", $isunknown(dut.u_shuffle.shf_dst2_valid), cycle);
      note("u_shuffle.shf_dst3_valid", $isunknown(dut.u_shuffle.shf_dst3_valid), cycle);
    end
    core_watched = 1'b1;
  end

  // AXI clock domain
  initial begin
    wait (axi_rst_n === 1'b1);
    for (int cycle = 0; cycle < WATCH_CYCLES / 2; cycle++) begin
      @(negedge axi_clk);
      note("axil_awready", $isunknown(axil_awready), cycle);
      note("axil_wready", $isunknown(axil_wready), cycle);
      note("axil_bvalid", $isunknown(axil_bvalid), cycle);
      note("axil_arready", $isunknown(axil_arready), cycle);
      note("axil_rvalid", $isunknown(axil_rvalid), cycle);
    end
    axi_watched = 1'b1;
  end

  // Verdict
  initial begin
    int failed;
    wait (core_watched && axi_watched);
    failed = 0;
    foreach (samples[name]) begin
      if (first_unknown.exists(name)) begin
        $display("SIGNAL %s FAIL unknown %0d cycles after its reset ends", name, first_unknown[name]);
        failed++;
      end else begin
        $display("SIGNAL %s PASS known in %0d cycles", name, samples[name]);
      end
    end
    $display("RESET SIGNALS %0d FAILED %0d", samples.num(), failed);
    $finish;
  end

endmodule
