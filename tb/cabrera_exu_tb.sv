// Top-level testbench of the execution path, checked against the reference model
module cabrera_exu_tb;

  import exu_pkg::*;
  import exu_ref_pkg::*;
  import exu_tb_pkg::*;
  import exu_tb_tests_pkg::*;

  localparam longint unsigned RUN_LIMIT = 60000;
  localparam longint unsigned STALL_LIMIT = 4000;

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;

  logic         issue_valid;
  logic [7:0]   issue_ready;
  logic [95:0]  issue_op;

  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         ld_ret_valid;
  logic         ld_ret_ready;
  logic [511:0] ld_ret_data;
  logic [4:0]   ld_ret_reg;
  logic [2:0]   ld_ret_warp;
  logic         ld_ret_pass;
  logic [15:0]  ld_ret_mask;

  logic         lsu_op_valid;
  logic         lsu_op_ready;
  logic [511:0] lsu_op_data;
  logic [4:0]   lsu_op_reg;
  logic [2:0]   lsu_op_warp;
  logic         lsu_op_pass;
  logic [15:0]  lsu_op_mask;
  logic [1:0]   lsu_op_kind;

  logic         scan_en = 1'b0;
  logic [57:0]  scan_in = 58'h0;
  logic [57:0]  scan_out;

  cabrera_exu dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .issue_valid  (issue_valid),
    .issue_ready  (issue_ready),
    .issue_op     (issue_op),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .ld_ret_valid (ld_ret_valid),
    .ld_ret_ready (ld_ret_ready),
    .ld_ret_data  (ld_ret_data),
    .ld_ret_reg   (ld_ret_reg),
    .ld_ret_warp  (ld_ret_warp),
    .ld_ret_pass  (ld_ret_pass),
    .ld_ret_mask  (ld_ret_mask),
    .lsu_op_valid (lsu_op_valid),
    .lsu_op_ready (lsu_op_ready),
    .lsu_op_data  (lsu_op_data),
    .lsu_op_reg   (lsu_op_reg),
    .lsu_op_warp  (lsu_op_warp),
    .lsu_op_pass  (lsu_op_pass),
    .lsu_op_mask  (lsu_op_mask),
    .lsu_op_kind  (lsu_op_kind),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  exu_tb_clock u_clock (
    .clk     (clk),
    .axi_clk (axi_clk)
  );

  exu_tb_issue u_issue (
    .clk         (clk),
    .issue_ready (issue_ready),
    .issue_valid (issue_valid),
    .issue_op    (issue_op)
  );

  exu_tb_lsu u_lsu (
    .clk          (clk),
    .rst_n        (rst_n),
    .lsu_op_valid (lsu_op_valid),
    .lsu_op_ready (lsu_op_ready),
    .lsu_op_data  (lsu_op_data),
    .lsu_op_reg   (lsu_op_reg),
    .lsu_op_warp  (lsu_op_warp),
    .lsu_op_pass  (lsu_op_pass),
    .lsu_op_mask  (lsu_op_mask),
    .lsu_op_kind  (lsu_op_kind),
    .ld_ret_valid (ld_ret_valid),
    .ld_ret_ready (ld_ret_ready),
    .ld_ret_data  (ld_ret_data),
    .ld_ret_reg   (ld_ret_reg),
    .ld_ret_warp  (ld_ret_warp),
    .ld_ret_pass  (ld_ret_pass),
    .ld_ret_mask  (ld_ret_mask)
  );

  exu_tb_axi u_axi (
    .clk     (clk),
    .axi_clk (axi_clk),
    .awvalid (axil_awvalid),
    .awready (axil_awready),
    .awaddr  (axil_awaddr),
    .wvalid  (axil_wvalid),
    .wready  (axil_wready),
    .wdata   (axil_wdata),
    .wstrb   (axil_wstrb),
    .bvalid  (axil_bvalid),
    .bready  (axil_bready),
    .bresp   (axil_bresp),
    .arvalid (axil_arvalid),
    .arready (axil_arready),
    .araddr  (axil_araddr),
    .rvalid  (axil_rvalid),
    .rready  (axil_rready),
    .rdata   (axil_rdata),
    .rresp   (axil_rresp)
  );

  assign rst_n = core_reset_n;
  assign axi_rst_n = axi_reset_n;

  // Ports stay closed while the core is in reset
  always @(posedge clk) begin
    if (check_ports_closed) begin
      if (issue_ready !== 8'h0)
        fail($sformatf("issue_ready %b while the core is in reset", issue_ready));
      if (ld_ret_ready !== 1'b0)
        fail("ld_ret_ready high while the core is in reset");
      if (lsu_op_valid !== 1'b0)
        fail("lsu_op_valid high while the core is in reset");
    end
    if (!ports_closed && !core_reset) begin
      if ($isunknown({issue_ready, ld_ret_ready, lsu_op_valid}))
        fail("unknown ready or valid on a core port after reset");
    end
    if (!core_reset && !ld_ret_open_seen && ld_ret_ready === 1'b1) begin
      ld_ret_open_seen = 1'b1;
      ld_ret_open_cycle = cycle;
    end
  end

  // Ports open at the first edge with issue_ready high
  always @(negedge clk) begin
    issue_ready_seen = issue_ready;
    if (waiting_for_ports && issue_ready !== 8'h0 && !$isunknown(issue_ready)) begin
      waiting_for_ports = 1'b0;
      ports_closed = 1'b0;
      issue_open_cycle = cycle;
    end
  end

  // AXI4-Lite handshake outputs as the master samples them, before the edge's own updates
  always @(posedge axi_clk) begin
    axi_outputs_seen = {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid};
    if (axi_rst_n === 1'b0) begin
      axi_low_edges++;
      if (axi_outputs_seen !== 5'h0) begin
        axi_low_edges_high++;
        axi_low_last_high = axi_low_edges;
        for (int i = 0; i < 5; i++)
          if (axi_outputs_seen[i] !== 1'b0)
            axi_low_outputs_high[i] = 1'b1;
      end
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
      finish_run();
    end
    if ((queued_ops() != 0 || expected_beats() != 0 || loads_pending != 0) && !core_reset
        && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles with %0d ops queued, %0d beats and %0d loads due",
                     STALL_LIMIT, queued_ops(), expected_beats(), loads_pending));
      finish_run();
    end
    if (failures > 50)
      finish_run();
  end

  initial begin
    exu_tb_tests tests;
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    compaction = $test$plusargs("compaction");
    seed_random(seed);
    model = new();
    for (int w = 0; w < 8; w++) begin
      ops_accepted_warp[w] = 0;
      last_accept_cycle[w] = 0;
      return_warp_delay[w] = 0;
    end
    return_pass_delay = '{0, 0};
    for (int position = 0; position < 4; position++)
      store_holds[position] = 0;
    $display("test %s seed %0d", test_name, seed);
    tests = new();
    tests.run();
    finish_run();
  end

endmodule
