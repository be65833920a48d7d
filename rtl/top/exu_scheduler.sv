// Warp scheduler and command sequencer.
// We pick a ready warp round-robin one op ahead of the sequencer and set its destination
// in the scoreboard at that moment, so the next pick already sees it. The picked op stays
// at the head of its warp's buffer until the sequencer sends its first command, in the
// cycle after the previous op's last one, and the rest are expanded from a small state.
// An op with no bank conflict therefore leaves every 2 cycles.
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
  output logic             set_valid,
  output logic [2:0]       set_warp,
  output logic [4:0]       set_register,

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

  localparam logic [2:0] OPERAND_BEATS = 3'd4;

  logic       staged_valid;
  logic [2:0] staged_warp;
  logic       first_command;
  logic [2:0] operand_free;

  // Source use per head
  logic [7:0] reads_a;
  logic [7:0] reads_b;
  logic [7:0] reads_c;
  logic [7:0] writes_dst;
  logic [7:0] has_room;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic is_alu;
      logic is_dot;
      logic is_mov;
      logic is_load;
      logic is_store;

      is_alu   = head_opcode[w] <= OP_MAX;
      is_dot   = head_opcode[w] == OP_DOT4 || head_opcode[w] == OP_DOT4U;
      is_mov   = head_opcode[w] == OP_MOV;
      is_load  = head_opcode[w] == OP_LD;
      is_store = head_opcode[w] == OP_ST;

      reads_a[w]    = !(is_mov && head_use_imm[w]);
      reads_b[w]    = (is_alu && !head_use_imm[w]) || is_dot || is_store;
      reads_c[w]    = is_dot;
      writes_dst[w] = !is_store;

      if (is_store) begin
        has_room[w] = operand_free == OPERAND_BEATS;
      end else if (is_load) begin
        has_room[w] = operand_free >= 3'd2;
      end else begin
        has_room[w] = 1'b1;
      end
    end
  end

  // Issue conditions
  logic [7:0] eligible;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic blocked;
      logic staged;

      blocked = (reads_a[w] && pending[w][head_src_a[w]])
             || (reads_b[w] && pending[w][head_src_b[w]])
             || (reads_c[w] && pending[w][head_src_c[w]])
             || (writes_dst[w] && pending[w][head_dst[w]]);

      // The staged op is still the head of its warp until it starts
      staged = staged_valid && staged_warp == 3'(w);

      eligible[w] = head_valid[w] && warp_enable[w] && has_room[w] && !blocked && !staged;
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

  assign candidates = (eligible & after_last) != '0 ? eligible & after_last : eligible;
  assign grant      = candidates & ~(candidates - 8'd1);

  always_comb begin
    grant_warp = 3'd0;
    for (int w = 0; w < 8; w++) begin
      if (grant[w]) begin
        grant_warp = 3'(w);
      end
    end
  end

  assign pick = (!staged_valid || first_command) && eligible != '0;

  // Picked op
  logic [3:0] picked_opcode;
  logic [4:0] picked_dst;
  logic       picked_writes;

  always_comb begin
    picked_opcode = '0;
    picked_dst    = '0;
    picked_writes = 1'b0;
    for (int w = 0; w < 8; w++) begin
      if (grant[w]) begin
        picked_opcode = picked_opcode | head_opcode[w];
        picked_dst    = picked_dst | head_dst[w];
        picked_writes = picked_writes | writes_dst[w];
      end
    end
  end

  assign set_valid    = pick && picked_writes;
  assign set_warp     = grant_warp;
  assign set_register = picked_dst;

  // Staged warp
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

  // Operand queue room, counting beats of ops picked but not yet popped
  logic [2:0] reserved_beats;

  always_comb begin
    reserved_beats = 3'd0;
    if (pick && picked_opcode == OP_LD) begin
      reserved_beats = 3'd2;
    end
    if (pick && picked_opcode == OP_ST) begin
      reserved_beats = OPERAND_BEATS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_free <= OPERAND_BEATS;
    end else begin
      operand_free <= operand_free - reserved_beats + 3'(operand_pop);
    end
  end

  assign operand_queue_idle = operand_free == OPERAND_BEATS;

  // Head of the staged warp
  logic [3:0]  staged_opcode;
  logic [4:0]  staged_src_a;
  logic [4:0]  staged_src_b;
  logic [4:0]  staged_src_c;
  logic        staged_use_imm;

  assign staged_opcode  = head_opcode[staged_warp];
  assign staged_src_a   = head_src_a[staged_warp];
  assign staged_src_b   = head_src_b[staged_warp];
  assign staged_src_c   = head_src_c[staged_warp];
  assign staged_use_imm = head_use_imm[staged_warp];

  // Read schedule of the staged op
  logic       staged_store;
  logic       staged_reads_a;
  logic       staged_reads_b;
  logic       staged_reads_c;
  logic       staged_slot_b;
  logic [1:0] staged_slot_c;
  logic [1:0] staged_last_slot;

  always_comb begin
    logic is_alu;
    logic is_dot;
    logic is_mov;

    is_alu       = staged_opcode <= OP_MAX;
    is_dot       = staged_opcode == OP_DOT4 || staged_opcode == OP_DOT4U;
    is_mov       = staged_opcode == OP_MOV;
    staged_store = staged_opcode == OP_ST;

    staged_reads_a = !(is_mov && staged_use_imm);
    staged_reads_b = (is_alu && !staged_use_imm) || is_dot;
    staged_reads_c = is_dot;

    // Sources a, b, c take ranks in their bank group in that order; an equal register is read once
    staged_slot_b = staged_src_b != staged_src_a && staged_src_b[1:0] == staged_src_a[1:0];

    if (staged_src_c == staged_src_a) begin
      staged_slot_c = 2'd0;
    end else if (staged_src_c == staged_src_b) begin
      staged_slot_c = 2'(staged_slot_b);
    end else begin
      staged_slot_c = 2'(staged_src_c[1:0] == staged_src_a[1:0])
                    + 2'(staged_src_c[1:0] == staged_src_b[1:0] && staged_src_b != staged_src_a);
    end

    if (staged_reads_c) begin
      staged_last_slot = staged_slot_c > 2'(staged_slot_b) ? staged_slot_c : 2'(staged_slot_b);
    end else if (staged_reads_b) begin
      staged_last_slot = 2'(staged_slot_b);
    end else begin
      staged_last_slot = 2'd0;
    end
  end

  // Sequencer state for the commands after the first
  logic       active;
  logic       active_store;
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
      next_read[0]  = staged_reads_a || staged_store;
      next_read[1]  = staged_reads_b && !staged_slot_b;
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
      if (active_store || !next_last) begin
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
      cmd_opcode  <= staged_opcode;
      cmd_dst     <= head_dst[staged_warp];
      cmd_src_a   <= staged_src_a;
      cmd_src_b   <= staged_src_b;
      cmd_src_c   <= staged_src_c;
      cmd_use_imm <= staged_use_imm;
      cmd_imm     <= head_imm[staged_warp];
      cmd_mask    <= head_mask[staged_warp];
    end
  end

endmodule
