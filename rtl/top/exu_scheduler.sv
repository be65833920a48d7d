// Warp scheduler and command sequencer.
// We pick a ready warp round-robin one op ahead of the sequencer and set its destination
// in the scoreboard at that moment, so the next pick already sees it. The picked op stays
// at the head of its warp's buffer until the sequencer sends its first command, in the
// cycle after the previous op's last one, and the rest are expanded from a small state.
// An op with no bank conflict therefore leaves every 2 cycles. A load or store that lacks only
// operand-queue room when its warp is next in turn takes a claim, and while the claim stands no
// other warp's load or store is picked, so the room it needs frees up and it keeps its turn.
module exu_scheduler (
  input  logic             clk,
  input  logic             rst_n,

  // Instruction buffer heads
  input  logic [7:0]       head_valid,
  input  logic [7:0][3:0]  head_opcode,
  input  logic [7:0][4:0]  head_dst,
  input  logic [7:0][4:0]  head_src_a,
  input  logic [7:0][4:0]  head_src_b,
  input  logic [7:0][4:0]  head_src_c,
  input  logic [7:0]       head_use_imm,
  input  logic [7:0][31:0] head_imm,
  input  logic [7:0][31:0] head_mask,
  output logic [7:0]       pop,

  input  logic [7:0]       warp_enable,

  // Scoreboard
  input  logic [7:0][31:0] pending,
  output logic [7:0]       set_warps,

  // Operand queue room
  input  logic             operand_pop,
  output logic             operand_queue_idle,

  output logic             op_issued,

  // Command issue register
  output logic             cmd_valid,
  output logic             cmd_last,
  output logic             cmd_pass,
  output logic [2:0]       cmd_read,
  output logic [2:0]       cmd_warp,
  output logic [3:0]       cmd_opcode,
  output logic [4:0]       cmd_dst,
  output logic [4:0]       cmd_src_a,
  output logic [4:0]       cmd_src_b,
  output logic [4:0]       cmd_src_c,
  output logic             cmd_use_imm,
  output logic [31:0]      cmd_imm,
  output logic [31:0]      cmd_mask
);

  import exu_pkg::*;

  localparam logic [3:0] QUEUE_BEATS = 4'd8;
  localparam logic [3:0] STORE_BEATS = 4'd4;
  localparam logic [3:0] LOAD_BEATS  = 4'd2;

  logic       staged_valid;
  logic [2:0] staged_warp;
  logic       first_command;
  logic [3:0] operand_free;

  // Source use and read schedule per head
  logic [7:0]      is_load;
  logic [7:0]      is_store;
  logic [7:0]      is_index_split;
  logic [7:0]      reads_a;
  logic [7:0]      reads_b;
  logic [7:0]      reads_c;
  logic [7:0]      writes_dst;
  logic [7:0]      has_room;
  logic [7:0]      slot_b;
  logic [7:0][1:0] slot_c;
  logic [7:0][1:0] last_slot;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic       is_alu;
      logic       is_dot;
      logic       is_mov;
      logic       is_index;
      logic [4:0] src_a;
      logic [4:0] src_b;
      logic [4:0] src_c;

      is_alu      = head_opcode[w] <= OP_MAX;
      is_dot      = head_opcode[w] == OP_DOT4 || head_opcode[w] == OP_DOT4U;
      is_mov      = head_opcode[w] == OP_MOV;
      is_load[w]  = head_opcode[w] == OP_LD;
      is_store[w] = head_opcode[w] == OP_ST;
      is_index    = head_opcode[w] == OP_SHFL && head_imm[w][13:12] == SHFL_IDX;

      reads_a[w]    = !(is_mov && head_use_imm[w]);
      reads_b[w]    = (is_alu && !head_use_imm[w]) || is_dot || is_store[w] || is_index;
      reads_c[w]    = is_dot;
      writes_dst[w] = !is_store[w];

      if (is_store[w]) begin
        has_room[w] = operand_free >= STORE_BEATS;
      end else if (is_load[w]) begin
        has_room[w] = operand_free >= LOAD_BEATS;
      end else begin
        has_room[w] = 1'b1;
      end

      // Sources a, b, c take ranks in their bank group in that order; an equal register is read once
      src_a     = head_src_a[w];
      src_b     = head_src_b[w];
      src_c     = head_src_c[w];
      slot_b[w] = src_b != src_a && src_b[1:0] == src_a[1:0];

      // An index shuffle needs its two passes on consecutive commands, so with a conflict it
      // reads b of both passes first and then a of both, like a store.
      is_index_split[w] = is_index && slot_b[w];

      if (src_c == src_a) begin
        slot_c[w] = 2'd0;
      end else if (src_c == src_b) begin
        slot_c[w] = 2'(slot_b[w]);
      end else begin
        slot_c[w] = 2'(src_c[1:0] == src_a[1:0]) + 2'(src_c[1:0] == src_b[1:0] && src_b != src_a);
      end

      if (reads_c[w]) begin
        last_slot[w] = slot_c[w] > 2'(slot_b[w]) ? slot_c[w] : 2'(slot_b[w]);
      end else if (reads_b[w] && !is_store[w]) begin
        last_slot[w] = 2'(slot_b[w]);
      end else begin
        last_slot[w] = 2'd0;
      end
    end
  end

  // Issue conditions
  logic [7:0] eligible;
  logic [7:0] room_wait;
  logic [7:0] pickable;
  logic       claim_valid;
  logic [2:0] claim_warp;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic blocked;
      logic staged;
      logic ready;
      logic held;

      blocked = (reads_a[w] && pending[w][head_src_a[w]])
             || (reads_b[w] && pending[w][head_src_b[w]])
             || (reads_c[w] && pending[w][head_src_c[w]])
             || (writes_dst[w] && pending[w][head_dst[w]]);

      // The staged op is still the head of its warp until it starts
      staged = staged_valid && staged_warp == 3'(w);

      ready        = head_valid[w] && warp_enable[w] && !blocked && !staged;
      eligible[w]  = ready && has_room[w];
      room_wait[w] = ready && !has_room[w];

      // Another warp's claim holds back loads and stores
      held        = claim_valid && claim_warp != 3'(w) && (is_load[w] || is_store[w]);
      pickable[w] = eligible[w] && !held;
    end
  end

  // Round-robin pick, starting after the last warp picked
  logic       pick;
  logic [2:0] last_pick;
  logic [7:0] after_last;
  logic [7:0] candidates;
  logic [7:0] grant;
  logic [2:0] grant_warp;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      after_last[w] = 3'(w) > last_pick;
    end
  end

  assign candidates = (pickable & after_last) != '0 ? pickable & after_last : pickable;
  assign grant      = candidates & ~(candidates - 8'd1);

  always_comb begin
    grant_warp = 3'd0;
    for (int w = 0; w < 8; w++) begin
      if (grant[w]) begin
        grant_warp = 3'(w);
      end
    end
  end

  assign pick = (!staged_valid || first_command) && pickable != '0;

  // Room claim: the first warp in turn among those that can go or lack only room
  logic [7:0] waiting;
  logic [7:0] turn_candidates;
  logic [7:0] first_in_turn;
  logic [2:0] first_warp;

  assign waiting         = eligible | room_wait;
  assign turn_candidates = (waiting & after_last) != '0 ? waiting & after_last : waiting;
  assign first_in_turn   = turn_candidates & ~(turn_candidates - 8'd1);

  always_comb begin
    first_warp = 3'd0;
    for (int w = 0; w < 8; w++) begin
      if (first_in_turn[w]) begin
        first_warp = 3'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      claim_warp  <= 3'd0;
    end else if (claim_valid) begin
      if ((pick && grant_warp == claim_warp) || !waiting[claim_warp]) begin
        claim_valid <= 1'b0;
      end
    end else if ((first_in_turn & room_wait) != '0) begin
      claim_valid <= 1'b1;
      claim_warp  <= first_warp;
    end
  end

  // Picked op
  logic       picked_load;
  logic       picked_store;
  logic       picked_index_split;
  logic       picked_reads_a;
  logic       picked_reads_b;
  logic       picked_reads_c;
  logic       picked_slot_b;
  logic [1:0] picked_slot_c;
  logic [1:0] picked_last_slot;

  always_comb begin
    picked_slot_c    = '0;
    picked_last_slot = '0;
    for (int w = 0; w < 8; w++) begin
      picked_slot_c    = picked_slot_c | (grant[w] ? slot_c[w] : 2'd0);
      picked_last_slot = picked_last_slot | (grant[w] ? last_slot[w] : 2'd0);
    end
  end

  assign picked_load    = (grant & is_load) != '0;
  assign picked_store   = (grant & is_store) != '0;
  assign picked_index_split = (grant & is_index_split) != '0;
  assign picked_reads_a = (grant & reads_a) != '0;
  assign picked_reads_b = (grant & reads_b & ~is_store) != '0;
  assign picked_reads_c = (grant & reads_c) != '0;
  assign picked_slot_b  = (grant & slot_b) != '0;

  assign set_warps = pick ? grant & writes_dst : 8'd0;

  // Staged warp and its read schedule
  logic       staged_store;
  logic       staged_index_split;
  logic       staged_reads_a;
  logic       staged_reads_b;
  logic       staged_reads_c;
  logic       staged_slot_b;
  logic [1:0] staged_slot_c;
  logic [1:0] staged_last_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_warp  <= 3'd0;
      last_pick    <= 3'd7;
    end else begin
      if (pick) begin
        staged_valid <= 1'b1;
        staged_warp  <= grant_warp;
        last_pick    <= grant_warp;
      end else if (first_command) begin
        staged_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      staged_store     <= picked_store;
      staged_index_split <= picked_index_split;
      staged_reads_a   <= picked_reads_a;
      staged_reads_b   <= picked_reads_b;
      staged_reads_c   <= picked_reads_c;
      staged_slot_b    <= picked_slot_b;
      staged_slot_c    <= picked_slot_c;
      staged_last_slot <= picked_last_slot;
    end
  end

  // Operand queue room, counting beats of ops picked but not yet popped
  logic [3:0] reserved_beats;

  always_comb begin
    reserved_beats = 4'd0;
    if (pick && picked_load) begin
      reserved_beats = LOAD_BEATS;
    end
    if (pick && picked_store) begin
      reserved_beats = STORE_BEATS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_free <= QUEUE_BEATS;
    end else begin
      operand_free <= operand_free - reserved_beats + 4'(operand_pop);
    end
  end

  assign operand_queue_idle = operand_free == QUEUE_BEATS;

  // Sequencer state for the commands after the first
  logic       active;
  logic       active_store;
  logic       active_index_split;
  logic       active_pass;
  logic [1:0] active_step;
  logic       active_reads_a;
  logic       active_reads_b;
  logic       active_reads_c;
  logic       active_slot_b;
  logic [1:0] active_slot_c;
  logic [1:0] active_last_slot;

  assign first_command = staged_valid && !active;
  assign op_issued     = first_command;

  always_comb begin
    pop = 8'd0;
    pop[staged_warp] = first_command;
  end

  logic       next_last;
  logic       next_pass;
  logic [2:0] next_read;
  logic       final_command;

  always_comb begin
    if (first_command) begin
      next_pass     = 1'b0;
      next_last     = staged_store || staged_last_slot == 2'd0;
      next_read[0]  = (staged_reads_a || staged_store) && !staged_index_split;
      next_read[1]  = (staged_reads_b && !staged_slot_b) || staged_index_split;
      next_read[2]  = staged_reads_c && staged_slot_c == 2'd0;
      final_command = 1'b0;
    end else if (active_store) begin
      // Store: address pass 0, address pass 1, data pass 0, data pass 1
      next_pass     = active_step[0];
      next_last     = 1'b1;
      next_read[0]  = !active_step[1];
      next_read[1]  = active_step[1];
      next_read[2]  = 1'b0;
      final_command = active_step == 2'd3;
    end else if (active_index_split) begin
      // Index shuffle: index pass 0, index pass 1, data pass 0, data pass 1
      next_pass     = active_step[0];
      next_last     = active_step[1];
      next_read[0]  = active_step[1];
      next_read[1]  = !active_step[1];
      next_read[2]  = 1'b0;
      final_command = active_step == 2'd3;
    end else begin
      next_pass     = active_pass;
      next_last     = active_step == active_last_slot;
      next_read[0]  = active_reads_a && active_step == 2'd0;
      next_read[1]  = active_reads_b && active_step == 2'(active_slot_b);
      next_read[2]  = active_reads_c && active_step == active_slot_c;
      final_command = next_last && active_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (first_command) begin
      active <= 1'b1;
    end else if (final_command) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_command) begin
      active_store     <= staged_store;
      active_index_split <= staged_index_split;
      active_reads_a   <= staged_reads_a;
      active_reads_b   <= staged_reads_b;
      active_reads_c   <= staged_reads_c;
      active_slot_b    <= staged_slot_b;
      active_slot_c    <= staged_slot_c;
      active_last_slot <= staged_last_slot;
      if (staged_store || staged_last_slot != 2'd0) begin
        active_pass <= 1'b0;
        active_step <= 2'd1;
      end else begin
        active_pass <= 1'b1;
        active_step <= 2'd0;
      end
    end else if (active) begin
      if (active_store || active_index_split || !next_last) begin
        active_step <= active_step + 2'd1;
      end else begin
        active_pass <= 1'b1;
        active_step <= 2'd0;
      end
    end
  end

  // Command issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= first_command || active;
    end
  end

  always_ff @(posedge clk) begin
    cmd_last <= next_last;
    cmd_pass <= next_pass;
    cmd_read <= next_read;
    if (first_command) begin
      cmd_warp    <= staged_warp;
      cmd_opcode  <= head_opcode[staged_warp];
      cmd_dst     <= head_dst[staged_warp];
      cmd_src_a   <= head_src_a[staged_warp];
      cmd_src_b   <= head_src_b[staged_warp];
      cmd_src_c   <= head_src_c[staged_warp];
      cmd_use_imm <= head_use_imm[staged_warp];
      cmd_imm     <= head_imm[staged_warp];
      cmd_mask    <= head_mask[staged_warp];
    end
  end

endmodule
