// Core and AXI4-Lite clocks, with the AXI clock divided by two and rising together with clk
module exu_tb_clock (
  output logic clk,
  output logic axi_clk
);

  import exu_tb_pkg::*;

  real         period_ns;
  int unsigned period_ps;
  int unsigned high_ps;
  int unsigned low_ps;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clock_period_ps = period_ps;
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    -> clock_rise;
  end

  always @(negedge clk)
    -> clock_fall;

  always @(posedge axi_clk)
    -> axi_clock_rise;

endmodule
