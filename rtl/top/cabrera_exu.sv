// Execution-path top: issue, scoreboard, spine and registers around the slices and the shuffle unit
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

  import exu_pkg::*;

  // Resets
  logic       core_reset_n;
  logic       axi_reset_n;
  logic [3:0] slice_rst_n;
  logic       shuffle_rst_n;
  logic       core_ready;

  exu_sync2 u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_reset_n)
  );

  // The AXI4-Lite port must drop its ready and valid outputs as soon as axi_rst_n falls, so
  // this reset asserts without waiting for a clock edge.
  exu_reset_sync u_axi_reset_sync (
    .clk           (axi_clk),
    .async_reset_n (axi_rst_n),
    .reset_n       (axi_reset_n)
  );

  exu_reset_sequencer u_reset_sequencer (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .slice_rst_n   (slice_rst_n),
    .shuffle_rst_n (shuffle_rst_n),
    .core_ready    (core_ready)
  );

  // Instruction buffer
  logic [7:0]       head_valid;
  logic [7:0][3:0]  head_opcode;
  logic [7:0][4:0]  head_dst;
  logic [7:0][4:0]  head_src_a;
  logic [7:0][4:0]  head_src_b;
  logic [7:0][4:0]  head_src_c;
  logic [7:0]       head_use_imm;
  logic [7:0][31:0] head_imm;
  logic [7:0][31:0] head_mask;
  logic [7:0]       head_pop;
  logic             buffer_empty;

  exu_issue_buffer u_issue_buffer (
    .clk          (clk),
    .rst_n        (core_ready),
    .issue_valid  (issue_valid),
    .issue_ready  (issue_ready),
    .issue_op     (issue_op),
    .head_valid   (head_valid),
    .head_opcode  (head_opcode),
    .head_dst     (head_dst),
    .head_src_a   (head_src_a),
    .head_src_b   (head_src_b),
    .head_src_c   (head_src_c),
    .head_use_imm (head_use_imm),
    .head_imm     (head_imm),
    .head_mask    (head_mask),
    .pop          (head_pop),
    .empty        (buffer_empty)
  );

  // Scheduler and command issue register
  logic [7:0]       warp_enable;
  logic [7:0][31:0] pending;
  logic [7:0]       set_warps;
  logic             operand_pop;
  logic             operand_queue_idle;
  logic             op_issued;

  logic             cmd_valid;
  logic             cmd_last;
  logic             cmd_pass;
  logic [2:0]       cmd_read;
  logic [2:0]       cmd_warp;
  logic [3:0]       cmd_opcode;
  logic [4:0]       cmd_dst;
  logic [4:0]       cmd_src_a;
  logic [4:0]       cmd_src_b;
  logic [4:0]       cmd_src_c;
  logic             cmd_use_imm;
  logic [31:0]      cmd_imm;
  logic [31:0]      cmd_mask;

  exu_scheduler u_scheduler (
    .clk                (clk),
    .rst_n              (core_ready),
    .head_valid         (head_valid),
    .head_opcode        (head_opcode),
    .head_dst           (head_dst),
    .head_src_a         (head_src_a),
    .head_src_b         (head_src_b),
    .head_src_c         (head_src_c),
    .head_use_imm       (head_use_imm),
    .head_imm           (head_imm),
    .head_mask          (head_mask),
    .pop                (head_pop),
    .warp_enable        (warp_enable),
    .pending            (pending),
    .set_warps          (set_warps),
    .operand_pop        (operand_pop),
    .operand_queue_idle (operand_queue_idle),
    .op_issued          (op_issued),
    .cmd_valid          (cmd_valid),
    .cmd_last           (cmd_last),
    .cmd_pass           (cmd_pass),
    .cmd_read           (cmd_read),
    .cmd_warp           (cmd_warp),
    .cmd_opcode         (cmd_opcode),
    .cmd_dst            (cmd_dst),
    .cmd_src_a          (cmd_src_a),
    .cmd_src_b          (cmd_src_b),
    .cmd_src_c          (cmd_src_c),
    .cmd_use_imm        (cmd_use_imm),
    .cmd_imm            (cmd_imm),
    .cmd_mask           (cmd_mask)
  );

  // Scoreboard
  logic       load_done_valid;
  logic [4:0] load_done_register;
  logic [2:0] load_done_warp;
  logic       scoreboard_busy;

  exu_scoreboard u_scoreboard (
    .clk           (clk),
    .rst_n         (core_ready),
    .set_warps     (set_warps),
    .set_registers (head_dst),
    .cmd_valid     (cmd_valid),
    .cmd_last      (cmd_last),
    .cmd_pass      (cmd_pass),
    .cmd_opcode    (cmd_opcode),
    .cmd_warp      (cmd_warp),
    .cmd_dst       (cmd_dst),
    .done_valid    (load_done_valid),
    .done_warp     (load_done_warp),
    .done_register (load_done_register),
    .pending       (pending),
    .busy          (scoreboard_busy)
  );

  // Spine copies, one per partition
  logic [3:0]        slice_op_valid;
  logic [3:0]        slice_op_last;
  logic [3:0]        slice_op_use_imm;
  logic [3:0][3:0]   slice_op_opcode;
  logic [3:0][2:0]   slice_op_warp;
  logic [3:0][1:0]   slice_op_pass;
  logic [3:0][2:0]   slice_op_read;
  logic [3:0][4:0]   slice_op_src_a;
  logic [3:0][4:0]   slice_op_src_b;
  logic [3:0][4:0]   slice_op_src_c;
  logic [3:0][4:0]   slice_op_dst;
  logic [3:0][31:0]  slice_op_imm;
  logic [3:0][31:0]  slice_op_mask;

  for (genvar s = 0; s < 4; s++) begin : g_spine
    exu_spine_slice u_spine_slice (
      .clk         (clk),
      .rst_n       (core_ready),
      .cmd_valid   (cmd_valid),
      .cmd_last    (cmd_last),
      .cmd_pass    (cmd_pass),
      .cmd_read    (cmd_read),
      .cmd_warp    (cmd_warp),
      .cmd_opcode  (cmd_opcode),
      .cmd_dst     (cmd_dst),
      .cmd_src_a   (cmd_src_a),
      .cmd_src_b   (cmd_src_b),
      .cmd_src_c   (cmd_src_c),
      .cmd_use_imm (cmd_use_imm),
      .cmd_imm     (cmd_imm),
      .cmd_mask    (cmd_mask),
      .op_valid    (slice_op_valid[s]),
      .op_last     (slice_op_last[s]),
      .op_use_imm  (slice_op_use_imm[s]),
      .op_opcode   (slice_op_opcode[s]),
      .op_warp     (slice_op_warp[s]),
      .op_pass     (slice_op_pass[s]),
      .op_read     (slice_op_read[s]),
      .op_src_a    (slice_op_src_a[s]),
      .op_src_b    (slice_op_src_b[s]),
      .op_src_c    (slice_op_src_c[s]),
      .op_dst      (slice_op_dst[s]),
      .op_imm      (slice_op_imm[s]),
      .op_mask     (slice_op_mask[s])
    );
  end

  logic        shuffle_op_valid;
  logic        shuffle_op_last;
  logic [3:0]  shuffle_op_opcode;
  logic [1:0]  shuffle_op_pass;
  logic [13:0] shuffle_op_imm;

  exu_spine_shuffle u_spine_shuffle (
    .clk        (clk),
    .rst_n      (core_ready),
    .cmd_valid  (cmd_valid),
    .cmd_last   (cmd_last),
    .cmd_pass   (cmd_pass),
    .cmd_opcode (cmd_opcode),
    .cmd_imm    (cmd_imm[13:0]),
    .op_valid   (shuffle_op_valid),
    .op_last    (shuffle_op_last),
    .op_opcode  (shuffle_op_opcode),
    .op_pass    (shuffle_op_pass),
    .op_imm     (shuffle_op_imm)
  );

  // Load return
  logic         beat_valid;
  logic         beat_pass;
  logic [4:0]   beat_reg;
  logic [2:0]   beat_warp;
  logic [15:0]  beat_mask;
  logic [511:0] beat_data;

  logic [3:0]      report_valid;
  logic [3:0][1:0] report_bank;
  logic [3:0][4:0] report_reg;
  logic [3:0][2:0] report_warp;
  logic [3:0]      report_pass;
  logic            load_queues_empty;

  exu_load_return u_load_return (
    .clk           (clk),
    .rst_n         (core_ready),
    .ld_ret_valid  (ld_ret_valid),
    .ld_ret_ready  (ld_ret_ready),
    .ld_ret_data   (ld_ret_data),
    .ld_ret_reg    (ld_ret_reg),
    .ld_ret_warp   (ld_ret_warp),
    .ld_ret_pass   (ld_ret_pass),
    .ld_ret_mask   (ld_ret_mask),
    .beat_valid    (beat_valid),
    .beat_pass     (beat_pass),
    .beat_reg      (beat_reg),
    .beat_warp     (beat_warp),
    .beat_mask     (beat_mask),
    .beat_data     (beat_data),
    .report_valid  (report_valid[0]),
    .report_bank   (report_bank[0]),
    .report_reg    (report_reg[0]),
    .report_warp   (report_warp[0]),
    .done_valid    (load_done_valid),
    .done_register (load_done_register),
    .done_warp     (load_done_warp),
    .queues_empty  (load_queues_empty)
  );

  // Operand port
  logic [3:0]        share_valid;
  logic [3:0]        share_pass;
  logic [3:0][1:0]   share_kind;
  logic [3:0][4:0]   share_reg;
  logic [3:0][2:0]   share_warp;
  logic [3:0][3:0]   share_mask;
  logic [3:0][127:0] share_data;

  exu_operand_queue u_operand_queue (
    .clk          (clk),
    .rst_n        (core_ready),
    .share_valid  (share_valid),
    .share_pass   (share_pass[0]),
    .share_kind   (share_kind[0]),
    .share_reg    (share_reg[0]),
    .share_warp   (share_warp[0]),
    .share_mask   (share_mask),
    .share_data   (share_data),
    .lsu_op_valid (lsu_op_valid),
    .lsu_op_ready (lsu_op_ready),
    .lsu_op_data  (lsu_op_data),
    .lsu_op_reg   (lsu_op_reg),
    .lsu_op_warp  (lsu_op_warp),
    .lsu_op_pass  (lsu_op_pass),
    .lsu_op_mask  (lsu_op_mask),
    .lsu_op_kind  (lsu_op_kind),
    .pop          (operand_pop)
  );

  // Slices 1 to 3 move in lockstep with slice 0, so their copies of these fields are not read
  logic unused_slice_fields;

  assign unused_slice_fields = ^{report_valid[3:1], report_bank[3:1], report_reg[3:1], report_warp[3:1],
                                 report_pass, share_pass[3:1], share_kind[3:1],
                                 share_reg[3:1], share_warp[3:1]};

  // Registers
  logic        core_write_valid;
  logic [2:0]  core_write_select;
  logic [7:0]  core_write_data;
  logic [31:0] issue_count;
  logic [31:0] cycle_count;
  logic        core_idle;

  exu_core_regs u_core_regs (
    .clk          (clk),
    .rst_n        (core_ready),
    .write_valid  (core_write_valid),
    .write_select (core_write_select),
    .write_data   (core_write_data),
    .op_issued    (op_issued),
    .idle_now     (buffer_empty && !scoreboard_busy && operand_queue_idle && load_queues_empty),
    .warp_enable  (warp_enable),
    .issue_count  (issue_count),
    .cycle_count  (cycle_count),
    .idle         (core_idle)
  );

  exu_axil_regs u_axil_regs (
    .axi_clk           (axi_clk),
    .rst_n             (axi_reset_n),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .core_ready        (core_ready),
    .core_idle         (core_idle),
    .warp_enable       (warp_enable),
    .issue_count       (issue_count),
    .cycle_count       (cycle_count),
    .core_write_valid  (core_write_valid),
    .core_write_select (core_write_select),
    .core_write_data   (core_write_data)
  );

  // Shuffle exchange
  logic [3:0]        shf_src_valid;
  logic [3:0]        shf_src_pass;
  logic [3:0][127:0] shf_src_data;
  logic [3:0][19:0]  shf_src_index;
  logic [3:0]        shf_dst_valid;
  logic [3:0]        shf_dst_pass;
  logic [3:0][127:0] shf_dst_data;

  exu_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n[0]),
    .op_valid          (slice_op_valid[0]),
    .op_last           (slice_op_last[0]),
    .op_use_imm        (slice_op_use_imm[0]),
    .op_opcode         (slice_op_opcode[0]),
    .op_warp           (slice_op_warp[0]),
    .op_pass           (slice_op_pass[0]),
    .op_read           (slice_op_read[0]),
    .op_src_a          (slice_op_src_a[0]),
    .op_src_b          (slice_op_src_b[0]),
    .op_src_c          (slice_op_src_c[0]),
    .op_dst            (slice_op_dst[0]),
    .op_imm            (slice_op_imm[0]),
    .op_mask           (slice_op_mask[0]),
    .op_slice          (2'd0),
    .shf_src_valid     (shf_src_valid[0]),
    .shf_src_pass      (shf_src_pass[0]),
    .shf_src_data      (shf_src_data[0]),
    .shf_src_index     (shf_src_index[0]),
    .shf_dst_valid     (shf_dst_valid[0]),
    .shf_dst_pass      (shf_dst_pass[0]),
    .shf_dst_data      (shf_dst_data[0]),
    .ld_ret_valid      (beat_valid),
    .ld_ret_pass       (beat_pass),
    .ld_ret_reg        (beat_reg),
    .ld_ret_warp       (beat_warp),
    .ld_ret_mask       (beat_mask[3:0]),
    .ld_ret_data       (beat_data[127:0]),
    .ld_ret_done_valid (report_valid[0]),
    .ld_ret_done_bank  (report_bank[0]),
    .ld_ret_done_reg   (report_reg[0]),
    .ld_ret_done_warp  (report_warp[0]),
    .ld_ret_done_pass  (report_pass[0]),
    .lsu_op_valid      (share_valid[0]),
    .lsu_op_pass       (share_pass[0]),
    .lsu_op_kind       (share_kind[0]),
    .lsu_op_reg        (share_reg[0]),
    .lsu_op_warp       (share_warp[0]),
    .lsu_op_mask       (share_mask[0]),
    .lsu_op_data       (share_data[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:0]),
    .scan_out          (scan_out[9:0])
  );

  exu_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n[1]),
    .op_valid          (slice_op_valid[1]),
    .op_last           (slice_op_last[1]),
    .op_use_imm        (slice_op_use_imm[1]),
    .op_opcode         (slice_op_opcode[1]),
    .op_warp           (slice_op_warp[1]),
    .op_pass           (slice_op_pass[1]),
    .op_read           (slice_op_read[1]),
    .op_src_a          (slice_op_src_a[1]),
    .op_src_b          (slice_op_src_b[1]),
    .op_src_c          (slice_op_src_c[1]),
    .op_dst            (slice_op_dst[1]),
    .op_imm            (slice_op_imm[1]),
    .op_mask           (slice_op_mask[1]),
    .op_slice          (2'd1),
    .shf_src_valid     (shf_src_valid[1]),
    .shf_src_pass      (shf_src_pass[1]),
    .shf_src_data      (shf_src_data[1]),
    .shf_src_index     (shf_src_index[1]),
    .shf_dst_valid     (shf_dst_valid[1]),
    .shf_dst_pass      (shf_dst_pass[1]),
    .shf_dst_data      (shf_dst_data[1]),
    .ld_ret_valid      (beat_valid),
    .ld_ret_pass       (beat_pass),
    .ld_ret_reg        (beat_reg),
    .ld_ret_warp       (beat_warp),
    .ld_ret_mask       (beat_mask[7:4]),
    .ld_ret_data       (beat_data[255:128]),
    .ld_ret_done_valid (report_valid[1]),
    .ld_ret_done_bank  (report_bank[1]),
    .ld_ret_done_reg   (report_reg[1]),
    .ld_ret_done_warp  (report_warp[1]),
    .ld_ret_done_pass  (report_pass[1]),
    .lsu_op_valid      (share_valid[1]),
    .lsu_op_pass       (share_pass[1]),
    .lsu_op_kind       (share_kind[1]),
    .lsu_op_reg        (share_reg[1]),
    .lsu_op_warp       (share_warp[1]),
    .lsu_op_mask       (share_mask[1]),
    .lsu_op_data       (share_data[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:10]),
    .scan_out          (scan_out[19:10])
  );

  exu_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n[2]),
    .op_valid          (slice_op_valid[2]),
    .op_last           (slice_op_last[2]),
    .op_use_imm        (slice_op_use_imm[2]),
    .op_opcode         (slice_op_opcode[2]),
    .op_warp           (slice_op_warp[2]),
    .op_pass           (slice_op_pass[2]),
    .op_read           (slice_op_read[2]),
    .op_src_a          (slice_op_src_a[2]),
    .op_src_b          (slice_op_src_b[2]),
    .op_src_c          (slice_op_src_c[2]),
    .op_dst            (slice_op_dst[2]),
    .op_imm            (slice_op_imm[2]),
    .op_mask           (slice_op_mask[2]),
    .op_slice          (2'd2),
    .shf_src_valid     (shf_src_valid[2]),
    .shf_src_pass      (shf_src_pass[2]),
    .shf_src_data      (shf_src_data[2]),
    .shf_src_index     (shf_src_index[2]),
    .shf_dst_valid     (shf_dst_valid[2]),
    .shf_dst_pass      (shf_dst_pass[2]),
    .shf_dst_data      (shf_dst_data[2]),
    .ld_ret_valid      (beat_valid),
    .ld_ret_pass       (beat_pass),
    .ld_ret_reg        (beat_reg),
    .ld_ret_warp       (beat_warp),
    .ld_ret_mask       (beat_mask[11:8]),
    .ld_ret_data       (beat_data[383:256]),
    .ld_ret_done_valid (report_valid[2]),
    .ld_ret_done_bank  (report_bank[2]),
    .ld_ret_done_reg   (report_reg[2]),
    .ld_ret_done_warp  (report_warp[2]),
    .ld_ret_done_pass  (report_pass[2]),
    .lsu_op_valid      (share_valid[2]),
    .lsu_op_pass       (share_pass[2]),
    .lsu_op_kind       (share_kind[2]),
    .lsu_op_reg        (share_reg[2]),
    .lsu_op_warp       (share_warp[2]),
    .lsu_op_mask       (share_mask[2]),
    .lsu_op_data       (share_data[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[29:20]),
    .scan_out          (scan_out[29:20])
  );

  exu_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n[3]),
    .op_valid          (slice_op_valid[3]),
    .op_last           (slice_op_last[3]),
    .op_use_imm        (slice_op_use_imm[3]),
    .op_opcode         (slice_op_opcode[3]),
    .op_warp           (slice_op_warp[3]),
    .op_pass           (slice_op_pass[3]),
    .op_read           (slice_op_read[3]),
    .op_src_a          (slice_op_src_a[3]),
    .op_src_b          (slice_op_src_b[3]),
    .op_src_c          (slice_op_src_c[3]),
    .op_dst            (slice_op_dst[3]),
    .op_imm            (slice_op_imm[3]),
    .op_mask           (slice_op_mask[3]),
    .op_slice          (2'd3),
    .shf_src_valid     (shf_src_valid[3]),
    .shf_src_pass      (shf_src_pass[3]),
    .shf_src_data      (shf_src_data[3]),
    .shf_src_index     (shf_src_index[3]),
    .shf_dst_valid     (shf_dst_valid[3]),
    .shf_dst_pass      (shf_dst_pass[3]),
    .shf_dst_data      (shf_dst_data[3]),
    .ld_ret_valid      (beat_valid),
    .ld_ret_pass       (beat_pass),
    .ld_ret_reg        (beat_reg),
    .ld_ret_warp       (beat_warp),
    .ld_ret_mask       (beat_mask[15:12]),
    .ld_ret_data       (beat_data[511:384]),
    .ld_ret_done_valid (report_valid[3]),
    .ld_ret_done_bank  (report_bank[3]),
    .ld_ret_done_reg   (report_reg[3]),
    .ld_ret_done_warp  (report_warp[3]),
    .ld_ret_done_pass  (report_pass[3]),
    .lsu_op_valid      (share_valid[3]),
    .lsu_op_pass       (share_pass[3]),
    .lsu_op_kind       (share_kind[3]),
    .lsu_op_reg        (share_reg[3]),
    .lsu_op_warp       (share_warp[3]),
    .lsu_op_mask       (share_mask[3]),
    .lsu_op_data       (share_data[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:30]),
    .scan_out          (scan_out[39:30])
  );

  exu_shuffle u_shuffle (
    .clk            (clk),
    .rst_n          (shuffle_rst_n),
    .op_valid       (shuffle_op_valid),
    .op_last        (shuffle_op_last),
    .op_opcode      (shuffle_op_opcode),
    .op_pass        (shuffle_op_pass),
    .op_imm         (shuffle_op_imm),
    .shf_src0_valid (shf_src_valid[0]),
    .shf_src0_pass  (shf_src_pass[0]),
    .shf_src0_data  (shf_src_data[0]),
    .shf_src0_index (shf_src_index[0]),
    .shf_src1_valid (shf_src_valid[1]),
    .shf_src1_pass  (shf_src_pass[1]),
    .shf_src1_data  (shf_src_data[1]),
    .shf_src1_index (shf_src_index[1]),
    .shf_src2_valid (shf_src_valid[2]),
    .shf_src2_pass  (shf_src_pass[2]),
    .shf_src2_data  (shf_src_data[2]),
    .shf_src2_index (shf_src_index[2]),
    .shf_src3_valid (shf_src_valid[3]),
    .shf_src3_pass  (shf_src_pass[3]),
    .shf_src3_data  (shf_src_data[3]),
    .shf_src3_index (shf_src_index[3]),
    .shf_dst0_valid (shf_dst_valid[0]),
    .shf_dst0_pass  (shf_dst_pass[0]),
    .shf_dst0_data  (shf_dst_data[0]),
    .shf_dst1_valid (shf_dst_valid[1]),
    .shf_dst1_pass  (shf_dst_pass[1]),
    .shf_dst1_data  (shf_dst_data[1]),
    .shf_dst2_valid (shf_dst_valid[2]),
    .shf_dst2_pass  (shf_dst_pass[2]),
    .shf_dst2_data  (shf_dst_data[2]),
    .shf_dst3_valid (shf_dst_valid[3]),
    .shf_dst3_pass  (shf_dst_pass[3]),
    .shf_dst3_data  (shf_dst_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[45:40]),
    .scan_out       (scan_out[45:40])
  );

  // Top chains are stitched in layout
  logic unused_scan_in;

  assign unused_scan_in  = ^scan_in[57:46];
  assign scan_out[57:46] = '0;

endmodule
