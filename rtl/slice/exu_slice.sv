// Lane slice: threads 8s to 8s+7 of every warp on four lanes, in two passes.
// A command from the spine reads up to one row from each of the four banks, and the
// rows gather in one of two operand collectors. After a pass's last command the lanes
// execute it, and the result is written to its bank seven edges after the command.
// Shuffle sources and indices and load-store operands leave straight from the bank outputs, shuffle results
// come back into a write register, and load returns wait in per-bank queues.
module exu_slice (
  input  logic         clk,
  input  logic         rst_n,

  // Pass commands from the top spine
  input  logic         op_valid,
  input  logic         op_last,
  input  logic         op_use_imm,
  input  logic [3:0]   op_opcode,
  input  logic [2:0]   op_warp,
  input  logic [1:0]   op_pass,
  input  logic [2:0]   op_read,
  input  logic [4:0]   op_src_a,
  input  logic [4:0]   op_src_b,
  input  logic [4:0]   op_src_c,
  input  logic [4:0]   op_dst,
  input  logic [31:0]  op_imm,
  input  logic [31:0]  op_mask,
  input  logic [1:0]   op_slice,

  // Shuffle exchange
  output logic         shf_src_valid,
  output logic         shf_src_pass,
  output logic [127:0] shf_src_data,
  output logic [19:0]  shf_src_index,
  input  logic         shf_dst_valid,
  input  logic         shf_dst_pass,
  input  logic [127:0] shf_dst_data,

  // Load return share
  input  logic         ld_ret_valid,
  input  logic         ld_ret_pass,
  input  logic [4:0]   ld_ret_reg,
  input  logic [2:0]   ld_ret_warp,
  input  logic [3:0]   ld_ret_mask,
  input  logic [127:0] ld_ret_data,
  output logic         ld_ret_done_valid,
  output logic [1:0]   ld_ret_done_bank,
  output logic [4:0]   ld_ret_done_reg,
  output logic [2:0]   ld_ret_done_warp,
  output logic         ld_ret_done_pass,

  // Operand port share
  output logic         lsu_op_valid,
  output logic         lsu_op_pass,
  output logic [1:0]   lsu_op_kind,
  output logic [4:0]   lsu_op_reg,
  output logic [2:0]   lsu_op_warp,
  output logic [3:0]   lsu_op_mask,
  output logic [127:0] lsu_op_data,

  // Scan
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  import exu_pkg::*;

  // Input port registers
  logic         reset_n_q;
  logic         op_valid_q;
  logic         op_last_q;
  logic         op_use_imm_q;
  logic [3:0]   op_opcode_q;
  logic [2:0]   op_warp_q;
  logic [1:0]   op_pass_q;
  logic [2:0]   op_read_q;
  logic [4:0]   op_src_a_q;
  logic [4:0]   op_src_b_q;
  logic [4:0]   op_src_c_q;
  logic [4:0]   op_dst_q;
  logic [31:0]  op_imm_q;
  logic [31:0]  op_mask_q;
  logic [1:0]   slice_q;
  logic         shf_dst_valid_q;
  logic [127:0] shf_dst_data_q;
  logic         ld_ret_valid_q;
  logic         ld_ret_pass_q;
  logic [4:0]   ld_ret_reg_q;
  logic [2:0]   ld_ret_warp_q;
  logic [3:0]   ld_ret_mask_q;
  logic [127:0] ld_ret_data_q;

  // Clocks
  logic       core_enable;
  logic       core_clk;
  logic [3:0] lane_enable;
  logic [3:0] lane_clk;

  // Command decode
  logic            half;
  logic [3:0]      pass_threads;
  logic [1:0]      bank_a;
  logic [1:0]      bank_b;
  logic [1:0]      bank_c;
  logic [6:0]      row_a;
  logic [6:0]      row_b;
  logic [6:0]      row_c;
  logic            same_ab;
  logic            same_ac;
  logic            same_bc;
  logic [2:0]      capture;
  logic [3:0]      read_enable;
  logic [3:0][6:0] read_row;
  logic            collector_next;

  // RD stage
  logic        rd_valid;
  logic        rd_last;
  logic [3:0]  rd_opcode;
  logic        rd_use_imm;
  logic [2:0]  rd_warp;
  logic        rd_half;
  logic [4:0]  rd_dst;
  logic [4:0]  rd_src_b;
  logic [31:0] rd_imm;
  logic [3:0]  rd_threads;
  logic        rd_read_b;
  logic [2:0]  rd_capture;
  logic [1:0]  rd_bank_a;
  logic [1:0]  rd_bank_b;
  logic [1:0]  rd_bank_c;
  logic        rd_collector;
  logic        rd_lane_op;
  logic        rd_shuffle;
  logic        rd_load;
  logic        rd_store;
  logic        rd_memory;
  logic        rd_alu;
  logic        rd_dot;
  logic        rd_imm_for_a;
  logic        rd_imm_for_b;
  logic        rd_subtract;
  logic [7:0]  rd_result_select;

  // Bank outputs and selected rows
  logic [3:0][127:0] bank_rows;
  logic [127:0]      selected_a;
  logic [127:0]      selected_b;
  logic [19:0]       selected_index;
  logic [1:0][19:0]  held_index;
  logic [1:0][127:0] collected_a;
  logic [1:0][127:0] collected_b;
  logic [1:0][127:0] collected_c;

  // OC stage, pass of the lanes
  logic            oc_valid;
  logic            oc_lane;
  logic [31:0]     oc_imm;
  logic            oc_dot_signed;
  logic [3:0][2:0] oc_select_a;
  logic [3:0][2:0] oc_select_b;
  logic [3:0][1:0] oc_select_dot;
  logic [3:0]      oc_subtract;
  logic [3:0]      oc_shift_left;
  logic [3:0]      oc_shift_arithmetic;
  logic [3:0][7:0] oc_result_select;
  logic [3:0]      oc_threads;
  logic [1:0]      oc_bank;
  logic [6:0]      oc_row;

  // Write control, EX1 to WB
  logic             ex1_valid;
  logic             ex1_lane;
  logic [3:0]       ex1_threads;
  logic [1:0]       ex1_bank;
  logic [6:0]       ex1_row;
  logic             ex2_valid;
  logic             ex2_lane;
  logic [3:0]       ex2_threads;
  logic [1:0]       ex2_bank;
  logic [6:0]       ex2_row;
  logic             ex3_valid;
  logic             ex3_lane;
  logic [3:0]       ex3_threads;
  logic [1:0]       ex3_bank;
  logic [6:0]       ex3_row;
  logic             wb_valid;
  logic             wb_lane;
  logic [3:0]       wb_threads;
  logic [3:0]       pipeline_threads;
  logic [1:0]       wb_bank;
  logic [6:0]       wb_row;
  logic [3:0][31:0] lane_result;
  logic [127:0]     wb_data;
  logic [127:0]     pipeline_data;

  // Bank write ports
  logic [3:0]        pipeline_target;
  logic [3:0]        write_enable;
  logic [3:0][6:0]   write_row;
  logic [3:0][127:0] write_data;
  logic [3:0][3:0]   write_threads;

  // Load return
  logic [1:0]        load_bank;
  logic [3:0]        load_push;
  logic [3:0]        load_valid;
  logic [3:0][4:0]   load_register;
  logic [3:0][2:0]   load_warp;
  logic [3:0]        load_pass;
  logic [3:0][3:0]   load_threads;
  logic [3:0][127:0] load_data;
  logic [3:0]        load_eligible;
  logic [3:0]        load_grant;
  logic              grant_found;
  logic [1:0]        grant_bank;
  logic [1:0]        load_turn;
  logic              written_valid;
  logic [1:0]        written_bank;
  logic [4:0]        written_register;
  logic [2:0]        written_warp;
  logic              written_pass;

  // Reset port register
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Command and load-return port registers
  // These sit on the free-running clock, because nothing inside knows of a transfer
  // before it has landed here.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      op_valid_q     <= 1'b0;
      ld_ret_valid_q <= 1'b0;
    end else begin
      op_valid_q     <= op_valid;
      ld_ret_valid_q <= ld_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_last_q     <= op_last;
    op_use_imm_q  <= op_use_imm;
    op_opcode_q   <= op_opcode;
    op_warp_q     <= op_warp;
    op_pass_q     <= op_pass;
    op_read_q     <= op_read;
    op_src_a_q    <= op_src_a;
    op_src_b_q    <= op_src_b;
    op_src_c_q    <= op_src_c;
    op_dst_q      <= op_dst;
    op_imm_q      <= op_imm;
    op_mask_q     <= op_mask;
    slice_q       <= op_slice;
    ld_ret_pass_q <= ld_ret_pass;
    ld_ret_reg_q  <= ld_ret_reg;
    ld_ret_warp_q <= ld_ret_warp;
    ld_ret_mask_q <= ld_ret_mask;
    ld_ret_data_q <= ld_ret_data;
  end

  // Root clock gate
  assign core_enable = !reset_n_q
                     | op_valid_q
                     | ld_ret_valid_q
                     | rd_valid
                     | oc_valid
                     | ex1_valid
                     | ex2_valid
                     | ex3_valid
                     | wb_valid
                     | shf_src_valid
                     | lsu_op_valid
                     | (|load_valid)
                     | written_valid
                     | ld_ret_done_valid;

  exu_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // Shuffle result port register
  // It is the write register of a shuffle pass and loads at the edge where that pass's
  // write control reaches WB. The write takes its register, warp, pass and threads from
  // that control, and only a row that the shuffle unit marks valid is written.
  always_ff @(posedge core_clk) begin
    shf_dst_valid_q <= shf_dst_valid;
    shf_dst_data_q  <= shf_dst_data;
  end

  // Command decode
  assign half         = op_pass_q[0];
  assign pass_threads = op_mask_q[{slice_q, half, 2'b00} +: 4];

  assign bank_a = bank_of(op_src_a_q, op_warp_q, half);
  assign bank_b = bank_of(op_src_b_q, op_warp_q, half);
  assign bank_c = bank_of(op_src_c_q, op_warp_q, half);
  assign row_a  = row_of(op_src_a_q, op_warp_q);
  assign row_b  = row_of(op_src_b_q, op_warp_q);
  assign row_c  = row_of(op_src_c_q, op_warp_q);

  // A source equal to one that the command reads is captured along with it, so a
  // repeated register may be named once in op_read.
  assign same_ab = op_src_a_q == op_src_b_q;
  assign same_ac = op_src_a_q == op_src_c_q;
  assign same_bc = op_src_b_q == op_src_c_q;

  assign capture[0] = op_read_q[0] | (op_read_q[1] & same_ab) | (op_read_q[2] & same_ac);
  assign capture[1] = op_read_q[1] | (op_read_q[0] & same_ab) | (op_read_q[2] & same_bc);
  assign capture[2] = op_read_q[2] | (op_read_q[0] & same_ac) | (op_read_q[1] & same_bc);

  // Bank read addresses
  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    logic hit_a;
    logic hit_b;
    logic hit_c;

    assign hit_a = op_read_q[0] & (bank_a == 2'(bank));
    assign hit_b = op_read_q[1] & (bank_b == 2'(bank));
    assign hit_c = op_read_q[2] & (bank_c == 2'(bank));

    assign read_enable[bank] = op_valid_q & (hit_a | hit_b | hit_c);
    assign read_row[bank]    = hit_a ? row_a : (hit_b ? row_b : row_c);
  end

  // RD stage
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      rd_valid       <= 1'b0;
      collector_next <= 1'b0;
    end else begin
      rd_valid <= op_valid_q;
      if (op_valid_q && op_last_q)
        collector_next <= !collector_next;
    end
  end

  always_ff @(posedge core_clk) begin
    rd_last      <= op_last_q;
    rd_opcode    <= op_opcode_q;
    rd_use_imm   <= op_use_imm_q;
    rd_warp      <= op_warp_q;
    rd_half      <= half;
    rd_dst       <= op_dst_q;
    rd_src_b     <= op_src_b_q;
    rd_imm       <= op_imm_q;
    rd_threads   <= pass_threads;
    rd_read_b    <= op_read_q[1];
    rd_capture   <= capture;
    rd_bank_a    <= bank_a;
    rd_bank_b    <= bank_b;
    rd_bank_c    <= bank_c;
    rd_collector <= collector_next;
  end

  assign rd_lane_op = rd_opcode <= OP_DOT4U;
  assign rd_shuffle = rd_opcode == OP_SHFL;
  assign rd_load    = rd_opcode == OP_LD;
  assign rd_store   = rd_opcode == OP_ST;
  assign rd_memory  = rd_load | rd_store;
  assign rd_alu     = rd_opcode <= OP_MOV;
  assign rd_dot     = (rd_opcode == OP_DOT4) | (rd_opcode == OP_DOT4U);

  assign rd_imm_for_a = rd_use_imm & (rd_opcode == OP_MOV);
  assign rd_imm_for_b = rd_use_imm & (rd_opcode < OP_MOV);
  assign rd_subtract  = (rd_opcode == OP_SUB) | (rd_opcode == OP_MIN) | (rd_opcode == OP_MAX);

  // ALU result select
  always_comb begin
    rd_result_select = 8'd0;
    case (rd_opcode)
      OP_ADD:  rd_result_select[0] = 1'b1;
      OP_SUB:  rd_result_select[0] = 1'b1;
      OP_AND:  rd_result_select[1] = 1'b1;
      OP_OR:   rd_result_select[2] = 1'b1;
      OP_XOR:  rd_result_select[3] = 1'b1;
      OP_SHL:  rd_result_select[4] = 1'b1;
      OP_SHR:  rd_result_select[4] = 1'b1;
      OP_SRA:  rd_result_select[4] = 1'b1;
      OP_MIN:  rd_result_select[5] = 1'b1;
      OP_MAX:  rd_result_select[6] = 1'b1;
      OP_MOV:  rd_result_select[7] = 1'b1;
      default: rd_result_select = 8'd0;
    endcase
  end

  // Operand collectors
  exu_collector u_collector (
    .clk               (core_clk),
    .bank_rows         (bank_rows),
    .bank_a            (rd_bank_a),
    .bank_b            (rd_bank_b),
    .bank_c            (rd_bank_c),
    .capture_valid     (rd_valid),
    .capture           (rd_capture),
    .capture_collector (rd_collector),
    .row_a             (selected_a),
    .row_b             (selected_b),
    .collected_a       (collected_a),
    .collected_b       (collected_b),
    .collected_c       (collected_c)
  );

  // Index shuffle source indices, bits 4:0 of each thread of row b
  for (genvar position = 0; position < 4; position++) begin : g_index
    assign selected_index[5 * position +: 5] = selected_b[32 * position +: 5];
  end

  // An index shuffle whose a and b share a bank reads b of both passes ahead of a, in commands
  // that are not marked last, so each half's index waits here for its data row.
  always_ff @(posedge core_clk) begin
    if (rd_valid && rd_shuffle && !rd_last && rd_read_b)
      held_index[rd_half] <= selected_index;
  end

  // Shuffle source port register
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      shf_src_valid <= 1'b0;
      shf_src_pass  <= 1'b0;
    end else begin
      shf_src_valid <= rd_valid & rd_shuffle & rd_last;
      if (rd_valid && rd_shuffle && rd_last)
        shf_src_pass <= rd_half;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_valid && rd_shuffle && rd_last) begin
      shf_src_data  <= selected_a;
      shf_src_index <= rd_read_b ? selected_index : held_index[rd_half];
    end
  end

  // Operand port register
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      lsu_op_valid <= 1'b0;
      lsu_op_pass  <= 1'b0;
      lsu_op_kind  <= LSU_LOAD_ADDR;
      lsu_op_reg   <= 5'd0;
      lsu_op_warp  <= 3'd0;
      lsu_op_mask  <= 4'd0;
    end else begin
      lsu_op_valid <= rd_valid & rd_memory;
      if (rd_valid && rd_memory) begin
        lsu_op_pass <= rd_half;
        lsu_op_kind <= rd_load ? LSU_LOAD_ADDR : (rd_read_b ? LSU_STORE_DATA : LSU_STORE_ADDR);
        lsu_op_reg  <= rd_load ? rd_dst : rd_src_b;
        lsu_op_warp <= rd_warp;
        lsu_op_mask <= rd_threads;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_valid && rd_memory)
      lsu_op_data <= (rd_store && rd_read_b) ? selected_b : selected_a;
  end

  // OC stage
  always_ff @(posedge core_clk) begin
    if (!reset_n_q)
      oc_valid <= 1'b0;
    else
      oc_valid <= rd_valid & rd_last & (rd_lane_op | rd_shuffle);
  end

  always_ff @(posedge core_clk) begin
    oc_lane       <= rd_lane_op;
    oc_imm        <= rd_imm;
    oc_dot_signed <= rd_opcode == OP_DOT4;
    oc_threads    <= rd_threads;
    oc_bank       <= bank_of(rd_dst, rd_warp, rd_half);
    oc_row        <= row_of(rd_dst, rd_warp);
  end

  // Lane controls
  // Each lane gets its own one-hot selects and ALU controls, cleared when its thread is
  // inactive, so the collector-to-lane path starts with one AND-OR level, the ALU needs
  // no decode, and idle lanes see no toggles.
  for (genvar lane = 0; lane < 4; lane++) begin : g_control
    logic active;
    logic use_0;
    logic use_1;

    assign active = rd_threads[lane];
    assign use_0  = active & !rd_collector;
    assign use_1  = active & rd_collector;

    always_ff @(posedge core_clk) begin
      oc_select_a[lane]         <= {active & rd_alu & rd_imm_for_a,
                                    use_1 & rd_alu & !rd_imm_for_a,
                                    use_0 & rd_alu & !rd_imm_for_a};
      oc_select_b[lane]         <= {active & rd_alu & rd_imm_for_b,
                                    use_1 & rd_alu & !rd_imm_for_b,
                                    use_0 & rd_alu & !rd_imm_for_b};
      oc_select_dot[lane]       <= {use_1 & rd_dot, use_0 & rd_dot};
      oc_subtract[lane]         <= active & rd_subtract;
      oc_shift_left[lane]       <= active & (rd_opcode == OP_SHL);
      oc_shift_arithmetic[lane] <= active & (rd_opcode == OP_SRA);
      oc_result_select[lane]    <= {8{active}} & rd_result_select;
    end
  end

  // Lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_enable[lane] = !reset_n_q
                             | (oc_valid & oc_lane & oc_threads[lane])
                             | (ex1_valid & ex1_lane & ex1_threads[lane])
                             | (ex2_valid & ex2_lane & ex2_threads[lane]);

    exu_clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (lane_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    exu_lane u_lane (
      .clk              (lane_clk[lane]),
      .subtract         (oc_subtract[lane]),
      .shift_left       (oc_shift_left[lane]),
      .shift_arithmetic (oc_shift_arithmetic[lane]),
      .result_select    (oc_result_select[lane]),
      .imm              (oc_imm),
      .select_dot       (oc_select_dot[lane]),
      .select_a         (oc_select_a[lane]),
      .select_b         (oc_select_b[lane]),
      .dot_signed       (oc_dot_signed),
      .collected_a      ({collected_a[1][32*lane +: 32], collected_a[0][32*lane +: 32]}),
      .collected_b      ({collected_b[1][32*lane +: 32], collected_b[0][32*lane +: 32]}),
      .collected_c      ({collected_c[1][32*lane +: 32], collected_c[0][32*lane +: 32]}),
      .result           (lane_result[lane])
    );
  end

  // Write control, EX1 to WB
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      ex1_valid <= 1'b0;
      ex2_valid <= 1'b0;
      ex3_valid <= 1'b0;
      wb_valid  <= 1'b0;
    end else begin
      ex1_valid <= oc_valid;
      ex2_valid <= ex1_valid;
      ex3_valid <= ex2_valid;
      wb_valid  <= ex3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ex1_lane    <= oc_lane;
    ex1_threads <= oc_threads;
    ex1_bank    <= oc_bank;
    ex1_row     <= oc_row;
    ex2_lane    <= ex1_lane;
    ex2_threads <= ex1_threads;
    ex2_bank    <= ex1_bank;
    ex2_row     <= ex1_row;
    ex3_lane    <= ex2_lane;
    ex3_threads <= ex2_threads;
    ex3_bank    <= ex2_bank;
    ex3_row     <= ex2_row;
    wb_lane     <= ex3_lane;
    wb_threads  <= ex3_threads;
    wb_bank     <= ex3_bank;
    wb_row      <= ex3_row;
    wb_data     <= lane_result;
  end

  // Shuffle passes write the shuffle result port register instead of the lanes' result.
  assign pipeline_data    = wb_lane ? wb_data : shf_dst_data_q;
  assign pipeline_threads = (wb_lane || shf_dst_valid_q) ? wb_threads : 4'b0000;

  // Load-return queues
  assign load_bank = bank_of(ld_ret_reg_q, ld_ret_warp_q, ld_ret_pass_q);

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    assign load_push[bank] = ld_ret_valid_q & (load_bank == 2'(bank));

    exu_load_queue u_queue (
      .clk           (core_clk),
      .reset_n       (reset_n_q),
      .arrival       (ld_ret_valid_q),
      .push          (load_push[bank]),
      .push_register (ld_ret_reg_q),
      .push_warp     (ld_ret_warp_q),
      .push_pass     (ld_ret_pass_q),
      .push_threads  (ld_ret_mask_q),
      .push_data     (ld_ret_data_q),
      .pop           (load_grant[bank]),
      .head_valid    (load_valid[bank]),
      .head_register (load_register[bank]),
      .head_warp     (load_warp[bank]),
      .head_pass     (load_pass[bank]),
      .head_threads  (load_threads[bank]),
      .head_data     (load_data[bank])
    );
  end

  // Load-return write grant
  // One queue head is written per edge, because the done port reports one entry at a
  // time. The choice depends only on state that every slice shares, so all four slices'
  // queues stay in lockstep. Banks take turns, starting after the last one granted.
  for (genvar bank = 0; bank < 4; bank++) begin : g_eligible
    assign pipeline_target[bank] = wb_valid & (wb_bank == 2'(bank));
    assign load_eligible[bank]   = load_valid[bank] & !pipeline_target[bank];
  end

  always_comb begin
    grant_found = 1'b0;
    grant_bank  = load_turn;
    for (int offset = 0; offset < 4; offset++) begin
      if (!grant_found && load_eligible[load_turn + 2'(offset)]) begin
        grant_found = 1'b1;
        grant_bank  = load_turn + 2'(offset);
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_grant
    assign load_grant[bank] = grant_found & (grant_bank == 2'(bank));
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q)
      load_turn <= 2'd0;
    else if (grant_found)
      load_turn <= grant_bank + 2'd1;
  end

  // Load-return done report, one edge after the bank write
  always_ff @(posedge core_clk) begin
    if (!reset_n_q)
      written_valid <= 1'b0;
    else
      written_valid <= grant_found;
  end

  always_ff @(posedge core_clk) begin
    written_bank     <= grant_bank;
    written_register <= load_register[grant_bank];
    written_warp     <= load_warp[grant_bank];
    written_pass     <= load_pass[grant_bank];
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      ld_ret_done_valid <= 1'b0;
      ld_ret_done_bank  <= 2'd0;
      ld_ret_done_reg   <= 5'd0;
      ld_ret_done_warp  <= 3'd0;
      ld_ret_done_pass  <= 1'b0;
    end else begin
      ld_ret_done_valid <= written_valid;
      if (written_valid) begin
        ld_ret_done_bank <= written_bank;
        ld_ret_done_reg  <= written_register;
        ld_ret_done_warp <= written_warp;
        ld_ret_done_pass <= written_pass;
      end
    end
  end

  // Banks and their write ports
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign write_enable[bank]  = pipeline_target[bank] | load_grant[bank];
    assign write_row[bank]     = pipeline_target[bank] ? wb_row : row_of(load_register[bank], load_warp[bank]);
    assign write_data[bank]    = pipeline_target[bank] ? pipeline_data : load_data[bank];
    assign write_threads[bank] = pipeline_target[bank] ? pipeline_threads : load_threads[bank];

    exu_bank u_bank (
      .clk           (core_clk),
      .read_enable   (read_enable[bank]),
      .read_row      (read_row[bank]),
      .read_data     (bank_rows[bank]),
      .write_enable  (write_enable[bank]),
      .write_row     (write_row[bank]),
      .write_data    (write_data[bank]),
      .write_threads (write_threads[bank])
    );
  end

  // Scan chains are stitched after placement.
  assign scan_out = 10'd0;

endmodule
