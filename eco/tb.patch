diff -ruN a/tb/bench.f b/tb/bench.f
--- a/tb/bench.f	2026-12-20 14:25:00.297416950 +0000
+++ b/tb/bench.f	2026-12-20 14:25:00.306880918 +0000
@@ -34,7 +34,9 @@
 tb/exu_shuffle_latency_check.sv
 tb/exu_port_check.sv
 tb/exu_gate_check.sv
+tb/exu_compaction_check.sv
 tb/exu_tb_tests.sv
 tb/cabrera_exu_tb.sv
 tb/exu_shuffle_latency_bind.sv
 tb/exu_partition_bind.sv
+tb/exu_compaction_bind.sv
diff -ruN a/tb/cabrera_exu_tb.sv b/tb/cabrera_exu_tb.sv
--- a/tb/cabrera_exu_tb.sv	2026-12-20 14:25:00.297509774 +0000
+++ b/tb/cabrera_exu_tb.sv	2026-12-20 14:25:00.306051549 +0000
@@ -205,15 +205,22 @@
       finish_run();
   end
 
+  // The final revision is expected unless +revision=base names the base
   initial begin
     exu_tb_tests tests;
     int unsigned seed;
+    string       revision;
     seed = 1;
+    revision = "final";
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
-    compaction = $test$plusargs("compaction");
+    void'($value$plusargs("revision=%s", revision));
+    if (revision != "final" && revision != "base")
+      $fatal(1, "revision %s is neither base nor final", revision);
+    compaction = revision == "final";
     seed_random(seed);
     model = new();
+    model.id_value = compaction ? ID_FINAL : ID_BASE;
     for (int w = 0; w < 8; w++) begin
       ops_accepted_warp[w] = 0;
       last_accept_cycle[w] = 0;
@@ -222,7 +229,7 @@
     return_pass_delay = '{0, 0};
     for (int position = 0; position < 4; position++)
       store_holds[position] = 0;
-    $display("test %s seed %0d", test_name, seed);
+    $display("test %s seed %0d revision %s", test_name, seed, revision);
     tests = new();
     tests.run();
     finish_run();
diff -ruN a/tb/exu_compaction_bind.sv b/tb/exu_compaction_bind.sv
--- a/tb/exu_compaction_bind.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/exu_compaction_bind.sv	2026-12-20 14:25:00.306165767 +0000
@@ -0,0 +1,17 @@
+// Compaction checker bound into every slice, at its op_ port
+bind exu_slice exu_compaction_check u_compaction_check (
+  .clk        (clk),
+  .rst_n      (rst_n),
+  .op_valid   (op_valid),
+  .op_last    (op_last),
+  .op_use_imm (op_use_imm),
+  .op_opcode  (op_opcode),
+  .op_warp    (op_warp),
+  .op_pass    (op_pass),
+  .op_read    (op_read),
+  .op_src_a   (op_src_a),
+  .op_src_b   (op_src_b),
+  .op_dst     (op_dst),
+  .op_mask    (op_mask),
+  .op_slice   (op_slice)
+);
diff -ruN a/tb/exu_compaction_check.sv b/tb/exu_compaction_check.sv
--- a/tb/exu_compaction_check.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/exu_compaction_check.sv	2026-12-20 14:25:00.306932772 +0000
@@ -0,0 +1,83 @@
+// Compacted commands and bank writes at one slice's op_ port
+module exu_compaction_check (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        op_valid,
+  input logic        op_last,
+  input logic        op_use_imm,
+  input logic [3:0]  op_opcode,
+  input logic [2:0]  op_warp,
+  input logic [1:0]  op_pass,
+  input logic [2:0]  op_read,
+  input logic [4:0]  op_src_a,
+  input logic [4:0]  op_src_b,
+  input logic [4:0]  op_dst,
+  input logic [31:0] op_mask,
+  input logic [1:0]  op_slice
+);
+
+  import exu_pkg::*;
+  import exu_ref_pkg::*;
+  import exu_tb_pkg::*;
+
+  bit [3:0] writes;
+  bit [3:0] written_last = '0;
+  bit [3:0] written_before = '0;
+  bit       compacted_last = 1'b0;
+  bit       one_pass;
+  bit       counting;
+  int       bank;
+
+  initial
+    compaction_checker_bound = 1'b1;
+
+  // Each command writes seven edges after it reaches the port: the last command of a pass of a lane
+  // op or shuffle the bank of its half, and a compacted command both banks of its pair. Three
+  // consecutive commands that write one bank are therefore three consecutive writes to it.
+  always @(posedge clk) begin
+    counting = op_slice == 2'd0;
+    writes = '0;
+    if (rst_n !== 1'b1) begin
+      written_last = '0;
+      written_before = '0;
+      compacted_last = 1'b0;
+    end else begin
+      if (op_valid === 1'b1) begin
+        one_pass = runs_in_one_pass(op_opcode, op_use_imm, op_src_a, op_src_b, op_mask);
+        bank = (op_dst + op_warp + 2 * op_pass[0]) % 4;
+        if (op_pass == PASS_COMPACT) begin
+          writes = 4'(1 << bank) | 4'(1 << ((bank + 2) % 4));
+          if (!compaction || !one_pass || op_last !== 1'b1 || op_read[2] !== 1'b0) begin
+            fail($sformatf("slice %0d took a compacted command of opcode %0d, mask %08h, sources r%0d and r%0d, read %b, last %b",
+                           op_slice, op_opcode, op_mask, op_src_a, op_src_b, op_read, op_last));
+            $error("compacted command");
+          end
+          if (counting) begin
+            compacted_commands++;
+            if (compacted_last)
+              compacted_in_a_row++;
+          end
+        end else begin
+          if (op_last === 1'b1 && op_opcode != OP_LD && op_opcode != OP_ST)
+            writes = 4'(1 << bank);
+          if (compaction && one_pass) begin
+            fail($sformatf("slice %0d took a pass %0d command of opcode %0d, mask %08h, sources r%0d and r%0d, which runs in one pass",
+                           op_slice, op_pass, op_opcode, op_mask, op_src_a, op_src_b));
+            $error("op not compacted");
+          end
+          if (counting)
+            two_pass_commands++;
+        end
+      end
+      if ((writes & written_last & written_before) != '0) begin
+        fail($sformatf("slice %0d: bank mask %b written at three consecutive edges", op_slice,
+                       writes & written_last & written_before));
+        $error("three consecutive bank writes");
+      end
+      compacted_last = op_valid === 1'b1 && op_pass == PASS_COMPACT;
+      written_before = written_last;
+      written_last = writes;
+    end
+  end
+
+endmodule
diff -ruN a/tb/exu_gate_check.sv b/tb/exu_gate_check.sv
--- a/tb/exu_gate_check.sv	2026-12-20 14:25:00.297563842 +0000
+++ b/tb/exu_gate_check.sv	2026-12-20 14:25:00.306981650 +0000
@@ -36,6 +36,7 @@
   bit [3:0]    lane_passed = '0;
   int          slice;
   bit [3:0]    threads;
+  int          active_in_group;
 
   function automatic string state(bit open);
     return open ? "open" : "closed";
@@ -76,6 +77,15 @@
         else
           root_due |= 8'((1 << OTHER_EDGES) - 1);
         threads = op_mask[8 * slice + 4 * op_pass[0] +: 4];
+
+        // A compacted pass runs each lane group's active threads on the group's first lanes
+        if (op_pass === PASS_COMPACT)
+          for (int group = 0; group < 2; group++) begin
+            active_in_group = op_mask[8 * slice + 2 * group] + op_mask[8 * slice + 2 * group + 1]
+                            + op_mask[8 * slice + 2 * group + 4] + op_mask[8 * slice + 2 * group + 5];
+            threads[2 * group] = active_in_group >= 1;
+            threads[2 * group + 1] = active_in_group >= 2;
+          end
         if (op_last === 1'b1 && op_opcode <= OP_DOT4U)
           for (int lane = 0; lane < 4; lane++)
             if (threads[lane])
diff -ruN a/tb/exu_ref_model.sv b/tb/exu_ref_model.sv
--- a/tb/exu_ref_model.sv	2026-12-20 14:25:00.297712269 +0000
+++ b/tb/exu_ref_model.sv	2026-12-20 14:25:00.307039646 +0000
@@ -28,7 +28,9 @@
   localparam bit [11:0] REG_ISSUE_COUNT = 12'h014;
   localparam bit [11:0] REG_CYCLE_COUNT = 12'h018;
 
-  localparam bit [31:0] ID_VALUE = 32'hCAB0_E001;
+  // ID of each revision
+  localparam bit [31:0] ID_BASE  = 32'hCAB0_E001;
+  localparam bit [31:0] ID_FINAL = 32'hCAB0_E002;
 
   localparam bit [1:0] RESP_OKAY   = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
@@ -57,6 +59,28 @@
     endcase
   endfunction
 
+  // At most two active threads in each lane group of every slice (threads 0, 1, 4 and 5 of a
+  // slice, and 2, 3, 6 and 7)
+  function automatic bit lanes_fit(bit [31:0] mask);
+    int low;
+    int high;
+    lanes_fit = 1'b1;
+    for (int s = 0; s < 4; s++) begin
+      low = mask[8 * s] + mask[8 * s + 1] + mask[8 * s + 4] + mask[8 * s + 5];
+      high = mask[8 * s + 2] + mask[8 * s + 3] + mask[8 * s + 6] + mask[8 * s + 7];
+      if (low > 2 || high > 2)
+        lanes_fit = 1'b0;
+    end
+  endfunction
+
+  // An op that the final revision runs in one pass: an ALU op or MOV whose mask fits and which
+  // reads one register, or two whose numbers differ in bit 0
+  function automatic bit runs_in_one_pass(bit [3:0] opcode, bit use_imm, bit [4:0] src_a, bit [4:0] src_b,
+                                          bit [31:0] mask);
+    runs_in_one_pass = opcode <= OP_MOV && lanes_fit(mask)
+                       && (use_imm || opcode == OP_MOV || src_a == src_b || src_a[0] != src_b[0]);
+  endfunction
+
   // Contents of a memory word that was never stored
   function automatic bit [31:0] memory_default(bit [31:0] address);
     bit [31:0] hash;
@@ -118,6 +142,7 @@
     shuffle_result_t shuffle_results [8][$];
 
     // AXI4-Lite registers held by the model
+    bit [31:0] id_value = ID_FINAL;
     bit [31:0] scratch;
     bit [7:0]  warp_enable;
     longint unsigned ops_since_clear;
@@ -347,7 +372,7 @@
       exact = 1'b1;
       case ({address[11:2], 2'b00})
         REG_ID:
-          data = ID_VALUE;
+          data = id_value;
         REG_STATUS:
           exact = 1'b0;
         REG_SCRATCH:
diff -ruN a/tb/exu_tb_lsu.sv b/tb/exu_tb_lsu.sv
--- a/tb/exu_tb_lsu.sv	2026-12-20 14:25:00.298019144 +0000
+++ b/tb/exu_tb_lsu.sv	2026-12-20 14:25:00.306328287 +0000
@@ -197,6 +197,7 @@
         lsu_beat_budget--;
       last_progress = cycle;
       last_beat_cycle = cycle;
+      beat_taken_cycle[lsu_op_warp] = cycle;
     end
     if (ld_ret_valid === 1'b1 && ld_ret_ready !== 1'b1)
       return_stalls++;
diff -ruN a/tb/exu_tb_pkg.sv b/tb/exu_tb_pkg.sv
--- a/tb/exu_tb_pkg.sv	2026-12-20 14:25:00.298080240 +0000
+++ b/tb/exu_tb_pkg.sv	2026-12-20 14:25:00.306650691 +0000
@@ -8,7 +8,7 @@
 
   // Run status
   string           test_name = "workload";
-  bit              compaction = 1'b0;
+  bit              compaction = 1'b1;
   int unsigned     failures = 0;
   longint unsigned cycle = 0;
   longint unsigned last_progress = 0;
@@ -56,6 +56,7 @@
   int unsigned     loads_pending = 0;
   longint unsigned return_stalls = 0;
   longint unsigned return_taken_cycle [8][32][2];
+  longint unsigned beat_taken_cycle [8];
   longint unsigned lsu_discards = 0;
   int unsigned     store_holds [4];
   longint unsigned beats_checked = 0;
@@ -69,6 +70,10 @@
   longint unsigned gate_edges_checked = 0;
   longint unsigned gate_edges_closed = 0;
   bit [7:0]        warps_disabled = 8'h00;
+  bit              compaction_checker_bound = 1'b0;
+  longint unsigned compacted_commands = 0;
+  longint unsigned compacted_in_a_row = 0;
+  longint unsigned two_pass_commands = 0;
 
   // Port state around resets, kept by the testbench top
   bit [7:0]        issue_ready_seen = 8'h00;
@@ -189,6 +194,9 @@
       if (reports_checked == 0)
         fail("partition port checkers saw no load-return report");
     end
+    if (compaction_checker_bound)
+      $display("compaction checker: %0d compacted commands, %0d right after another, %0d two-pass commands",
+               compacted_commands, compacted_in_a_row, two_pass_commands);
     if (failures == 0)
       $display("BENCH PASS");
     else
diff -ruN a/tb/exu_tb_tests.sv b/tb/exu_tb_tests.sv
--- a/tb/exu_tb_tests.sv	2026-12-20 14:25:00.298133464 +0000
+++ b/tb/exu_tb_tests.sv	2026-12-20 14:25:00.306781278 +0000
@@ -898,7 +898,8 @@
       measure_interval("fit_three_sources", 2, OP_DOT4, 5, 8, 11, 32'hF0F0_F0F0);
     endtask
 
-    // Divergent and single-thread masks on every kind of op
+    // Divergent and single-thread masks on every kind of op, then the compaction cases, since the
+    // sign-off bench has no run to spare for them
     task test_masks();
       init_all();
       for (int t = 0; t < 32; t++)
@@ -907,6 +908,7 @@
         for (int w = 0; w < 8; w++)
           push_op(random_op(w, 1'b1));
       drain();
+      test_compaction();
     endtask
 
     // Independent loads or stores from every warp, lsu_op_ready high and prompt returns; the
@@ -1372,6 +1374,275 @@
     endtask
 
     // -------------------------------------------------------------------------------------
+    // Compaction
+
+    // Cycles per op transferred at the issue port. The first ops of a stream fill the instruction
+    // buffers faster than ops start, so the window opens after them.
+    task stream_interval(output real interval, input longint unsigned start_ops, input int total, input int lead,
+                         input int tail);
+      longint unsigned start_cycle;
+      wait_ops(start_ops + lead);
+      start_cycle = cycle;
+      wait_ops(start_ops + total - tail);
+      interval = 1.0 * (cycle - start_cycle) / (total - lead - tail);
+    endtask
+
+    function void expect_interval(string name, real interval, real expected);
+      if (interval > expected * 1.03 || interval < expected * 0.97)
+        fail($sformatf("%s: an op every %0.3f cycles, expected %0.1f", name, interval, expected));
+    endfunction
+
+    // The interval measure: every warp alternates ADD r4 = r5 + r8 and XOR r9 = r3 ^ r14
+    function void push_interval_workload(int per_warp);
+      for (int i = 0; i < per_warp; i++)
+        for (int w = 0; w < 8; w++)
+          if (i % 2 == 0)
+            push_op(make_op(w, OP_ADD, 4, 5, 8, 0, 1'b0, 32'h0, 32'h0F0F_0F0F));
+          else
+            push_op(make_op(w, OP_XOR, 9, 3, 14, 0, 1'b0, 32'h0, 32'hF0F0_F0F0));
+    endfunction
+
+    task measure_compact_interval();
+      longint unsigned start_ops;
+      real             interval;
+      start_ops = ops_accepted;
+      push_interval_workload(30);
+      stream_interval(interval, start_ops, 240, 40, 16);
+      $display("FIGURE compact_issue_interval %0.3f", interval);
+      expect_interval("compact_issue_interval", interval, compaction ? 1.0 : 2.0);
+      drain();
+    endtask
+
+    // Independent ops of one kind from every warp into r16 to r31; an op that compacts takes one
+    // cycle in the final revision, and every other op here two. Warps served in turn write one
+    // register, so they alternate between the bank pairs and never meet the hold.
+    task compact_stream(string name, bit [3:0] opcode, int src_a, int src_b, int src_c, bit use_imm,
+                        bit [31:0] mask, bit one_pass);
+      longint unsigned start_ops;
+      real             interval;
+      start_ops = ops_accepted;
+      for (int i = 0; i < 16; i++)
+        for (int w = 0; w < 8; w++)
+          push_op(make_op(w, opcode, 16 + i % 16, src_a, src_b, src_c, use_imm, 32'h0000_0101 * i, mask));
+      stream_interval(interval, start_ops, 128, 40, 8);
+      $display("%s with mask %08h: an op every %0.3f cycles", name, mask, interval);
+      expect_interval(name, interval, (compaction && one_pass) ? 1.0 : 2.0);
+      if (runs_in_one_pass(opcode, use_imm, 5'(src_a), 5'(src_b), mask) != one_pass)
+        fail($sformatf("%s with mask %08h: the model's rule disagrees with the test", name, mask));
+      drain();
+    endtask
+
+    // Masks of one slice that just fit after shifting (two threads in each lane group) or just miss
+    // (three in one group), with the other slices at 0x0F
+    task compaction_masks();
+      bit [7:0]  fitting [6];
+      bit [7:0]  missing [4];
+      bit [31:0] mask;
+      fitting = '{8'h5A, 8'h3C, 8'h66, 8'hC3, 8'h99, 8'h00};
+      missing = '{8'h33, 8'h23, 8'h13, 8'h8C};
+      for (int s = 0; s < 4; s++) begin
+        foreach (fitting[i]) begin
+          mask = 32'h0F0F_0F0F;
+          mask[8 * s +: 8] = fitting[i];
+          compact_stream($sformatf("fit_slice%0d", s), OP_ADD, 5, 8, 0, 1'b0, mask, 1'b1);
+        end
+        foreach (missing[i]) begin
+          mask = 32'h0F0F_0F0F;
+          mask[8 * s +: 8] = missing[i];
+          compact_stream($sformatf("miss_slice%0d", s), OP_ADD, 5, 8, 0, 1'b0, mask, 1'b0);
+        end
+      end
+      drain();
+    endtask
+
+    // Sources: an odd pair, a repeated register, immediates and MOV compact, an even pair and the
+    // dot products' three sources do not
+    task compaction_sources();
+      compact_stream("odd_pair", OP_ADD, 5, 8, 0, 1'b0, 32'h0F0F_0F0F, 1'b1);
+      compact_stream("same_source", OP_ADD, 5, 5, 0, 1'b0, 32'h5A5A_5A5A, 1'b1);
+      compact_stream("immediate", OP_ADD, 5, 8, 0, 1'b1, 32'h9999_9999, 1'b1);
+      compact_stream("mov_immediate", OP_MOV, 0, 0, 0, 1'b1, 32'hC3C3_C3C3, 1'b1);
+      compact_stream("mov_register", OP_MOV, 7, 0, 0, 1'b0, 32'h6666_6666, 1'b1);
+      compact_stream("shift_odd_pair", OP_SRA, 12, 3, 0, 1'b0, 32'h3C3C_3C3C, 1'b1);
+      compact_stream("even_pair", OP_SUB, 4, 6, 0, 1'b0, 32'h0F0F_0F0F, 1'b0);
+      compact_stream("three_sources", OP_DOT4, 5, 8, 11, 1'b0, 32'hF0F0_F0F0, 1'b0);
+      compact_stream("three_sources_c_is_a", OP_DOT4U, 5, 6, 5, 1'b0, 32'h0F0F_0F0F, 1'b0);
+      drain();
+    endtask
+
+    // Compacted ops with shuffles, loads and stores of the same warps between them, reading each
+    // other's results
+    task compaction_mixed();
+      int mode;
+      for (int i = 0; i < 10; i++)
+        for (int w = 0; w < 8; w++) begin
+          mode = (i + w) % 4;
+          push_op(make_op(w, OP_ADD, 16, 5, 8, 0, 1'b0, 32'h0, 32'h5A5A_5A5A));
+          push_op(make_op(w, OP_SHFL, 17, 16, 24, 0, 1'b0, shuffle_imm(mode, 5, 1 + i), any_mask()));
+          push_op(make_op(w, OP_XOR, 18, 17, 4, 0, 1'b0, 32'h0, 32'h0F0F_0F0F));
+          push_op(make_op(w, OP_LD, 19, 1 + i % 2, 0, 0, 1'b0, 32'h0, FULL_MASK));
+          push_op(make_op(w, OP_ADD, 20, 19, 16, 0, 1'b0, 32'h0, 32'h9999_9999));
+          push_op(make_op(w, OP_ST, 0, 2, 20, 0, 1'b0, 32'h0, FULL_MASK));
+          push_op(make_op(w, OP_MOV, 21, 0, 0, 0, 1'b1, 32'h2100_0000 + i, 32'hC3C3_C3C3));
+          push_op(make_op(w, OP_SUB, 22, 21, 18, 0, 1'b0, 32'h0, 32'h3C3C_3C3C));
+        end
+      drain();
+    endtask
+
+    // One op each from warps 0, 2 and 4, then a load from warp 6, all buffered while the warps are
+    // disabled and released together. An op of warp 7 just before makes the round robin start at
+    // warp 0. With every op into r4 the ops write banks 0 and 2, so warp 4 starts a cycle late and
+    // the load's first beat comes a cycle later than with warp 4's op into r7. Warp 0's op is
+    // compacted, or with a full mask takes two passes, whose second command's write to bank 2
+    // makes the hold.
+    task compaction_hold_once(bit hold, bit [31:0] first_mask, output longint unsigned beat_delay);
+      bit [1:0]        response;
+      longint unsigned handshake;
+      longint unsigned start_ops;
+      push_op(make_op(7, OP_MOV, 30, 0, 0, 0, 1'b1, 32'h7777_0000, FULL_MASK));
+      drain();
+      write_check(REG_WARP_ENABLE, 32'h0, 4'h1);
+      start_ops = ops_accepted;
+      push_op(make_op(0, OP_ADD, 4, 5, 8, 0, 1'b0, 32'h0, first_mask));
+      push_op(make_op(2, OP_ADD, 4, 5, 8, 0, 1'b0, 32'h0, 32'h0F0F_0F0F));
+      push_op(make_op(4, OP_ADD, hold ? 4 : 7, 5, 8, 0, 1'b0, 32'h0, 32'h0F0F_0F0F));
+      push_op(make_op(6, OP_LD, 7, 1, 0, 0, 1'b0, 32'h0, FULL_MASK));
+      wait_ops(start_ops + 4);
+      wait_cycles(10);
+      beat_taken_cycle[6] = 0;
+      axi_write(REG_WARP_ENABLE, 32'hFF, 4'h1, response, handshake);
+      void'(model.axi_write(REG_WARP_ENABLE, 32'hFF, 4'h1, 1'b0));
+      while (beat_taken_cycle[6] == 0)
+        @(clock_rise);
+      beat_delay = beat_taken_cycle[6] - handshake;
+      drain();
+    endtask
+
+    task compaction_hold();
+      longint unsigned without_hold;
+      longint unsigned with_hold;
+      bit [31:0]       first_mask [2];
+      lsu_ready_mode = READY_ALWAYS;
+      first_mask = '{32'h0F0F_0F0F, FULL_MASK};
+      foreach (first_mask[i]) begin
+        compaction_hold_once(1'b1, first_mask[i], with_hold);
+        compaction_hold_once(1'b0, first_mask[i], without_hold);
+        $display("hold after warp 0's op with mask %08h: first beat of warp 6's load %0d cycles after the enable, %0d without the hold",
+                 first_mask[i], with_hold, without_hold);
+        if (with_hold != without_hold + (compaction ? 1 : 0))
+          fail($sformatf("warp 6's load beat %0d cycles after the enable with the hold and %0d without, expected %0d more",
+                         with_hold, without_hold, compaction ? 1 : 0));
+      end
+    endtask
+
+    // Warp 0 alone starts its ops every 2 cycles, one pass or two
+    task compaction_one_warp();
+      longint unsigned start_ops;
+      real             interval;
+      write_check(REG_WARP_ENABLE, 32'h01, 4'h1);
+      start_ops = ops_accepted;
+      for (int i = 0; i < 40; i++)
+        push_op(make_op(0, OP_ADD, 16 + i % 16, 5, 8, 0, 1'b0, 32'h0, 32'h0F0F_0F0F));
+      stream_interval(interval, start_ops, 40, 8, 4);
+      $display("one warp: an op every %0.3f cycles", interval);
+      expect_interval("one_warp", interval, 2.0);
+      drain();
+      write_check(REG_WARP_ENABLE, 32'hFF, 4'h1);
+    endtask
+
+    // Loads of the odd warps into banks 0 and 2 return while the even warps stream compacted ops
+    // into banks 0 and 2, so returns queue behind two bank writes at most edges
+    task compaction_load_returns();
+      longint unsigned stalls_before;
+      lsu_ready_mode = READY_RANDOM;
+      lsu_ready_percent = 70;
+      return_delay_min = 2;
+      return_delay_max = 16;
+      return_gap_percent = 30;
+      stalls_before = return_stalls;
+      for (int i = 0; i < 40; i++)
+        for (int w = 0; w < 8; w++)
+          if (w % 2 == 0)
+            push_op(make_op(w, OP_ADD, 10 + 2 * (i % 8), 5, 8, 0, 1'b0, 32'h0, 32'h5A5A_5A5A));
+          else if (i % 2 == 0)
+            push_op(make_op(w, OP_LD, 25 + 2 * (i / 2 % 4), 1 + i / 2 % 2, 0, 0, 1'b0, 32'h0, any_mask()));
+      drain();
+      $display("load returns under compacted writes: %0d cycles with a beat offered and ld_ret_ready low",
+               return_stalls - stalls_before);
+      lsu_ready_mode = READY_ALWAYS;
+      return_gap_percent = 0;
+    endtask
+
+    // Core reset in the interval workload. The first op after it is a compacted MOV offered before
+    // the ports open, which must be taken at the first edge with issue_ready high.
+    task compaction_core_reset();
+      longint unsigned first_accept;
+      push_interval_workload(30);
+      wait_ops(ops_accepted + 60);
+      issue_hold = 1'b1;
+      lsu_hold = 1'b1;
+      wait_fall();
+      core_reset_n = 1'b0;
+      core_reset = 1'b1;
+      ports_closed = 1'b1;
+      $display("core reset at cycle %0d in the compacted stream, %0d ops queued", cycle, queued_ops());
+      wait_cycles(4);
+      check_ports_closed = 1'b1;
+      model.reset_core();
+      model.memory = lsu_memory;
+      for (int w = 0; w < 8; w++)
+        issue_queue[w].delete();
+      wait_cycles(20);
+
+      push_op(make_op(0, OP_MOV, 5, 0, 0, 0, 1'b1, 32'h0505_0505, 32'h0F0F_0F0F));
+      issue_offer_any = 1'b1;
+      issue_hold = 1'b0;
+      first_accept = ops_accepted;
+      first_accept_cycle = 0;
+      release_core_reset();
+      wait_cycles(2);
+      issue_offer_any = 1'b0;
+      lsu_hold = 1'b0;
+      if (ops_accepted == first_accept)
+        fail("no compacted op accepted at the first edge after the core ports opened");
+      else if (first_accept_cycle != issue_open_cycle)
+        fail($sformatf("first compacted op after core reset accepted at cycle %0d, ports opened at %0d",
+                       first_accept_cycle, issue_open_cycle));
+
+      // Registers are undefined after the reset, so every warp is set up again
+      init_all();
+      drain();
+      push_interval_workload(8);
+      drain();
+    endtask
+
+    // AXI reset alone while the interval workload streams
+    task compaction_axi_reset();
+      push_interval_workload(30);
+      wait_ops(ops_accepted + 40);
+      axi_reset_in_traffic();
+      drain();
+    endtask
+
+    task test_compaction();
+      init_all();
+      drain();
+      measure_compact_interval();
+      compaction_masks();
+      compaction_sources();
+      compaction_mixed();
+      compaction_hold();
+      compaction_one_warp();
+      compaction_load_returns();
+      compaction_axi_reset();
+      compaction_core_reset();
+      if (compaction_checker_bound && compaction && compacted_in_a_row == 0)
+        fail("compaction checker saw no compacted command right after another");
+      if (compaction_checker_bound && !compaction && compacted_commands != 0)
+        fail("compaction checker saw compacted commands in the base revision");
+    endtask
+
+    // -------------------------------------------------------------------------------------
     // Run
 
     task run();
@@ -1389,6 +1660,7 @@
         "axi":            test_axi();
         "resets":         test_resets();
         "stall_one_warp": test_stall_one_warp();
+        "compaction":     test_compaction();
         default:          fail($sformatf("unknown test %s", test_name));
       endcase
 
