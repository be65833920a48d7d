// Reset of a lane slice from an unknown state, on its RTL or its netlist
`timescale 1ns/1ps
module reset_x_slice_tb;

  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 100;

  logic clk = 1'b0;
  initial forever begin
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  end

  // Inputs
  // Handshake inputs are unknown in reset and idle after it, data inputs stay unknown. op_slice
  // is tied by the top and scan_en is the mode pin, so both are known throughout.
  logic rst_n = 1'b0;
  logic idle = 1'b0;
  logic valid_input;

  assign valid_input = idle ? 1'b0 : 1'bx;

  logic         shf_src_valid;
  logic         ld_ret_done_valid;
  logic         lsu_op_valid;

  exu_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .op_valid          (valid_input),
    .op_last           (1'bx),
    .op_use_imm        (1'bx),
    .op_opcode         ({4{1'bx}}),
    .op_warp           ({3{1'bx}}),
    .op_pass           ({2{1'bx}}),
    .op_read           ({3{1'bx}}),
    .op_src_a          ({5{1'bx}}),
    .op_src_b          ({5{1'bx}}),
    .op_src_c          ({5{1'bx}}),
    .op_dst            ({5{1'bx}}),
    .op_imm            ({32{1'bx}}),
    .op_mask           ({32{1'bx}}),
    .op_slice          (2'd0),
    .shf_src_valid     (shf_src_valid),
    .shf_src_pass      (),
    .shf_src_data      (),
    .shf_dst_valid     (valid_input),
    .shf_dst_pass      (1'bx),
    .shf_dst_data      ({128{1'bx}}),
    .ld_ret_valid      (valid_input),
    .ld_ret_pass       (1'bx),
    .ld_ret_reg        ({5{1'bx}}),
    .ld_ret_warp       ({3{1'bx}}),
    .ld_ret_mask       ({4{1'bx}}),
    .ld_ret_data       ({128{1'bx}}),
    .ld_ret_done_valid (ld_ret_done_valid),
    .ld_ret_done_bank  (),
    .ld_ret_done_reg   (),
    .ld_ret_done_warp  (),
    .ld_ret_done_pass  (),
    .lsu_op_valid      (lsu_op_valid),
    .lsu_op_pass       (),
    .lsu_op_kind       (),
    .lsu_op_reg        (),
    .lsu_op_warp       (),
    .lsu_op_mask       (),
    .lsu_op_data       (),
    .scan_en           (1'b0),
    .scan_in           ({10{1'bx}}),
    .scan_out          ()
  );

  // Reset, then watch the valid outputs
  initial begin
    int unknown [string];
    int failed;
    string names [3] = '{"shf_src_valid", "ld_ret_done_valid", "lsu_op_valid"};

    repeat (RESET_CYCLES) @(posedge clk);
    #2;
    rst_n = 1'b1;
    idle = 1'b1;

    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(shf_src_valid) && !unknown.exists("shf_src_valid"))
        unknown["shf_src_valid"] = cycle;
      if ($isunknown(ld_ret_done_valid) && !unknown.exists("ld_ret_done_valid"))
        unknown["ld_ret_done_valid"] = cycle;
      if ($isunknown(lsu_op_valid) && !unknown.exists("lsu_op_valid"))
        unknown["lsu_op_valid"] = cycle;
    end

    failed = 0;
    foreach (names[index]) begin
      if (unknown.exists(names[index])) begin
        $display("SIGNAL %s FAIL unknown %0d cycles after reset ends", names[index], unknown[names[index]]);
        failed++;
      end else begin
        $display("SIGNAL %s PASS known in %0d cycles", names[index], WATCH_CYCLES);
      end
    end
    $display("RESET SIGNALS %0d FAILED %0d", $size(names), failed);
    $finish;
  end

endmodule
