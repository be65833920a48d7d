// AXI4-Lite master: serves queued writes and reads in order, and checks the slave's handshakes
module exu_tb_axi (
  input  logic        clk,
  input  logic        axi_clk,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import exu_tb_pkg::*;

  int unsigned writes_open = 0;
  int unsigned reads_open = 0;
  bit [1:0]    held_bresp;
  bit [1:0]    held_rresp;
  bit [31:0]   held_rdata;
  bit          bvalid_seen = 1'b0;
  bit          rvalid_seen = 1'b0;

  initial begin
    awvalid = 1'b0;
    awaddr = 12'h0;
    wvalid = 1'b0;
    wdata = 32'h0;
    wstrb = 4'h0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = 12'h0;
    rready = 1'b0;
  end

  // Slave-side rules, checked at every axi_clk edge
  always @(posedge axi_clk) begin
    if (axi_closed) begin
      if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0)
        fail("AXI4-Lite handshake signal high while the AXI domain is in reset");
      writes_open = 0;
      reads_open = 0;
      bvalid_seen = 1'b0;
      rvalid_seen = 1'b0;
    end else if (!axi_reset) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid}))
        fail("AXI4-Lite handshake signal unknown");
      if (awready !== wready)
        fail("awready and wready differ");
      if (bvalid === 1'b1 && writes_open == 0)
        fail("bvalid without an accepted write");
      if (rvalid === 1'b1 && reads_open == 0)
        fail("rvalid without an accepted read");
      if (bvalid_seen && (bvalid !== 1'b1 || bresp !== held_bresp))
        fail("write response changed before bready");
      if (rvalid_seen && (rvalid !== 1'b1 || rresp !== held_rresp || rdata !== held_rdata))
        fail("read response changed before rready");
      bvalid_seen = (bvalid === 1'b1) && !bready;
      held_bresp = bresp;
      rvalid_seen = (rvalid === 1'b1) && !rready;
      held_rresp = rresp;
      held_rdata = rdata;

      // One write and one read at a time
      if (bvalid === 1'b1 && bready)
        writes_open = 0;
      if (rvalid === 1'b1 && rready)
        reads_open = 0;
      if (awvalid && wvalid && awready === 1'b1 && wready === 1'b1) begin
        if (writes_open != 0)
          fail("a second write was taken before the first response");
        writes_open = 1;
      end
      if (arvalid && arready === 1'b1) begin
        if (reads_open != 0)
          fail("a second read was taken before the first response");
        reads_open = 1;
      end
    end
  end

  // Writes: address and data with independent delays, then the response. With axi_overlap set, the
  // next write is offered while the previous response is still awaited.
  initial begin
    axi_request_t    request;
    axi_result_t     result;
    longint unsigned handshakes [$];
    bit              offering;
    int unsigned     address_delay;
    int unsigned     data_delay;
    int unsigned     ready_delay;
    int unsigned     step;
    int unsigned     wait_step;
    offering = 1'b0;
    step = 0;
    wait_step = 0;
    address_delay = 0;
    data_delay = 0;
    ready_delay = 0;
    forever begin
      @(posedge axi_clk);

      // Handshakes at the edge
      if (bready && bvalid === 1'b1 && handshakes.size() != 0) begin
        result.handshake_cycle = handshakes.pop_front();
        result.response = bresp;
        result.data = 32'h0;
        axi_write_results.push_back(result);
      end
      if (offering && awvalid && wvalid && awready === 1'b1 && wready === 1'b1) begin
        offering = 1'b0;
        axi_write_taken = 1'b1;
        handshakes.push_back(cycle);
        wait_step = 0;
        ready_delay = axi_response_wait != 0 ? axi_response_wait : random_range(0, axi_delay_max);
      end else if ((awvalid && awready === 1'b1) || (wvalid && wready === 1'b1)) begin
        fail("write address and data taken apart");
      end
      if (axi_closed)
        handshakes.delete();
      @(negedge clk);

      // Next write
      if (!offering && axi_write_requests.size() != 0 && (axi_overlap || handshakes.size() == 0)) begin
        request = axi_write_requests.pop_front();
        axi_write_taken = 1'b0;
        offering = 1'b1;
        step = 0;
        address_delay = random_range(0, axi_delay_max);
        data_delay = random_range(0, axi_delay_max);
      end

      // Between transfers the address and data lines carry noise
      awvalid = offering && step >= address_delay;
      wvalid = offering && step >= data_delay;
      awaddr = awvalid ? request.address : 12'(random32());
      wdata = wvalid ? request.data : random32();
      wstrb = wvalid ? request.strobe : 4'(random32());
      if (offering)
        step++;
      bready = handshakes.size() != 0 && wait_step >= ready_delay;
      if (handshakes.size() != 0)
        wait_step++;
    end
  end

  // Reads: address, then the data, overlapping like the writes
  initial begin
    axi_request_t    request;
    axi_result_t     result;
    longint unsigned handshakes [$];
    bit              offering;
    int unsigned     address_delay;
    int unsigned     ready_delay;
    int unsigned     step;
    int unsigned     wait_step;
    offering = 1'b0;
    step = 0;
    wait_step = 0;
    address_delay = 0;
    ready_delay = 0;
    forever begin
      @(posedge axi_clk);

      // Handshakes at the edge
      if (rready && rvalid === 1'b1 && handshakes.size() != 0) begin
        result.handshake_cycle = handshakes.pop_front();
        result.response = rresp;
        result.data = rdata;
        axi_read_results.push_back(result);
      end
      if (offering && arvalid && arready === 1'b1) begin
        offering = 1'b0;
        axi_read_taken = 1'b1;
        handshakes.push_back(cycle);
        wait_step = 0;
        ready_delay = axi_response_wait != 0 ? axi_response_wait : random_range(0, axi_delay_max);
      end
      if (axi_closed)
        handshakes.delete();
      @(negedge clk);

      // Next read
      if (!offering && axi_read_requests.size() != 0 && (axi_overlap || handshakes.size() == 0)) begin
        request = axi_read_requests.pop_front();
        axi_read_taken = 1'b0;
        offering = 1'b1;
        step = 0;
        address_delay = random_range(0, axi_delay_max);
      end
      arvalid = offering && step >= address_delay;
      araddr = arvalid ? request.address : 12'(random32());
      if (offering)
        step++;
      rready = handshakes.size() != 0 && wait_step >= ready_delay;
      if (handshakes.size() != 0)
        wait_step++;
    end
  end

endmodule
