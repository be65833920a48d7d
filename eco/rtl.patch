diff -ruN a/rtl/slice/exu_collector.sv b/rtl/slice/exu_collector.sv
--- a/rtl/slice/exu_collector.sv	2026-12-22 02:38:11.430024877 +0000
+++ b/rtl/slice/exu_collector.sv	2026-12-22 02:38:11.434486843 +0000
@@ -2,30 +2,35 @@
 // Every command selects one row per source from the four bank outputs, and the rows that
 // the command reads are captured into the collector it names. Two collectors alternate
 // pass by pass, so one fills while the lanes take their operands from the other, and
-// each lane picks its collector itself. The selected rows also leave for the shuffle
-// and operand ports without waiting here.
+// each lane picks its collector itself. A compacted pass fills all four registers of a
+// collector at once, with both halves of a and b. The selected rows also leave for the
+// shuffle and operand ports without waiting here.
 module exu_collector (
   input  logic              clk,
   input  logic [3:0][127:0] bank_rows,
   input  logic [1:0]        bank_a,
   input  logic [1:0]        bank_b,
   input  logic [1:0]        bank_c,
+  input  logic [1:0]        bank_d,
   input  logic              capture_valid,
-  input  logic [2:0]        capture,
+  input  logic [3:0]        capture,
   input  logic              capture_collector,
   output logic [127:0]      row_a,
   output logic [127:0]      row_b,
   output logic [1:0][127:0] collected_a,
   output logic [1:0][127:0] collected_b,
-  output logic [1:0][127:0] collected_c
+  output logic [1:0][127:0] collected_c,
+  output logic [1:0][127:0] collected_d
 );
 
   logic [127:0] row_c;
+  logic [127:0] row_d;
 
   // Bank select
   assign row_a = bank_rows[bank_a];
   assign row_b = bank_rows[bank_b];
   assign row_c = bank_rows[bank_c];
+  assign row_d = bank_rows[bank_d];
 
   // Collector registers
   for (genvar index = 0; index < 2; index++) begin : g_collector
@@ -40,6 +45,8 @@
         collected_b[index] <= row_b;
       if (load && capture[2])
         collected_c[index] <= row_c;
+      if (load && capture[3])
+        collected_d[index] <= row_d;
     end
   end
 
diff -ruN a/rtl/slice/exu_lane.sv b/rtl/slice/exu_lane.sv
--- a/rtl/slice/exu_lane.sv	2026-12-22 02:38:11.430116378 +0000
+++ b/rtl/slice/exu_lane.sv	2026-12-22 02:38:11.434571121 +0000
@@ -3,22 +3,28 @@
 // products to the addend, and EX3 holds the result so that every write leaves at the same
 // stage. For an ALU operation the multiplier inputs are zero and the result rides through
 // EX2 as the addend, and during a dot product no ALU result is selected, so it is zero.
-// Every stage loads on every edge of the lane's own gated clock.
-module exu_lane (
-  input  logic             clk,
-  input  logic             subtract,
-  input  logic             shift_left,
-  input  logic             shift_arithmetic,
-  input  logic [7:0]       result_select,
-  input  logic [31:0]      imm,
-  input  logic [1:0]       select_dot,
-  input  logic [2:0]       select_a,
-  input  logic [2:0]       select_b,
-  input  logic             dot_signed,
-  input  logic [1:0][31:0] collected_a,
-  input  logic [1:0][31:0] collected_b,
-  input  logic [1:0][31:0] collected_c,
-  output logic [31:0]      result
+// ALU operands come from any word of the lane's group in either collector, since a
+// compacted pass shifts threads between the two lanes of a group. Every stage loads on
+// every edge of the lane's own gated clock.
+module exu_lane #(
+  parameter int WORDS = 4
+) (
+  input  logic                        clk,
+  input  logic                        subtract,
+  input  logic                        shift_left,
+  input  logic                        shift_arithmetic,
+  input  logic [7:0]                  result_select,
+  input  logic [31:0]                 imm,
+  input  logic [1:0]                  select_dot,
+  input  logic [2*WORDS:0]            select_a,
+  input  logic [2*WORDS:0]            select_b,
+  input  logic                        dot_signed,
+  input  logic [1:0][WORDS-1:0][31:0] words_a,
+  input  logic [1:0][WORDS-1:0][31:0] words_b,
+  input  logic [1:0][31:0]            collected_a,
+  input  logic [1:0][31:0]            collected_b,
+  input  logic [1:0][31:0]            collected_c,
+  output logic [31:0]                 result
 );
 
   logic [31:0]      operand_a;
@@ -37,14 +43,21 @@
   logic [31:0]      ex3_result;
 
   // Operand select
-  // The selects are one-hot per collector (and immediate), and all zero when the lane
-  // has no work, so each operand is one AND-OR level from the collector registers.
-  assign operand_a = ({32{select_a[0]}} & collected_a[0])
-                   | ({32{select_a[1]}} & collected_a[1])
-                   | ({32{select_a[2]}} & imm);
-  assign operand_b = ({32{select_b[0]}} & collected_b[0])
-                   | ({32{select_b[1]}} & collected_b[1])
-                   | ({32{select_b[2]}} & imm);
+  // The selects are one-hot over the words of both collectors and the immediate, and all
+  // zero when the lane has no work. Bits 0 to WORDS-1 pick from collector 0 and the next
+  // WORDS bits from collector 1.
+  always_comb begin
+    operand_a = {32{select_a[2*WORDS]}} & imm;
+    operand_b = {32{select_b[2*WORDS]}} & imm;
+    for (int collector = 0; collector < 2; collector++) begin
+      for (int word = 0; word < WORDS; word++) begin
+        operand_a = operand_a | ({32{select_a[WORDS*collector+word]}} & words_a[collector][word]);
+        operand_b = operand_b | ({32{select_b[WORDS*collector+word]}} & words_b[collector][word]);
+      end
+    end
+  end
+
+  // The dot product reads the lane's own row position only
   assign dot_a     = ({32{select_dot[0]}} & collected_a[0])
                    | ({32{select_dot[1]}} & collected_a[1]);
   assign dot_b     = ({32{select_dot[0]}} & collected_b[0])
diff -ruN a/rtl/slice/exu_slice.sv b/rtl/slice/exu_slice.sv
--- a/rtl/slice/exu_slice.sv	2026-12-22 02:38:11.430211136 +0000
+++ b/rtl/slice/exu_slice.sv	2026-12-22 02:38:11.434660068 +0000
@@ -2,6 +2,8 @@
 // A command from the spine reads up to one row from each of the four banks, and the
 // rows gather in one of two operand collectors. After a pass's last command the lanes
 // execute it, and the result is written to its bank seven edges after the command.
+// A compacted pass reads both halves at once and shifts the active threads of each lane
+// group onto the group's lanes, and its results shift back into two rows written together.
 // Shuffle sources and indices and load-store operands leave straight from the bank outputs, shuffle results
 // come back into a write register, and load returns wait in per-bank queues.
 module exu_slice (
@@ -96,17 +98,21 @@
 
   // Command decode
   logic            half;
+  logic            compact;
+  logic [7:0]      slice_threads;
   logic [3:0]      pass_threads;
   logic [1:0]      bank_a;
   logic [1:0]      bank_b;
   logic [1:0]      bank_c;
+  logic [1:0]      bank_a_high;
+  logic [1:0]      bank_b_high;
   logic [6:0]      row_a;
   logic [6:0]      row_b;
   logic [6:0]      row_c;
   logic            same_ab;
   logic            same_ac;
   logic            same_bc;
-  logic [2:0]      capture;
+  logic [3:0]      capture;
   logic [3:0]      read_enable;
   logic [3:0][6:0] read_row;
   logic            collector_next;
@@ -118,15 +124,18 @@
   logic        rd_use_imm;
   logic [2:0]  rd_warp;
   logic        rd_half;
+  logic        rd_compact;
   logic [4:0]  rd_dst;
   logic [4:0]  rd_src_b;
   logic [31:0] rd_imm;
   logic [3:0]  rd_threads;
+  logic [7:0]  rd_slice_threads;
   logic        rd_read_b;
-  logic [2:0]  rd_capture;
+  logic [3:0]  rd_capture;
   logic [1:0]  rd_bank_a;
   logic [1:0]  rd_bank_b;
   logic [1:0]  rd_bank_c;
+  logic [1:0]  rd_bank_d;
   logic        rd_collector;
   logic        rd_lane_op;
   logic        rd_shuffle;
@@ -149,48 +158,56 @@
   logic [1:0][127:0] collected_a;
   logic [1:0][127:0] collected_b;
   logic [1:0][127:0] collected_c;
+  logic [1:0][127:0] collected_d;
 
   // OC stage, pass of the lanes
   logic            oc_valid;
   logic            oc_lane;
   logic [31:0]     oc_imm;
   logic            oc_dot_signed;
-  logic [3:0][2:0] oc_select_a;
-  logic [3:0][2:0] oc_select_b;
+  logic            oc_compact;
   logic [3:0][1:0] oc_select_dot;
   logic [3:0]      oc_subtract;
   logic [3:0]      oc_shift_left;
   logic [3:0]      oc_shift_arithmetic;
   logic [3:0][7:0] oc_result_select;
-  logic [3:0]      oc_threads;
+  logic [3:0]      oc_lanes;
+  logic [1:0][3:0] oc_threads;
   logic [1:0]      oc_bank;
   logic [6:0]      oc_row;
 
   // Write control, EX1 to WB
   logic             ex1_valid;
   logic             ex1_lane;
-  logic [3:0]       ex1_threads;
+  logic             ex1_compact;
+  logic [3:0]       ex1_lanes;
+  logic [1:0][3:0]  ex1_threads;
   logic [1:0]       ex1_bank;
   logic [6:0]       ex1_row;
   logic             ex2_valid;
   logic             ex2_lane;
-  logic [3:0]       ex2_threads;
+  logic             ex2_compact;
+  logic [3:0]       ex2_lanes;
+  logic [1:0][3:0]  ex2_threads;
   logic [1:0]       ex2_bank;
   logic [6:0]       ex2_row;
   logic             ex3_valid;
   logic             ex3_lane;
-  logic [3:0]       ex3_threads;
+  logic             ex3_compact;
+  logic [1:0][3:0]  ex3_threads;
   logic [1:0]       ex3_bank;
   logic [6:0]       ex3_row;
   logic             wb_valid;
   logic             wb_lane;
-  logic [3:0]       wb_threads;
-  logic [3:0]       pipeline_threads;
+  logic             wb_compact;
+  logic [1:0][3:0]  wb_threads;
+  logic [1:0][3:0]  pipeline_threads;
   logic [1:0]       wb_bank;
   logic [6:0]       wb_row;
   logic [3:0][31:0] lane_result;
-  logic [127:0]     wb_data;
-  logic [127:0]     pipeline_data;
+  logic [1:0][3:0]  take_second;
+  logic [1:0][127:0] wb_data;
+  logic [1:0][127:0] pipeline_data;
 
   // Bank write ports
   logic [3:0]        pipeline_target;
@@ -291,12 +308,18 @@
   end
 
   // Command decode
-  assign half         = op_pass_q[0];
-  assign pass_threads = op_mask_q[{slice_q, half, 2'b00} +: 4];
+  // A compacted command comes as pass 2, so it reads the half-0 banks of its sources and
+  // the half-1 banks two further on.
+  assign half          = op_pass_q[0];
+  assign compact       = op_pass_q[1];
+  assign slice_threads = op_mask_q[{slice_q, 3'b000} +: 8];
+  assign pass_threads  = slice_threads[{half, 2'b00} +: 4];
 
   assign bank_a = bank_of(op_src_a_q, op_warp_q, half);
   assign bank_b = bank_of(op_src_b_q, op_warp_q, half);
   assign bank_c = bank_of(op_src_c_q, op_warp_q, half);
+  assign bank_a_high = bank_a ^ 2'b10;
+  assign bank_b_high = bank_b ^ 2'b10;
   assign row_a  = row_of(op_src_a_q, op_warp_q);
   assign row_b  = row_of(op_src_b_q, op_warp_q);
   assign row_c  = row_of(op_src_c_q, op_warp_q);
@@ -309,7 +332,8 @@
 
   assign capture[0] = op_read_q[0] | (op_read_q[1] & same_ab) | (op_read_q[2] & same_ac);
   assign capture[1] = op_read_q[1] | (op_read_q[0] & same_ab) | (op_read_q[2] & same_bc);
-  assign capture[2] = op_read_q[2] | (op_read_q[0] & same_ac) | (op_read_q[1] & same_bc);
+  assign capture[2] = compact ? capture[0] : (op_read_q[2] | (op_read_q[0] & same_ac) | (op_read_q[1] & same_bc));
+  assign capture[3] = compact & capture[1];
 
   // Bank read addresses
   for (genvar bank = 0; bank < 4; bank++) begin : g_read
@@ -317,8 +341,8 @@
     logic hit_b;
     logic hit_c;
 
-    assign hit_a = op_read_q[0] & (bank_a == 2'(bank));
-    assign hit_b = op_read_q[1] & (bank_b == 2'(bank));
+    assign hit_a = op_read_q[0] & ((bank_a == 2'(bank)) | (compact & (bank_a_high == 2'(bank))));
+    assign hit_b = op_read_q[1] & ((bank_b == 2'(bank)) | (compact & (bank_b_high == 2'(bank))));
     assign hit_c = op_read_q[2] & (bank_c == 2'(bank));
 
     assign read_enable[bank] = op_valid_q & (hit_a | hit_b | hit_c);
@@ -338,21 +362,24 @@
   end
 
   always_ff @(posedge core_clk) begin
-    rd_last      <= op_last_q;
-    rd_opcode    <= op_opcode_q;
-    rd_use_imm   <= op_use_imm_q;
-    rd_warp      <= op_warp_q;
-    rd_half      <= half;
-    rd_dst       <= op_dst_q;
-    rd_src_b     <= op_src_b_q;
-    rd_imm       <= op_imm_q;
-    rd_threads   <= pass_threads;
-    rd_read_b    <= op_read_q[1];
-    rd_capture   <= capture;
-    rd_bank_a    <= bank_a;
-    rd_bank_b    <= bank_b;
-    rd_bank_c    <= bank_c;
-    rd_collector <= collector_next;
+    rd_last          <= op_last_q;
+    rd_opcode        <= op_opcode_q;
+    rd_use_imm       <= op_use_imm_q;
+    rd_warp          <= op_warp_q;
+    rd_half          <= half;
+    rd_compact       <= compact;
+    rd_dst           <= op_dst_q;
+    rd_src_b         <= op_src_b_q;
+    rd_imm           <= op_imm_q;
+    rd_threads       <= pass_threads;
+    rd_slice_threads <= slice_threads;
+    rd_read_b        <= op_read_q[1];
+    rd_capture       <= capture;
+    rd_bank_a        <= bank_a;
+    rd_bank_b        <= bank_b;
+    rd_bank_c        <= compact ? bank_a_high : bank_c;
+    rd_bank_d        <= bank_b_high;
+    rd_collector     <= collector_next;
   end
 
   assign rd_lane_op = rd_opcode <= OP_DOT4U;
@@ -393,6 +420,7 @@
     .bank_a            (rd_bank_a),
     .bank_b            (rd_bank_b),
     .bank_c            (rd_bank_c),
+    .bank_d            (rd_bank_d),
     .capture_valid     (rd_valid),
     .capture           (rd_capture),
     .capture_collector (rd_collector),
@@ -400,7 +428,8 @@
     .row_b             (selected_b),
     .collected_a       (collected_a),
     .collected_b       (collected_b),
-    .collected_c       (collected_c)
+    .collected_c       (collected_c),
+    .collected_d       (collected_d)
   );
 
   // Index shuffle source indices, bits 4:0 of each thread of row b
@@ -468,49 +497,99 @@
       oc_valid <= rd_valid & rd_last & (rd_lane_op | rd_shuffle);
   end
 
+  // A two-pass command's threads stand for both halves, so that the write port can take a
+  // half's threads by bank alone in either kind of pass.
   always_ff @(posedge core_clk) begin
     oc_lane       <= rd_lane_op;
     oc_imm        <= rd_imm;
     oc_dot_signed <= rd_opcode == OP_DOT4;
-    oc_threads    <= rd_threads;
+    oc_compact    <= rd_compact;
+    oc_threads    <= rd_compact ? rd_slice_threads : {rd_threads, rd_threads};
     oc_bank       <= bank_of(rd_dst, rd_warp, rd_half);
     oc_row        <= row_of(rd_dst, rd_warp);
   end
 
-  // Lane controls
-  // Each lane gets its own one-hot selects and ALU controls, cleared when its thread is
-  // inactive, so the collector-to-lane path starts with one AND-OR level, the ALU needs
-  // no decode, and idle lanes see no toggles.
-  for (genvar lane = 0; lane < 4; lane++) begin : g_control
-    logic active;
-    logic use_0;
-    logic use_1;
-
-    assign active = rd_threads[lane];
-    assign use_0  = active & !rd_collector;
-    assign use_1  = active & rd_collector;
+  // Lane controls and lanes
+  // Each lane gets its own one-hot selects and ALU controls, cleared when it has no thread,
+  // so the ALU needs no decode and idle lanes see no toggles. The words of a lane group are
+  // the group's two row positions of collector registers a and c (b and d for operand b),
+  // which in a compacted pass hold half 0 and half 1. Lanes 1 and 3 never take their
+  // group's first thread, so they go without the first word.
+  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
+    localparam int FIRST = lane % 2;
+    localparam int WORDS = 4 - FIRST;
+    localparam int GROUP = lane / 2;
+
+    logic [3:0]                 group_threads;
+    logic [3:0]                 compact_word;
+    logic [3:0]                 word;
+    logic                       active;
+    logic                       use_0;
+    logic                       use_1;
+    logic [2*WORDS:0]           select_a;
+    logic [2*WORDS:0]           select_b;
+    logic [1:0][3:0][31:0]      group_a;
+    logic [1:0][3:0][31:0]      group_b;
+    logic [1:0][WORDS-1:0][31:0] words_a;
+    logic [1:0][WORDS-1:0][31:0] words_b;
+
+    // Threads of the group in order: both positions of half 0, then of half 1
+    assign group_threads = {rd_slice_threads[2 * GROUP + 5], rd_slice_threads[2 * GROUP + 4],
+                            rd_slice_threads[2 * GROUP + 1], rd_slice_threads[2 * GROUP]};
+
+    // Shift toward the low lanes
+    // The first lane of a group takes its first active thread and the second lane the one
+    // after, which is the thread with an active thread before it. The scheduler compacts only
+    // masks with at most two threads a group.
+    if (FIRST == 0) begin : g_first
+      assign compact_word[0] = group_threads[0];
+      assign compact_word[1] = group_threads[1] & !group_threads[0];
+      assign compact_word[2] = group_threads[2] & !(|group_threads[1:0]);
+      assign compact_word[3] = group_threads[3] & !(|group_threads[2:0]);
+    end else begin : g_second
+      assign compact_word[0] = 1'b0;
+      assign compact_word[1] = group_threads[1] & group_threads[0];
+      assign compact_word[2] = group_threads[2] & (|group_threads[1:0]);
+      assign compact_word[3] = group_threads[3] & (|group_threads[2:0]);
+    end
+
+    assign word   = rd_compact ? compact_word : ({3'b000, rd_threads[lane]} << FIRST);
+    assign active = |word;
+    assign use_0  = !rd_collector;
+    assign use_1  = rd_collector;
 
     always_ff @(posedge core_clk) begin
-      oc_select_a[lane]         <= {active & rd_alu & rd_imm_for_a,
-                                    use_1 & rd_alu & !rd_imm_for_a,
-                                    use_0 & rd_alu & !rd_imm_for_a};
-      oc_select_b[lane]         <= {active & rd_alu & rd_imm_for_b,
-                                    use_1 & rd_alu & !rd_imm_for_b,
-                                    use_0 & rd_alu & !rd_imm_for_b};
-      oc_select_dot[lane]       <= {use_1 & rd_dot, use_0 & rd_dot};
+      select_a                  <= {active & rd_alu & rd_imm_for_a,
+                                    {WORDS{use_1 & rd_alu & !rd_imm_for_a}} & word[3:FIRST],
+                                    {WORDS{use_0 & rd_alu & !rd_imm_for_a}} & word[3:FIRST]};
+      select_b                  <= {active & rd_alu & rd_imm_for_b,
+                                    {WORDS{use_1 & rd_alu & !rd_imm_for_b}} & word[3:FIRST],
+                                    {WORDS{use_0 & rd_alu & !rd_imm_for_b}} & word[3:FIRST]};
+      oc_select_dot[lane]       <= {active & use_1 & rd_dot, active & use_0 & rd_dot};
       oc_subtract[lane]         <= active & rd_subtract;
       oc_shift_left[lane]       <= active & (rd_opcode == OP_SHL);
       oc_shift_arithmetic[lane] <= active & (rd_opcode == OP_SRA);
       oc_result_select[lane]    <= {8{active}} & rd_result_select;
+      oc_lanes[lane]            <= active;
+    end
+
+    for (genvar collector = 0; collector < 2; collector++) begin : g_words
+      assign group_a[collector] = {collected_c[collector][64 * GROUP + 32 +: 32],
+                                   collected_c[collector][64 * GROUP +: 32],
+                                   collected_a[collector][64 * GROUP + 32 +: 32],
+                                   collected_a[collector][64 * GROUP +: 32]};
+      assign group_b[collector] = {collected_d[collector][64 * GROUP + 32 +: 32],
+                                   collected_d[collector][64 * GROUP +: 32],
+                                   collected_b[collector][64 * GROUP + 32 +: 32],
+                                   collected_b[collector][64 * GROUP +: 32]};
+      assign words_a[collector] = group_a[collector][3:FIRST];
+      assign words_b[collector] = group_b[collector][3:FIRST];
     end
-  end
 
-  // Lanes
-  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
     assign lane_enable[lane] = !reset_n_q
-                             | (oc_valid & oc_lane & oc_threads[lane])
-                             | (ex1_valid & ex1_lane & ex1_threads[lane])
-                             | (ex2_valid & ex2_lane & ex2_threads[lane]);
+                             | (oc_valid & oc_lane & oc_lanes[lane])
+                             | (ex1_valid & ex1_lane & ex1_lanes[lane])
+                             | (ex2_valid & ex2_lane & ex2_lanes[lane]);
 
     exu_clock_gate u_lane_gate (
       .clk         (core_clk),
@@ -519,7 +598,9 @@
       .gated_clk   (lane_clk[lane])
     );
 
-    exu_lane u_lane (
+    exu_lane #(
+      .WORDS (WORDS)
+    ) u_lane (
       .clk              (lane_clk[lane]),
       .subtract         (oc_subtract[lane]),
       .shift_left       (oc_shift_left[lane]),
@@ -527,9 +608,11 @@
       .result_select    (oc_result_select[lane]),
       .imm              (oc_imm),
       .select_dot       (oc_select_dot[lane]),
-      .select_a         (oc_select_a[lane]),
-      .select_b         (oc_select_b[lane]),
+      .select_a         (select_a),
+      .select_b         (select_b),
       .dot_signed       (oc_dot_signed),
+      .words_a          (words_a),
+      .words_b          (words_b),
       .collected_a      ({collected_a[1][32*lane +: 32], collected_a[0][32*lane +: 32]}),
       .collected_b      ({collected_b[1][32*lane +: 32], collected_b[0][32*lane +: 32]}),
       .collected_c      ({collected_c[1][32*lane +: 32], collected_c[0][32*lane +: 32]}),
@@ -554,27 +637,68 @@
 
   always_ff @(posedge core_clk) begin
     ex1_lane    <= oc_lane;
+    ex1_compact <= oc_compact;
+    ex1_lanes   <= oc_lanes;
     ex1_threads <= oc_threads;
     ex1_bank    <= oc_bank;
     ex1_row     <= oc_row;
     ex2_lane    <= ex1_lane;
+    ex2_compact <= ex1_compact;
+    ex2_lanes   <= ex1_lanes;
     ex2_threads <= ex1_threads;
     ex2_bank    <= ex1_bank;
     ex2_row     <= ex1_row;
     ex3_lane    <= ex2_lane;
+    ex3_compact <= ex2_compact;
     ex3_threads <= ex2_threads;
     ex3_bank    <= ex2_bank;
     ex3_row     <= ex2_row;
-    wb_lane     <= ex3_lane;
-    wb_threads  <= ex3_threads;
-    wb_bank     <= ex3_bank;
-    wb_row      <= ex3_row;
-    wb_data     <= lane_result;
+  end
+
+  // Shift back
+  // WB holds one row for the bank of the pair with bit 1 clear and one for the bank with
+  // bit 1 set, so each bank's write port keeps its two inputs. Row r holds half r of a
+  // two-pass op in both rows, and in a compacted pass the half whose bank is r's. Each
+  // position takes the group's second lane when an earlier thread of its group is active.
+  for (genvar row = 0; row < 2; row++) begin : g_shift_back
+    logic row_half;
+
+    assign row_half = 1'(row) ^ ex3_bank[1];
+
+    for (genvar group = 0; group < 2; group++) begin : g_group
+      logic first_active;
+      logic second_active;
+      logic third_active;
+
+      assign first_active  = ex3_threads[0][2 * group];
+      assign second_active = ex3_threads[0][2 * group + 1];
+      assign third_active  = ex3_threads[1][2 * group];
+
+      assign take_second[row][2 * group]     = ex3_compact & row_half & (first_active | second_active);
+      assign take_second[row][2 * group + 1] = !ex3_compact | first_active
+                                              | (row_half & (second_active | third_active));
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    wb_lane    <= ex3_lane;
+    wb_compact <= ex3_compact;
+    wb_bank    <= ex3_bank;
+    wb_row     <= ex3_row;
+    for (int row = 0; row < 2; row++) begin
+      wb_threads[row] <= ex3_threads[1'(row) ^ ex3_bank[1]];
+      for (int position = 0; position < 4; position++)
+        wb_data[row][32 * position +: 32] <= take_second[row][position]
+                                             ? lane_result[(position & 2) + 1]
+                                             : lane_result[position & 2];
+    end
   end
 
   // Shuffle passes write the shuffle result port register instead of the lanes' result.
-  assign pipeline_data    = wb_lane ? wb_data : shf_dst_data_q;
-  assign pipeline_threads = (wb_lane || shf_dst_valid_q) ? wb_threads : 4'b0000;
+  for (genvar row = 0; row < 2; row++) begin : g_pipeline
+    assign pipeline_data[row]    = wb_lane ? wb_data[row] : shf_dst_data_q;
+    assign pipeline_threads[row] = (wb_lane || shf_dst_valid_q) ? wb_threads[row] : 4'b0000;
+  end
 
   // Load-return queues
   assign load_bank = bank_of(ld_ret_reg_q, ld_ret_warp_q, ld_ret_pass_q);
@@ -605,9 +729,10 @@
   // Load-return write grant
   // One queue head is written per edge, because the done port reports one entry at a
   // time. The choice depends only on state that every slice shares, so all four slices'
-  // queues stay in lockstep. Banks take turns, starting after the last one granted.
+  // queues stay in lockstep. Banks take turns, starting after the last one granted. A
+  // compacted pass takes both banks of its pair, also in a slice with no active thread.
   for (genvar bank = 0; bank < 4; bank++) begin : g_eligible
-    assign pipeline_target[bank] = wb_valid & (wb_bank == 2'(bank));
+    assign pipeline_target[bank] = wb_valid & ((wb_bank == 2'(bank)) | (wb_compact & (wb_bank[0] == 1'(bank))));
     assign load_eligible[bank]   = load_valid[bank] & !pipeline_target[bank];
   end
 
@@ -670,8 +795,8 @@
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
     assign write_enable[bank]  = pipeline_target[bank] | load_grant[bank];
     assign write_row[bank]     = pipeline_target[bank] ? wb_row : row_of(load_register[bank], load_warp[bank]);
-    assign write_data[bank]    = pipeline_target[bank] ? pipeline_data : load_data[bank];
-    assign write_threads[bank] = pipeline_target[bank] ? pipeline_threads : load_threads[bank];
+    assign write_data[bank]    = pipeline_target[bank] ? pipeline_data[bank / 2] : load_data[bank];
+    assign write_threads[bank] = pipeline_target[bank] ? pipeline_threads[bank / 2] : load_threads[bank];
 
     exu_bank u_bank (
       .clk           (core_clk),
diff -ruN a/rtl/top/cabrera_exu.sv b/rtl/top/cabrera_exu.sv
--- a/rtl/top/cabrera_exu.sv	2026-12-22 02:38:11.430333074 +0000
+++ b/rtl/top/cabrera_exu.sv	2026-12-22 02:38:11.434792426 +0000
@@ -95,6 +95,7 @@
   logic [7:0]       head_use_imm;
   logic [7:0][31:0] head_imm;
   logic [7:0][31:0] head_mask;
+  logic [7:0]       head_compact;
   logic [7:0]       head_pop;
   logic             buffer_empty;
 
@@ -113,6 +114,7 @@
     .head_use_imm (head_use_imm),
     .head_imm     (head_imm),
     .head_mask    (head_mask),
+    .head_compact (head_compact),
     .pop          (head_pop),
     .empty        (buffer_empty)
   );
@@ -127,7 +129,7 @@
 
   logic             cmd_valid;
   logic             cmd_last;
-  logic             cmd_pass;
+  logic [1:0]       cmd_pass;
   logic [2:0]       cmd_read;
   logic [2:0]       cmd_warp;
   logic [3:0]       cmd_opcode;
@@ -151,6 +153,7 @@
     .head_use_imm       (head_use_imm),
     .head_imm           (head_imm),
     .head_mask          (head_mask),
+    .head_compact       (head_compact),
     .pop                (head_pop),
     .warp_enable        (warp_enable),
     .pending            (pending),
@@ -251,12 +254,13 @@
   logic [1:0]  shuffle_op_pass;
   logic [13:0] shuffle_op_imm;
 
+  // The shuffle unit sees passes 0 and 1 only, since a compacted command is never a shuffle.
   exu_spine_shuffle u_spine_shuffle (
     .clk        (clk),
     .rst_n      (core_ready),
     .cmd_valid  (cmd_valid),
     .cmd_last   (cmd_last),
-    .cmd_pass   (cmd_pass),
+    .cmd_pass   (cmd_pass[0]),
     .cmd_opcode (cmd_opcode),
     .cmd_imm    (cmd_imm[13:0]),
     .op_valid   (shuffle_op_valid),
diff -ruN a/rtl/top/exu_axil_regs.sv b/rtl/top/exu_axil_regs.sv
--- a/rtl/top/exu_axil_regs.sv	2026-12-22 02:38:11.430418585 +0000
+++ b/rtl/top/exu_axil_regs.sv	2026-12-22 02:38:11.434875452 +0000
@@ -49,7 +49,7 @@
   localparam logic [9:0] ADDR_ISSUE_COUNT = 10'h005;
   localparam logic [9:0] ADDR_CYCLE_COUNT = 10'h006;
 
-  localparam logic [31:0] ID_VALUE = 32'hCAB0_E001;
+  localparam logic [31:0] ID_VALUE = 32'hCAB0_E002;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
diff -ruN a/rtl/top/exu_issue_buffer.sv b/rtl/top/exu_issue_buffer.sv
--- a/rtl/top/exu_issue_buffer.sv	2026-12-22 02:38:11.430528270 +0000
+++ b/rtl/top/exu_issue_buffer.sv	2026-12-22 02:38:11.435007289 +0000
@@ -2,7 +2,9 @@
 // An op transfers when issue_valid and the ready bit of its warp are high. It lands in
 // the input register, then moves into its warp's two-entry queue, whose head is offered
 // to the scheduler. The ready bit of a warp counts the op in the input register and the
-// transfer of the current cycle, so a queue never takes a third op.
+// transfer of the current cycle, so a queue never takes a third op. Whether an op can run
+// in one compacted pass is decided between the input register and the queue, and kept as
+// one bit of the entry.
 module exu_issue_buffer (
   input  logic             clk,
   input  logic             rst_n,
@@ -22,6 +24,7 @@
   output logic [7:0]       head_use_imm,
   output logic [7:0][31:0] head_imm,
   output logic [7:0][31:0] head_mask,
+  output logic [7:0]       head_compact,
   input  logic [7:0]       pop,
 
   output logic             empty
@@ -29,13 +32,14 @@
 
   import exu_pkg::*;
 
-  // Entry layout: {mask, imm, use_imm, src_c, src_b, src_a, dst, opcode}
-  localparam int ENTRY_BITS = 89;
+  // Entry layout: {compact, mask, imm, use_imm, src_c, src_b, src_a, dst, opcode}
+  localparam int ENTRY_BITS = 90;
 
   logic [7:0]            accept;
   logic                  input_valid;
   logic [2:0]            input_warp;
-  logic [ENTRY_BITS-1:0] input_entry;
+  logic [ENTRY_BITS-2:0] input_entry;
+  logic [ENTRY_BITS-1:0] input_stored;
   logic [7:0][1:0]       entry_valid;
   logic [7:0][1:0][ENTRY_BITS-1:0] entry;
   logic                  unused_reserved;
@@ -63,6 +67,43 @@
 
   assign unused_reserved = ^issue_op[31:28];
 
+  // Compaction decision
+  // An ALU op or MOV runs in one pass when every slice has at most two active threads in
+  // each lane group (threads 0, 1, 4 and 5 of the slice, and 2, 3, 6 and 7) and its sources
+  // cover the four banks: one register, or two whose numbers differ in bit 0.
+  logic [3:0]  input_opcode;
+  logic [4:0]  input_src_a;
+  logic [4:0]  input_src_b;
+  logic        input_use_imm;
+  logic [31:0] input_mask;
+  logic [7:0]  group_fits;
+  logic        sources_fit;
+  logic        input_compact;
+
+  assign input_opcode  = input_entry[3:0];
+  assign input_src_a   = input_entry[13:9];
+  assign input_src_b   = input_entry[18:14];
+  assign input_use_imm = input_entry[24];
+  assign input_mask    = input_entry[88:57];
+
+  for (genvar s = 0; s < 4; s++) begin : g_fit
+    logic [3:0] low;
+    logic [3:0] high;
+
+    assign low  = {input_mask[8*s+5], input_mask[8*s+4], input_mask[8*s+1], input_mask[8*s]};
+    assign high = {input_mask[8*s+7], input_mask[8*s+6], input_mask[8*s+3], input_mask[8*s+2]};
+
+    assign group_fits[2*s]   = !((low[0] & low[1] & (low[2] | low[3])) | (low[2] & low[3] & (low[0] | low[1])));
+    assign group_fits[2*s+1] = !((high[0] & high[1] & (high[2] | high[3])) | (high[2] & high[3] & (high[0] | high[1])));
+  end
+
+  assign sources_fit   = input_use_imm
+                       || input_opcode == OP_MOV
+                       || input_src_a == input_src_b
+                       || input_src_a[0] != input_src_b[0];
+  assign input_compact = input_opcode <= OP_MOV && group_fits == '1 && sources_fit;
+  assign input_stored  = {input_compact, input_entry};
+
   // Two entries per warp, entry 0 is the head
   for (genvar w = 0; w < 8; w++) begin : g_warp
     logic write;
@@ -93,12 +134,12 @@
 
     always_ff @(posedge clk) begin
       if (write0) begin
-        entry[w][0] <= input_entry;
+        entry[w][0] <= input_stored;
       end else if (pop[w]) begin
         entry[w][0] <= entry[w][1];
       end
       if (write1) begin
-        entry[w][1] <= input_entry;
+        entry[w][1] <= input_stored;
       end
     end
 
@@ -112,6 +153,7 @@
     assign head_use_imm[w] = entry[w][0][24];
     assign head_imm[w]     = entry[w][0][56:25];
     assign head_mask[w]    = entry[w][0][88:57];
+    assign head_compact[w] = entry[w][0][89];
   end
 
   assign empty = !input_valid && entry_valid == '0;
diff -ruN a/rtl/top/exu_scheduler.sv b/rtl/top/exu_scheduler.sv
--- a/rtl/top/exu_scheduler.sv	2026-12-22 02:38:11.430720691 +0000
+++ b/rtl/top/exu_scheduler.sv	2026-12-22 02:38:11.435188669 +0000
@@ -3,7 +3,10 @@
 // in the scoreboard at that moment, so the next pick already sees it. The picked op stays
 // at the head of its warp's buffer until the sequencer sends its first command, in the
 // cycle after the previous op's last one, and the rest are expanded from a small state.
-// An op with no bank conflict therefore leaves every 2 cycles. A load or store that lacks only
+// An op with no bank conflict therefore leaves every 2 cycles, and a compacted op, which
+// is a single command, every cycle. A first command waits one cycle when the two commands
+// before it write a bank that it writes, so no bank takes pipeline writes at three
+// consecutive edges and load returns keep moving. A load or store that lacks only
 // operand-queue room when its warp is next in turn takes a claim, and while the claim stands no
 // other warp's load or store is picked, so the room it needs frees up and it keeps its turn.
 module exu_scheduler (
@@ -20,6 +23,7 @@
   input  logic [7:0]       head_use_imm,
   input  logic [7:0][31:0] head_imm,
   input  logic [7:0][31:0] head_mask,
+  input  logic [7:0]       head_compact,
   output logic [7:0]       pop,
 
   input  logic [7:0]       warp_enable,
@@ -37,7 +41,7 @@
   // Command issue register
   output logic             cmd_valid,
   output logic             cmd_last,
-  output logic             cmd_pass,
+  output logic [1:0]       cmd_pass,
   output logic [2:0]       cmd_read,
   output logic [2:0]       cmd_warp,
   output logic [3:0]       cmd_opcode,
@@ -73,6 +77,7 @@
   logic [7:0]      slot_b;
   logic [7:0][1:0] slot_c;
   logic [7:0][1:0] last_slot;
+  logic [7:0][3:0] first_writes;
 
   always_comb begin
     for (int w = 0; w < 8; w++) begin
@@ -83,6 +88,7 @@
       logic [4:0] src_a;
       logic [4:0] src_b;
       logic [4:0] src_c;
+      logic [1:0] first_bank;
 
       is_alu      = head_opcode[w] <= OP_MAX;
       is_dot      = head_opcode[w] == OP_DOT4 || head_opcode[w] == OP_DOT4U;
@@ -129,6 +135,17 @@
       end else begin
         last_slot[w] = 2'd0;
       end
+
+      // Banks that the first command writes: both of the pair when compacted, the half-0
+      // bank when it is the last command of pass 0 of a lane op or shuffle
+      first_bank = bank_of(head_dst[w], 3'(w), 1'b0);
+      if (head_compact[w]) begin
+        first_writes[w] = (4'b0001 << first_bank) | (4'b0001 << (first_bank ^ 2'b10));
+      end else if (writes_dst[w] && !is_load[w] && last_slot[w] == 2'd0) begin
+        first_writes[w] = 4'b0001 << first_bank;
+      end else begin
+        first_writes[w] = 4'b0000;
+      end
     end
   end
 
@@ -228,6 +245,8 @@
   // Picked op
   logic       picked_load;
   logic       picked_store;
+  logic       picked_compact;
+  logic [3:0] picked_writes;
   logic       picked_index_split;
   logic       picked_reads_a;
   logic       picked_reads_b;
@@ -239,14 +258,17 @@
   always_comb begin
     picked_slot_c    = '0;
     picked_last_slot = '0;
+    picked_writes    = '0;
     for (int w = 0; w < 8; w++) begin
       picked_slot_c    = picked_slot_c | (grant[w] ? slot_c[w] : 2'd0);
       picked_last_slot = picked_last_slot | (grant[w] ? last_slot[w] : 2'd0);
+      picked_writes    = picked_writes | (grant[w] ? first_writes[w] : 4'd0);
     end
   end
 
   assign picked_load    = (grant & is_load) != '0;
   assign picked_store   = (grant & is_store) != '0;
+  assign picked_compact = (grant & head_compact) != '0;
   assign picked_index_split = (grant & is_index_split) != '0;
   assign picked_reads_a = (grant & reads_a) != '0;
   assign picked_reads_b = (grant & reads_b & ~is_store) != '0;
@@ -256,6 +278,8 @@
   assign set_warps = pick ? grant & writes_dst : 8'd0;
 
   // Staged warp and its read schedule
+  logic       staged_compact;
+  logic [3:0] staged_writes;
   logic       staged_store;
   logic       staged_index_split;
   logic       staged_reads_a;
@@ -283,6 +307,8 @@
 
   always_ff @(posedge clk) begin
     if (pick) begin
+      staged_compact   <= picked_compact;
+      staged_writes    <= picked_writes;
       staged_store     <= picked_store;
       staged_index_split <= picked_index_split;
       staged_reads_a   <= picked_reads_a;
@@ -330,7 +356,18 @@
   logic [1:0] active_slot_c;
   logic [1:0] active_last_slot;
 
-  assign first_command = staged_valid && !active;
+  // Bank write history
+  // The two masks hold the banks written by the commands loaded at the last two edges, and
+  // shift at every edge, with an empty mask for an edge that loads no command or one that
+  // writes nothing. A staged op that would give a bank its third write in a row waits one
+  // cycle, and no pick loads meanwhile, so the round-robin order stays as picked.
+  logic [3:0] written_last;
+  logic [3:0] written_before;
+  logic [3:0] command_writes;
+  logic       hold;
+
+  assign hold          = (staged_writes & written_last & written_before) != '0;
+  assign first_command = staged_valid && !active && !hold;
   assign op_issued     = first_command;
 
   always_comb begin
@@ -339,21 +376,21 @@
   end
 
   logic       next_last;
-  logic       next_pass;
+  logic [1:0] next_pass;
   logic [2:0] next_read;
   logic       final_command;
 
   always_comb begin
     if (first_command) begin
-      next_pass     = 1'b0;
-      next_last     = staged_store || staged_last_slot == 2'd0;
+      next_pass     = staged_compact ? PASS_COMPACT : PASS_LOW;
+      next_last     = staged_compact || staged_store || staged_last_slot == 2'd0;
       next_read[0]  = (staged_reads_a || staged_store) && !staged_index_split;
       next_read[1]  = (staged_reads_b && !staged_slot_b) || staged_index_split;
-      next_read[2]  = staged_reads_c && staged_slot_c == 2'd0;
+      next_read[2]  = staged_reads_c && staged_slot_c == 2'd0 && !staged_compact;
       final_command = 1'b0;
     end else if (active_store) begin
       // Store: address pass 0, address pass 1, data pass 0, data pass 1
-      next_pass     = active_step[0];
+      next_pass     = {1'b0, active_step[0]};
       next_last     = 1'b1;
       next_read[0]  = !active_step[1];
       next_read[1]  = active_step[1];
@@ -361,14 +398,14 @@
       final_command = active_step == 2'd3;
     end else if (active_index_split) begin
       // Index shuffle: index pass 0, index pass 1, data pass 0, data pass 1
-      next_pass     = active_step[0];
+      next_pass     = {1'b0, active_step[0]};
       next_last     = active_step[1];
       next_read[0]  = active_step[1];
       next_read[1]  = !active_step[1];
       next_read[2]  = 1'b0;
       final_command = active_step == 2'd3;
     end else begin
-      next_pass     = active_pass;
+      next_pass     = {1'b0, active_pass};
       next_last     = active_step == active_last_slot;
       next_read[0]  = active_reads_a && active_step == 2'd0;
       next_read[1]  = active_reads_b && active_step == 2'(active_slot_b);
@@ -377,16 +414,40 @@
     end
   end
 
+  // A compacted op has no commands after its first
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       active <= 1'b0;
     end else if (first_command) begin
-      active <= 1'b1;
+      active <= !staged_compact;
     end else if (final_command) begin
       active <= 1'b0;
     end
   end
 
+  // Banks written by the command loaded at this edge. A later command writes only as the
+  // last of a pass of a lane op or shuffle, and needs no check, because the command before
+  // it writes nothing or the other bank of the pair.
+  always_comb begin
+    if (first_command) begin
+      command_writes = staged_writes;
+    end else if (active && next_last && cmd_opcode != OP_LD && cmd_opcode != OP_ST) begin
+      command_writes = 4'b0001 << bank_of(cmd_dst, cmd_warp, next_pass[0]);
+    end else begin
+      command_writes = 4'b0000;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      written_last   <= 4'b0000;
+      written_before <= 4'b0000;
+    end else begin
+      written_last   <= command_writes;
+      written_before <= written_last;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (first_command) begin
       active_store     <= staged_store;
diff -ruN a/rtl/top/exu_scoreboard.sv b/rtl/top/exu_scoreboard.sv
--- a/rtl/top/exu_scoreboard.sv	2026-12-22 02:38:11.430780764 +0000
+++ b/rtl/top/exu_scoreboard.sv	2026-12-22 02:38:11.435240947 +0000
@@ -1,8 +1,9 @@
 // Pending-write scoreboard, one bit per register of each warp.
 // A bit is set when the scheduler picks an op that writes the register, decoded per warp
 // from the buffer heads to keep the pick short. Lane ops and shuffles clear it at their
-// pass 1 bank write, from a token that follows the last command of pass 1 down a fixed
-// delay line. Loads clear it when slice 0 has reported both halves written.
+// pass 1 bank write, from a token that follows the last command of pass 1 (or the one
+// command of a compacted pass) down a fixed delay line. Loads clear it when slice 0 has
+// reported both halves written.
 module exu_scoreboard (
   input  logic             clk,
   input  logic             rst_n,
@@ -14,7 +15,7 @@
   // Command issue register
   input  logic             cmd_valid,
   input  logic             cmd_last,
-  input  logic             cmd_pass,
+  input  logic [1:0]       cmd_pass,
   input  logic [3:0]       cmd_opcode,
   input  logic [2:0]       cmd_warp,
   input  logic [4:0]       cmd_dst,
@@ -38,7 +39,7 @@
   logic [TOKEN_STAGES-1:0][4:0] token_register;
   logic                         token_start;
 
-  assign token_start = cmd_valid && cmd_last && cmd_pass && cmd_opcode != OP_LD && cmd_opcode != OP_ST;
+  assign token_start = cmd_valid && cmd_last && cmd_pass != PASS_LOW && cmd_opcode != OP_LD && cmd_opcode != OP_ST;
 
   // Write-back token delay line
   always_ff @(posedge clk) begin
diff -ruN a/rtl/top/exu_spine_slice.sv b/rtl/top/exu_spine_slice.sv
--- a/rtl/top/exu_spine_slice.sv	2026-12-22 02:38:11.430873368 +0000
+++ b/rtl/top/exu_spine_slice.sv	2026-12-22 02:38:11.435330565 +0000
@@ -6,7 +6,7 @@
   // Command issue register
   input  logic        cmd_valid,
   input  logic        cmd_last,
-  input  logic        cmd_pass,
+  input  logic [1:0]  cmd_pass,
   input  logic [2:0]  cmd_read,
   input  logic [2:0]  cmd_warp,
   input  logic [3:0]  cmd_opcode,
@@ -34,8 +34,6 @@
   output logic [31:0] op_mask
 );
 
-  logic pass;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       op_valid <= 1'b0;
@@ -49,7 +47,7 @@
     op_use_imm <= cmd_use_imm;
     op_opcode  <= cmd_opcode;
     op_warp    <= cmd_warp;
-    pass       <= cmd_pass;
+    op_pass    <= cmd_pass;
     op_read    <= cmd_read;
     op_src_a   <= cmd_src_a;
     op_src_b   <= cmd_src_b;
@@ -59,7 +57,4 @@
     op_mask    <= cmd_mask;
   end
 
-  // Base revision issues passes 0 and 1 only
-  assign op_pass = {1'b0, pass};
-
 endmodule
