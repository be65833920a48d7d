// AXI4-Lite register file on axi_clk.
// A write is taken when address and data are both valid and is answered one cycle
// later, and reads are taken one at a time. Core-domain registers live on clk: we read
// them directly and send each write as a request held for one axi_clk cycle, which the
// core applies at both of its clk edges. Every response is decided at the handshake
// edge, so a core reset after that edge does not change it. The AXI reset asserts without a
// clock edge, and the ready and valid outputs are gated with it, so they fall with the pin.
module exu_axil_regs (
  input  logic        axi_clk,
  input  logic        rst_n,

  // Write channels
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,

  // Read channels
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // Core domain
  input  logic        core_ready,
  input  logic        core_idle,
  input  logic [7:0]  warp_enable,
  input  logic [31:0] issue_count,
  input  logic [31:0] cycle_count,
  output logic        core_write_valid,
  output logic [2:0]  core_write_select,
  output logic [7:0]  core_write_data
);

  // Word addresses, bits 11:2 of the byte address
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_STATUS      = 10'h001;
  localparam logic [9:0] ADDR_SCRATCH     = 10'h002;
  localparam logic [9:0] ADDR_WARP_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_ISSUE_COUNT = 10'h005;
  localparam logic [9:0] ADDR_CYCLE_COUNT = 10'h006;

  localparam logic [31:0] ID_VALUE = 32'hCAB0_E001;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Core-domain write selects
  localparam int SELECT_WARP_ENABLE = 0;
  localparam int SELECT_ISSUE_COUNT = 1;
  localparam int SELECT_CYCLE_COUNT = 2;

  logic [31:0] scratch;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        unused_byte_offsets;

  assign write_word          = axil_awaddr[11:2];
  assign read_word           = axil_araddr[11:2];
  assign unused_byte_offsets = ^{axil_awaddr[1:0], axil_araddr[1:0]};

  // Write address decode
  logic       write_ready;
  logic       write_fire;
  logic       write_core;
  logic       write_known;
  logic [2:0] write_select;

  assign write_fire = write_ready && axil_awvalid && axil_wvalid;

  always_comb begin
    write_select                     = '0;
    write_select[SELECT_WARP_ENABLE] = write_word == ADDR_WARP_ENABLE;
    write_select[SELECT_ISSUE_COUNT] = write_word == ADDR_ISSUE_COUNT;
    write_select[SELECT_CYCLE_COUNT] = write_word == ADDR_CYCLE_COUNT;
    write_core                       = write_select != '0;
    write_known                      = write_core
                                    || write_word == ADDR_ID
                                    || write_word == ADDR_STATUS
                                    || write_word == ADDR_SCRATCH;
  end

  // Write handshake and response
  logic       write_pending;
  logic       write_response_valid;
  logic [1:0] write_resp;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      write_ready        <= 1'b0;
      write_pending      <= 1'b0;
      write_resp         <= RESP_OKAY;
      core_write_valid   <= 1'b0;
      write_response_valid <= 1'b0;
      axil_bresp         <= RESP_OKAY;
    end else begin
      write_ready      <= !write_ready && !write_pending && !write_response_valid && axil_awvalid && axil_wvalid;
      write_pending    <= write_fire;
      core_write_valid <= write_fire && write_core && core_ready
                       && (!write_select[SELECT_WARP_ENABLE] || axil_wstrb[0]);
      if (write_fire) begin
        if (!write_known) begin
          write_resp <= RESP_DECERR;
        end else if (write_core && !core_ready) begin
          write_resp <= RESP_SLVERR;
        end else begin
          write_resp <= RESP_OKAY;
        end
      end
      if (write_pending) begin
        write_response_valid <= 1'b1;
        axil_bresp           <= write_resp;
      end else if (axil_bready) begin
        write_response_valid <= 1'b0;
      end
    end
  end

  assign axil_awready = write_ready && rst_n;
  assign axil_wready  = write_ready && rst_n;
  assign axil_bvalid  = write_response_valid && rst_n;

  always_ff @(posedge axi_clk) begin
    if (write_fire) begin
      core_write_select <= write_select;
      core_write_data   <= axil_wdata[7:0];
    end
  end

  // Scratch register
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write_fire && write_word == ADDR_SCRATCH) begin
      for (int b = 0; b < 4; b++) begin
        if (axil_wstrb[b]) begin
          scratch[8*b +: 8] <= axil_wdata[8*b +: 8];
        end
      end
    end
  end

  // Read decode
  logic        read_ready;
  logic        read_response_valid;
  logic        read_fire;
  logic        read_core;
  logic        read_known;
  logic [31:0] read_value;

  assign read_fire = read_ready && axil_arvalid;

  always_comb begin
    read_core  = 1'b0;
    read_known = 1'b1;
    read_value = '0;
    case (read_word)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_STATUS: begin
        read_value = {30'd0, core_idle, core_ready};
      end
      ADDR_SCRATCH: begin
        read_value = scratch;
      end
      ADDR_WARP_ENABLE: begin
        read_core  = 1'b1;
        read_value = {24'd0, warp_enable};
      end
      ADDR_ISSUE_COUNT: begin
        read_core  = 1'b1;
        read_value = issue_count;
      end
      ADDR_CYCLE_COUNT: begin
        read_core  = 1'b1;
        read_value = cycle_count;
      end
      default: begin
        read_known = 1'b0;
      end
    endcase
  end

  // Read handshake and response
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_ready          <= 1'b0;
      read_response_valid <= 1'b0;
      axil_rresp          <= RESP_OKAY;
    end else begin
      read_ready          <= !read_fire && !(read_response_valid && !axil_rready);
      read_response_valid <= read_fire || (read_response_valid && !axil_rready);
      if (read_fire) begin
        if (!read_known) begin
          axil_rresp <= RESP_DECERR;
        end else if (read_core && !core_ready) begin
          axil_rresp <= RESP_SLVERR;
        end else begin
          axil_rresp <= RESP_OKAY;
        end
      end
    end
  end

  assign axil_arready = read_ready && rst_n;
  assign axil_rvalid  = read_response_valid && rst_n;

  always_ff @(posedge axi_clk) begin
    if (read_fire) begin
      axil_rdata <= read_core && !core_ready ? 32'd0 : read_value;
    end
  end

endmodule
