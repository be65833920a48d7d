// Testbench state shared by the drivers, the load-store model and the test sequences
package exu_tb_pkg;

  import exu_pkg::*;
  import exu_ref_pkg::*;

  exu_ref_model model;

  // Run status
  string           test_name = "workload";
  bit              compaction = 1'b0;
  int unsigned     failures = 0;
  longint unsigned cycle = 0;
  longint unsigned last_progress = 0;

  // Clock edges for the test sequences
  event clock_rise;
  event clock_fall;
  event axi_clock_rise;
  int unsigned clock_period_ps = 909;

  // Reset pins and the phases seen by the drivers
  bit core_reset_n = 1'b0;
  bit axi_reset_n = 1'b0;
  bit core_reset = 1'b1;
  bit axi_reset = 1'b1;
  bit ports_closed = 1'b1;
  bit axi_closed = 1'b0;

  // Issue queues, drained by the issue driver in per-warp order
  bit [95:0]       issue_queue [8][$];
  bit              issue_hold = 1'b0;
  bit              issue_offer_any = 1'b0;
  int unsigned     issue_gap_percent = 0;
  int unsigned     issue_stray_percent = 0;
  int unsigned     issue_order [$];
  longint unsigned ops_accepted = 0;
  longint unsigned ops_accepted_warp [8];
  longint unsigned last_accept_cycle [8];
  longint unsigned first_accept_cycle = 0;

  // Load-store unit behaviour
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LONG, READY_STORE_BEAT} ready_mode_t;
  ready_mode_t     lsu_ready_mode = READY_ALWAYS;
  int unsigned     lsu_ready_percent = 100;
  longint unsigned store_start_cycle [8];
  int unsigned     return_delay_min = 2;
  int unsigned     return_delay_max = 12;
  int unsigned     return_long_percent = 0;
  int unsigned     return_long_min = 100;
  int unsigned     return_long_max = 300;
  int unsigned     return_gap_percent = 0;
  int unsigned     return_warp_delay [8];
  int unsigned     return_pass_delay [2];
  int              return_preferred_bank = -1;
  longint unsigned return_hold_until = 0;
  bit              lsu_hold = 1'b0;
  int              lsu_beat_budget = -1;
  bit [31:0]       lsu_memory [bit [31:0]];
  int unsigned     loads_pending = 0;
  longint unsigned return_stalls = 0;
  longint unsigned return_taken_cycle [8][32][2];
  longint unsigned lsu_discards = 0;
  int unsigned     store_holds [4];
  longint unsigned beats_checked = 0;
  longint unsigned shuffle_rows_checked = 0;
  longint unsigned shuffle_index_reads_ahead = 0;
  bit              shuffle_checker_bound = 1'b0;
  bit              partition_checkers_bound = 1'b0;
  longint unsigned reports_checked = 0;
  longint unsigned result_rows_checked = 0;
  longint unsigned flag_edges_after_reset = 0;
  longint unsigned gate_edges_checked = 0;
  longint unsigned gate_edges_closed = 0;
  bit [7:0]        warps_disabled = 8'h00;

  // Port state around resets, kept by the testbench top
  bit [7:0]        issue_ready_seen = 8'h00;
  bit              check_ports_closed = 1'b0;
  bit              waiting_for_ports = 1'b0;
  longint unsigned core_release_cycle = 0;
  longint unsigned issue_open_cycle = 0;
  longint unsigned ld_ret_open_cycle = 0;
  bit              ld_ret_open_seen = 1'b0;

  // AXI4-Lite transfers, served in order by the AXI4-Lite master
  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
  } axi_request_t;

  typedef struct {
    bit [1:0]        response;
    bit [31:0]       data;
    longint unsigned handshake_cycle;
  } axi_result_t;

  axi_request_t axi_write_requests [$];
  axi_request_t axi_read_requests [$];
  axi_result_t  axi_write_results [$];
  axi_result_t  axi_read_results [$];
  int unsigned  axi_delay_max = 2;
  int unsigned  axi_response_wait = 0;
  bit           axi_overlap = 1'b0;
  bit           axi_write_taken = 1'b0;
  bit           axi_read_taken = 1'b0;

  // Handshake outputs at the last axi_clk edge, and what was seen at the edges with axi_rst_n low
  logic [4:0]   axi_outputs_seen = 5'h0;
  int unsigned  axi_low_edges = 0;
  int unsigned  axi_low_edges_high = 0;
  int unsigned  axi_low_last_high = 0;
  bit [4:0]     axi_low_outputs_high = 5'h0;

  // Random source of the testbench, independent of the simulator's own
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'h0, seed} * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 64'h0)
      random_state = 64'h1;
  endfunction

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    random32 = random_state[63:32];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    random_range = low + random32() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    chance = (random32() % 100) < percent;
  endfunction

  function automatic void fail(string reason);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
  endfunction

  function automatic bit [95:0] make_op(int warp, bit [3:0] opcode, int dst, int src_a, int src_b,
                                        int src_c, bit use_imm, bit [31:0] imm, bit [31:0] mask);
    bit [95:0] op;
    op = 96'h0;
    op[OP_WARP_LSB +: 3] = warp[2:0];
    op[OP_OPCODE_LSB +: 4] = opcode;
    op[OP_DST_LSB +: 5] = dst[4:0];
    op[OP_SRC_A_LSB +: 5] = src_a[4:0];
    op[OP_SRC_B_LSB +: 5] = src_b[4:0];
    op[OP_SRC_C_LSB +: 5] = src_c[4:0];
    op[OP_USE_IMM] = use_imm;
    op[OP_IMM_LSB +: 32] = imm;
    op[OP_MASK_LSB +: 32] = mask;
    return op;
  endfunction

  function automatic void push_op(bit [95:0] op);
    issue_queue[op[OP_WARP_LSB +: 3]].push_back(op);
  endfunction

  // Ops offered in one fixed order across the warps, each held on the port until it transfers
  function automatic void push_in_order(bit [95:0] op);
    push_op(op);
    issue_order.push_back(op[OP_WARP_LSB +: 3]);
  endfunction

  function automatic int queued_ops();
    queued_ops = 0;
    for (int w = 0; w < 8; w++)
      queued_ops += issue_queue[w].size();
  endfunction

  function automatic int expected_beats();
    expected_beats = 0;
    for (int w = 0; w < 8; w++)
      expected_beats += model.expected[w].size();
  endfunction

  function automatic bit [31:0] lsu_load_word(bit [31:0] address);
    if (lsu_memory.exists(address))
      lsu_load_word = lsu_memory[address];
    else
      lsu_load_word = memory_default(address);
  endfunction

  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (model.undefined_reads != 0)
      fail($sformatf("testbench read %0d undefined registers", model.undefined_reads));
    $display("run %s: %0d ops, %0d operand beats checked, %0d shuffle rows timed, %0d cycles", test_name,
             ops_accepted, beats_checked, shuffle_rows_checked, cycle);
    if (partition_checkers_bound) begin
      $display("partition ports: %0d load-return reports and %0d shuffle rows checked, %0d edges after reset; clock gates: %0d of %0d edges closed",
               reports_checked, result_rows_checked, flag_edges_after_reset, gate_edges_closed, gate_edges_checked);
      if (gate_edges_checked == 0 || gate_edges_closed == 0)
        fail("clock gate checkers judged no closed edge");
      if (reports_checked == 0)
        fail("partition port checkers saw no load-return report");
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish(0);
  endfunction

endpackage
