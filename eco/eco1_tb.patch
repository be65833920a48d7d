diff -ruN a/tb/bench.f b/tb/bench.f
--- a/tb/bench.f	2026-12-21 03:26:38.876511638 +0000
+++ b/tb/bench.f	2026-12-21 03:53:45.800216730 +0000
@@ -35,6 +35,7 @@
 tb/exu_port_check.sv
 tb/exu_gate_check.sv
 tb/exu_compaction_check.sv
+tb/exu_pick_check.sv
 tb/exu_tb_tests.sv
 tb/cabrera_exu_tb.sv
 tb/exu_shuffle_latency_bind.sv
diff -ruN a/tb/cabrera_exu_tb.sv b/tb/cabrera_exu_tb.sv
--- a/tb/cabrera_exu_tb.sv	2026-12-21 03:26:38.876835207 +0000
+++ b/tb/cabrera_exu_tb.sv	2026-12-21 03:53:29.132400132 +0000
@@ -205,22 +205,24 @@
       finish_run();
   end
 
-  // The final revision is expected unless +revision=base names the base
+  // ECO 1 is expected unless +revision names the final revision (no CONTROL register) or the base
   initial begin
     exu_tb_tests tests;
     int unsigned seed;
     string       revision;
     seed = 1;
-    revision = "final";
+    revision = "eco1";
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("revision=%s", revision));
-    if (revision != "final" && revision != "base")
-      $fatal(1, "revision %s is neither base nor final", revision);
-    compaction = revision == "final";
+    if (revision != "eco1" && revision != "final" && revision != "base")
+      $fatal(1, "revision %s is not eco1, final or base", revision);
+    compaction = revision != "base";
     seed_random(seed);
     model = new();
     model.id_value = compaction ? ID_FINAL : ID_BASE;
+    model.has_control = revision == "eco1";
+    model.has_compaction = compaction;
     for (int w = 0; w < 8; w++) begin
       ops_accepted_warp[w] = 0;
       last_accept_cycle[w] = 0;
diff -ruN a/tb/exu_compaction_bind.sv b/tb/exu_compaction_bind.sv
--- a/tb/exu_compaction_bind.sv	2026-12-21 03:26:38.877040751 +0000
+++ b/tb/exu_compaction_bind.sv	2026-12-21 03:53:45.547791867 +0000
@@ -15,3 +15,13 @@
   .op_mask    (op_mask),
   .op_slice   (op_slice)
 );
+
+// Pick checker bound into the scheduler, where the picks and the heads are seen
+bind exu_scheduler exu_pick_check u_pick_check (
+  .clk        (clk),
+  .rst_n      (rst_n),
+  .head_valid (head_valid),
+  .pop        (pop),
+  .pick       (pick),
+  .grant_warp (grant_warp)
+);
diff -ruN a/tb/exu_compaction_check.sv b/tb/exu_compaction_check.sv
--- a/tb/exu_compaction_check.sv	2026-12-21 03:26:38.877185446 +0000
+++ b/tb/exu_compaction_check.sv	2026-12-21 03:53:45.532419850 +0000
@@ -28,6 +28,10 @@
   bit       counting;
   int       bank;
 
+  // Form of the op of each warp whose commands pass now, from its pick
+  picked_op_t  picked;
+  issue_form_t form [8];
+
   initial
     compaction_checker_bound = 1'b1;
 
@@ -41,12 +45,44 @@
       written_last = '0;
       written_before = '0;
       compacted_last = 1'b0;
+      foreach (form[w])
+        form[w] = FORM_EITHER;
     end else begin
       if (op_valid === 1'b1) begin
         one_pass = runs_in_one_pass(op_opcode, op_use_imm, op_src_a, op_src_b, op_mask);
         bank = (op_dst + op_warp + 2 * op_pass[0]) % 4;
+
+        // An op that runs in one pass starts with its compacted command or its only pass 0 command,
+        // and must be the oldest op of its warp that the pick checker recorded
+        if (one_pass && (op_pass == PASS_COMPACT || op_pass == PASS_LOW)) begin
+          form[op_warp] = FORM_EITHER;
+          if (picked_ops[op_slice][op_warp].size() == 0) begin
+            fail($sformatf("slice %0d started an op of warp %0d, opcode %0d, r%0d from r%0d and r%0d, mask %08h, with no pick recorded",
+                           op_slice, op_warp, op_opcode, op_dst, op_src_a, op_src_b, op_mask));
+            $error("op without a pick");
+          end else begin
+            picked = picked_ops[op_slice][op_warp].pop_front();
+            if (picked.op[OP_OPCODE_LSB +: 4] != op_opcode || picked.op[OP_DST_LSB +: 5] != op_dst
+                || picked.op[OP_SRC_A_LSB +: 5] != op_src_a || picked.op[OP_SRC_B_LSB +: 5] != op_src_b
+                || picked.op[OP_USE_IMM] != op_use_imm || picked.op[OP_MASK_LSB +: 32] != op_mask) begin
+              fail($sformatf("slice %0d started an op of warp %0d, opcode %0d, r%0d from r%0d and r%0d, mask %08h, where the pick was opcode %0d, r%0d from r%0d and r%0d, mask %08h",
+                             op_slice, op_warp, op_opcode, op_dst, op_src_a, op_src_b, op_mask,
+                             picked.op[OP_OPCODE_LSB +: 4], picked.op[OP_DST_LSB +: 5], picked.op[OP_SRC_A_LSB +: 5],
+                             picked.op[OP_SRC_B_LSB +: 5], picked.op[OP_MASK_LSB +: 32]));
+              $error("op other than the pick");
+            end else begin
+              form[op_warp] = picked.form;
+            end
+          end
+        end
+
         if (op_pass == PASS_COMPACT) begin
           writes = 4'(1 << bank) | 4'(1 << ((bank + 2) % 4));
+          if (form[op_warp] == FORM_TWO_PASS) begin
+            fail($sformatf("slice %0d took a compacted command of warp %0d, opcode %0d, mask %08h, sources r%0d and r%0d, whose compact flag was cleared at the head",
+                           op_slice, op_warp, op_opcode, op_mask, op_src_a, op_src_b));
+            $error("compacted command of an op without its compact flag");
+          end
           if (!compaction || !one_pass || op_last !== 1'b1 || op_read[2] !== 1'b0) begin
             fail($sformatf("slice %0d took a compacted command of opcode %0d, mask %08h, sources r%0d and r%0d, read %b, last %b",
                            op_slice, op_opcode, op_mask, op_src_a, op_src_b, op_read, op_last));
@@ -60,13 +96,15 @@
         end else begin
           if (op_last === 1'b1 && op_opcode != OP_LD && op_opcode != OP_ST)
             writes = 4'(1 << bank);
-          if (compaction && one_pass) begin
-            fail($sformatf("slice %0d took a pass %0d command of opcode %0d, mask %08h, sources r%0d and r%0d, which runs in one pass",
-                           op_slice, op_pass, op_opcode, op_mask, op_src_a, op_src_b));
+          if (one_pass && form[op_warp] == FORM_COMPACT) begin
+            fail($sformatf("slice %0d took a pass %0d command of warp %0d, opcode %0d, mask %08h, sources r%0d and r%0d, which runs in one pass and kept its compact flag",
+                           op_slice, op_pass, op_warp, op_opcode, op_mask, op_src_a, op_src_b));
             $error("op not compacted");
           end
           if (counting)
             two_pass_commands++;
+          if (counting && compaction && one_pass)
+            cleared_flag_commands++;
         end
       end
       if ((writes & written_last & written_before) != '0) begin
diff -ruN a/tb/exu_pick_check.sv b/tb/exu_pick_check.sv
--- a/tb/exu_pick_check.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/exu_pick_check.sv	2026-12-21 03:57:12.564301629 +0000
@@ -0,0 +1,66 @@
+// Buffer heads, picks and starts seen in the scheduler, for the reference model's compact flags
+module exu_pick_check (
+  input logic       clk,
+  input logic       rst_n,
+  input logic [7:0] head_valid,
+  input logic [7:0] pop,
+  input logic       pick,
+  input logic [2:0] grant_warp
+);
+
+  import exu_ref_pkg::*;
+  import exu_tb_pkg::*;
+
+  bit         in_reset = 1'b1;
+  bit         cleared_last = 1'b0;
+  bit         picked = 1'b0;
+  picked_op_t picked_op;
+  int         picked_warp;
+
+  // Each edge sees the heads, the pick and the pops as the last edge left them
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      // The records are dropped one edge into the reset, once the last command in flight has
+      // reached the slices
+      if (in_reset)
+        foreach (picked_ops[s, w])
+          picked_ops[s][w].delete();
+      in_reset = 1'b1;
+      picked = 1'b0;
+    end else begin
+      in_reset = 1'b0;
+
+      // Op picked at the last edge, recorded one edge late because the edge at which the response
+      // to a write of 1 rises is known only after it. A pick at that edge was made in the cycle
+      // between the bit's change and the heads' first clearing, and may still issue compacted.
+      // It is the only pick that the checkers let take either form.
+      if (picked) begin
+        if (picked_op.form == FORM_COMPACT && model.heads_cleared && !cleared_last) begin
+          picked_op.form = FORM_EITHER;
+          window_picks++;
+        end
+        for (int s = 0; s < 4; s++)
+          picked_ops[s][picked_warp].push_back(picked_op);
+        picked = 1'b0;
+      end
+      cleared_last = model.heads_cleared;
+
+      // The last edge took the flags of the ops that it left at the heads, if it cleared them
+      for (int w = 0; w < 8; w++)
+        if (head_valid[w] === 1'b1)
+          model.clear_head(w);
+
+      if (pick === 1'b1 && model.waiting[grant_warp].size() != 0 && model.waiting[grant_warp][0].one_pass) begin
+        picked = 1'b1;
+        picked_warp = grant_warp;
+        picked_op.op = model.waiting[grant_warp][0].op;
+        picked_op.form = model.waiting[grant_warp][0].compact ? FORM_COMPACT : FORM_TWO_PASS;
+      end
+
+      for (int w = 0; w < 8; w++)
+        if (pop[w] === 1'b1)
+          model.start_op(w);
+    end
+  end
+
+endmodule
diff -ruN a/tb/exu_ref_model.sv b/tb/exu_ref_model.sv
--- a/tb/exu_ref_model.sv	2026-12-21 03:26:38.880151507 +0000
+++ b/tb/exu_ref_model.sv	2026-12-21 03:57:06.907788304 +0000
@@ -20,6 +20,13 @@
     bit [31:0] defined;
   } shuffle_result_t;
 
+  // An op accepted and not yet started, with the compact flag that it still holds
+  typedef struct {
+    bit [95:0] op;
+    bit        one_pass;
+    bit        compact;
+  } waiting_op_t;
+
   // AXI4-Lite register offsets and responses
   localparam bit [11:0] REG_ID          = 12'h000;
   localparam bit [11:0] REG_STATUS      = 12'h004;
@@ -27,6 +34,7 @@
   localparam bit [11:0] REG_WARP_ENABLE = 12'h010;
   localparam bit [11:0] REG_ISSUE_COUNT = 12'h014;
   localparam bit [11:0] REG_CYCLE_COUNT = 12'h018;
+  localparam bit [11:0] REG_CONTROL     = 12'h01C;
 
   // ID of each revision
   localparam bit [31:0] ID_BASE  = 32'hCAB0_E001;
@@ -141,10 +149,21 @@
     // Shuffle results since the last core reset, per warp in issue order
     shuffle_result_t shuffle_results [8][$];
 
+    // Ops in each warp's instruction buffer or still to reach it, in issue order
+    waiting_op_t waiting [8][$];
+
     // AXI4-Lite registers held by the model
     bit [31:0] id_value = ID_FINAL;
     bit [31:0] scratch;
     bit [7:0]  warp_enable;
+    bit        has_control = 1'b1;
+    bit        has_compaction = 1'b1;
+    bit        compact_off;
+
+    // COMPACT_OFF as the buffer heads see it. A write takes effect at the first clk edge after its
+    // handshake, and the heads are cleared from the next edge, at which its response rises, up to
+    // the edge at which a write of 0 takes effect.
+    bit        heads_cleared;
     longint unsigned ops_since_clear;
     int unsigned undefined_reads;
     int unsigned index_shuffles;
@@ -161,8 +180,11 @@
           defined[w][r] = 32'h0;
         expected[w].delete();
         shuffle_results[w].delete();
+        waiting[w].delete();
       end
       warp_enable = 8'hFF;
+      compact_off = 1'b0;
+      heads_cleared = 1'b0;
       ops_since_clear = 0;
     endfunction
 
@@ -204,6 +226,19 @@
         undefined_reads++;
     endfunction
 
+    // Compact flags under COMPACT_OFF. An op that sits at the head of its warp's buffer at an edge
+    // that clears the heads loses its flag for good, and an op issues compacted exactly when it
+    // still holds the flag at its pick.
+    function void clear_head(int warp);
+      if (heads_cleared && waiting[warp].size() != 0)
+        waiting[warp][0].compact = 1'b0;
+    endfunction
+
+    function void start_op(int warp);
+      if (waiting[warp].size() != 0)
+        void'(waiting[warp].pop_front());
+    endfunction
+
     // Execute one decoded op in issue order
     function void execute(bit [95:0] op);
       bit [2:0]  warp;
@@ -222,6 +257,7 @@
       bit        operand_b_defined;
       bit [31:0] address;
       int        source;
+      waiting_op_t entry;
 
       warp    = op[OP_WARP_LSB +: 3];
       opcode  = op[OP_OPCODE_LSB +: 4];
@@ -234,6 +270,11 @@
       mask    = op[OP_MASK_LSB +: 32];
       ops_since_clear++;
 
+      entry.op = op;
+      entry.one_pass = runs_in_one_pass(opcode, use_imm, src_a, src_b, mask);
+      entry.compact = has_compaction && entry.one_pass;
+      waiting[warp].push_back(entry);
+
       case (opcode)
 
         // Warp shuffle; in IDX mode each thread names its source in its own register b
@@ -348,12 +389,16 @@
               scratch[8*i +: 8] = data[8*i +: 8];
           axi_write = RESP_OKAY;
         end
-        REG_WARP_ENABLE, REG_ISSUE_COUNT, REG_CYCLE_COUNT: begin
-          if (core_in_reset) begin
+        REG_WARP_ENABLE, REG_ISSUE_COUNT, REG_CYCLE_COUNT, REG_CONTROL: begin
+          if (address[11:2] == REG_CONTROL[11:2] && !has_control) begin
+            axi_write = RESP_DECERR;
+          end else if (core_in_reset) begin
             axi_write = RESP_SLVERR;
           end else begin
             if (address[11:2] == REG_WARP_ENABLE[11:2] && strobe[0])
               warp_enable = data[7:0];
+            if (address[11:2] == REG_CONTROL[11:2] && strobe[0])
+              compact_off = data[0];
             if (address[11:2] == REG_ISSUE_COUNT[11:2])
               ops_since_clear = 0;
             axi_write = RESP_OKAY;
@@ -377,11 +422,15 @@
           exact = 1'b0;
         REG_SCRATCH:
           data = scratch;
-        REG_WARP_ENABLE, REG_ISSUE_COUNT, REG_CYCLE_COUNT: begin
-          if (core_in_reset)
+        REG_WARP_ENABLE, REG_ISSUE_COUNT, REG_CYCLE_COUNT, REG_CONTROL: begin
+          if (address[11:2] == REG_CONTROL[11:2] && !has_control)
+            response = RESP_DECERR;
+          else if (core_in_reset)
             response = RESP_SLVERR;
           else if (address[11:2] == REG_WARP_ENABLE[11:2])
             data = {24'h0, warp_enable};
+          else if (address[11:2] == REG_CONTROL[11:2])
+            data = {31'h0, compact_off};
           else
             exact = 1'b0;
         end
diff -ruN a/tb/exu_tb_axi.sv b/tb/exu_tb_axi.sv
--- a/tb/exu_tb_axi.sv	2026-12-21 02:33:58.025857107 +0000
+++ b/tb/exu_tb_axi.sv	2026-12-21 03:53:25.471531381 +0000
@@ -22,6 +22,7 @@
   input  logic [1:0]  rresp
 );
 
+  import exu_ref_pkg::*;
   import exu_tb_pkg::*;
 
   int unsigned writes_open = 0;
@@ -96,6 +97,9 @@
     axi_request_t    request;
     axi_result_t     result;
     longint unsigned handshakes [$];
+    axi_request_t    taken [$];
+    axi_request_t    answered;
+    bit              response_up;
     bit              offering;
     int unsigned     address_delay;
     int unsigned     data_delay;
@@ -103,6 +107,7 @@
     int unsigned     step;
     int unsigned     wait_step;
     offering = 1'b0;
+    response_up = 1'b0;
     step = 0;
     wait_step = 0;
     address_delay = 0;
@@ -122,15 +127,27 @@
         offering = 1'b0;
         axi_write_taken = 1'b1;
         handshakes.push_back(cycle);
+        taken.push_back(request);
         wait_step = 0;
         ready_delay = axi_response_wait != 0 ? axi_response_wait : random_range(0, axi_delay_max);
       end else if ((awvalid && awready === 1'b1) || (wvalid && wready === 1'b1)) begin
         fail("write address and data taken apart");
       end
-      if (axi_closed)
+      if (axi_closed) begin
         handshakes.delete();
+        taken.delete();
+      end
       @(negedge clk);
 
+      // A CONTROL write answered OKAY sets or ends the heads' clearing from the edge at which its
+      // response rises, so the pick checker sees it at the next edge
+      if (bvalid === 1'b1 && !response_up && taken.size() != 0) begin
+        answered = taken.pop_front();
+        if (bresp === RESP_OKAY && answered.address[11:2] == REG_CONTROL[11:2] && answered.strobe[0])
+          model.heads_cleared = answered.data[0];
+      end
+      response_up = bvalid === 1'b1;
+
       // Next write
       if (!offering && axi_write_requests.size() != 0 && (axi_overlap || handshakes.size() == 0)) begin
         request = axi_write_requests.pop_front();
diff -ruN a/tb/exu_tb_pkg.sv b/tb/exu_tb_pkg.sv
--- a/tb/exu_tb_pkg.sv	2026-12-21 03:26:38.880737345 +0000
+++ b/tb/exu_tb_pkg.sv	2026-12-21 03:53:20.568728688 +0000
@@ -74,6 +74,19 @@
   longint unsigned compacted_commands = 0;
   longint unsigned compacted_in_a_row = 0;
   longint unsigned two_pass_commands = 0;
+  longint unsigned cleared_flag_commands = 0;
+  longint unsigned window_picks = 0;
+
+  // Form in which each picked op that runs in one pass must issue, per slice and warp in issue
+  // order, kept by the pick checker in the scheduler for the compaction checkers in the slices
+  typedef enum bit [1:0] {FORM_TWO_PASS, FORM_COMPACT, FORM_EITHER} issue_form_t;
+
+  typedef struct {
+    bit [95:0]   op;
+    issue_form_t form;
+  } picked_op_t;
+
+  picked_op_t      picked_ops [4][8][$];
 
   // Port state around resets, kept by the testbench top
   bit [7:0]        issue_ready_seen = 8'h00;
@@ -195,8 +208,8 @@
         fail("partition port checkers saw no load-return report");
     end
     if (compaction_checker_bound)
-      $display("compaction checker: %0d compacted commands, %0d right after another, %0d two-pass commands",
-               compacted_commands, compacted_in_a_row, two_pass_commands);
+      $display("compaction checker: %0d compacted commands, %0d right after another, %0d two-pass commands, %0d of them of ops whose compact flag was cleared; %0d picks in the cycle before the heads' first clearing",
+               compacted_commands, compacted_in_a_row, two_pass_commands, cleared_flag_commands, window_picks);
     if (failures == 0)
       $display("BENCH PASS");
     else
diff -ruN a/tb/exu_tb_tests.sv b/tb/exu_tb_tests.sv
--- a/tb/exu_tb_tests.sv	2026-12-21 03:26:38.881047485 +0000
+++ b/tb/exu_tb_tests.sv	2026-12-21 03:57:06.912553401 +0000
@@ -9,6 +9,14 @@
 
   class exu_tb_tests;
 
+    // CONTROL writes across the end of a core reset, and the STATUS reads that bound their response
+    int unsigned     okay_writes;
+    int unsigned     slverr_writes;
+    int unsigned     ready_before;
+    int unsigned     not_ready_after;
+    longint unsigned last_slverr;
+    longint unsigned first_okay;
+
     // -------------------------------------------------------------------------------------
     // Waiting
 
@@ -1134,7 +1142,7 @@
       longint unsigned elapsed;
       int unsigned     order [3];
       bit [11:0]       holes [6];
-      holes = '{12'h00C, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFC};
+      holes = '{12'h00C, model.has_control ? 12'h024 : 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFC};
 
       // Identifier, status and the read-only registers
       read_check(REG_ID, data);
@@ -1403,20 +1411,21 @@
             push_op(make_op(w, OP_XOR, 9, 3, 14, 0, 1'b0, 32'h0, 32'hF0F0_F0F0));
     endfunction
 
-    task measure_compact_interval();
+    task measure_compact_interval(string name, real expected);
       longint unsigned start_ops;
       real             interval;
       start_ops = ops_accepted;
       push_interval_workload(30);
       stream_interval(interval, start_ops, 240, 40, 16);
-      $display("FIGURE compact_issue_interval %0.3f", interval);
-      expect_interval("compact_issue_interval", interval, compaction ? 1.0 : 2.0);
+      $display("FIGURE %s %0.3f", name, interval);
+      expect_interval(name, interval, expected);
       drain();
     endtask
 
     // Independent ops of one kind from every warp into r16 to r31; an op that compacts takes one
-    // cycle in the final revision, and every other op here two. Warps served in turn write one
-    // register, so they alternate between the bank pairs and never meet the hold.
+    // cycle in the final revision while COMPACT_OFF is clear, and every other op here two. Warps
+    // served in turn write one register, so they alternate between the bank pairs and never meet
+    // the hold.
     task compact_stream(string name, bit [3:0] opcode, int src_a, int src_b, int src_c, bit use_imm,
                         bit [31:0] mask, bit one_pass);
       longint unsigned start_ops;
@@ -1427,7 +1436,7 @@
           push_op(make_op(w, opcode, 16 + i % 16, src_a, src_b, src_c, use_imm, 32'h0000_0101 * i, mask));
       stream_interval(interval, start_ops, 128, 40, 8);
       $display("%s with mask %08h: an op every %0.3f cycles", name, mask, interval);
-      expect_interval(name, interval, (compaction && one_pass) ? 1.0 : 2.0);
+      expect_interval(name, interval, (compaction && one_pass && !model.compact_off) ? 1.0 : 2.0);
       if (runs_in_one_pass(opcode, use_imm, 5'(src_a), 5'(src_b), mask) != one_pass)
         fail($sformatf("%s with mask %08h: the model's rule disagrees with the test", name, mask));
       drain();
@@ -1628,7 +1637,7 @@
     task test_compaction();
       init_all();
       drain();
-      measure_compact_interval();
+      measure_compact_interval("compact_issue_interval", compaction ? 1.0 : 2.0);
       compaction_masks();
       compaction_sources();
       compaction_mixed();
@@ -1644,6 +1653,364 @@
     endtask
 
     // -------------------------------------------------------------------------------------
+    // CONTROL.COMPACT_OFF
+
+    // Core reset with the issue port and the load-store unit held, and everything in flight dropped
+    task core_reset_dropping_traffic(string when);
+      issue_hold = 1'b1;
+      lsu_hold = 1'b1;
+      wait_fall();
+      core_reset_n = 1'b0;
+      core_reset = 1'b1;
+      ports_closed = 1'b1;
+      $display("core reset at cycle %0d %s, %0d ops queued", cycle, when, queued_ops());
+      wait_cycles(4);
+      check_ports_closed = 1'b1;
+      model.reset_core();
+      model.memory = lsu_memory;
+      for (int w = 0; w < 8; w++)
+        issue_queue[w].delete();
+    endtask
+
+    // MOV of an immediate reads no register, so it can run before the registers are set up
+    function void push_mov_immediates(int per_warp, bit [31:0] base);
+      for (int i = 0; i < per_warp; i++)
+        for (int w = 0; w < 8; w++)
+          push_op(make_op(w, OP_MOV, 4 + 5 * (i % 2), 0, 0, 0, 1'b1, base + 8 * i + w,
+                          i % 2 == 0 ? 32'h0F0F_0F0F : 32'hF0F0_F0F0));
+    endfunction
+
+    task control_read_check(string when);
+      bit [31:0]       data;
+      bit [1:0]        response;
+      longint unsigned handshake;
+      axi_read(REG_CONTROL, data, response, handshake);
+      if (response !== RESP_OKAY || data !== {31'h0, model.compact_off})
+        fail($sformatf("CONTROL %s: response %0d data %08h, expected OKAY and %08h", when, response, data,
+                       {31'h0, model.compact_off}));
+    endtask
+
+    task set_compact_off(bit value);
+      write_check(REG_CONTROL, {31'h0, value}, 4'h1);
+      control_read_check($sformatf("after writing %0d", value));
+    endtask
+
+    // Commands of ops that run in one pass, counted by the compaction checker at slice 0
+    function void expect_commands(string what, longint unsigned compacted_before, longint unsigned cleared_before,
+                                  longint unsigned compacted, longint unsigned two_pass);
+      if (!compaction_checker_bound)
+        return;
+      if (compacted_commands - compacted_before != compacted || cleared_flag_commands - cleared_before != two_pass)
+        fail($sformatf("%s: %0d compacted commands and %0d two-pass commands of ops whose compact flag was cleared, expected %0d and %0d",
+                       what, compacted_commands - compacted_before, cleared_flag_commands - cleared_before, compacted,
+                       two_pass));
+    endfunction
+
+    // Reset value, read-back, the unused bits 31:1, byte strobes and byte addresses
+    task compact_off_register();
+      bit [31:0] data;
+      control_read_check("after the power-on reset");
+      set_compact_off(1'b1);
+      set_compact_off(1'b0);
+      write_check(REG_CONTROL, 32'hFFFF_FFFF, 4'hF);
+      control_read_check("after writing all ones");
+      write_check(REG_CONTROL, 32'h0000_0000, 4'hE);
+      control_read_check("after writing 0 with wstrb[0] clear");
+      write_check(REG_CONTROL, 32'hFFFF_FFFE, 4'hF);
+      control_read_check("after writing FFFFFFFE");
+      write_check(REG_CONTROL, 32'hFFFF_FFFF, 4'hE);
+      control_read_check("after writing all ones with wstrb[0] clear");
+      for (int strobe = 0; strobe < 16; strobe++) begin
+        write_check(REG_CONTROL, random32(), strobe[3:0]);
+        control_read_check($sformatf("after a write with wstrb %b", strobe[3:0]));
+      end
+      write_check(12'h01F, 32'h0000_0001, 4'h1);
+      read_check(12'h01D, data);
+      write_check(12'h01E, 32'h0000_0000, 4'h1);
+      read_check(12'h01F, data);
+      control_read_check("after writes to its byte addresses");
+    endtask
+
+    // The interval measure of the compaction run, with the bit clear and with it set
+    task compact_off_intervals();
+      longint unsigned compacted_before;
+      longint unsigned cleared_before;
+      compacted_before = compacted_commands;
+      cleared_before = cleared_flag_commands;
+      measure_compact_interval("compact_issue_interval_on", 1.0);
+      expect_commands("interval workload with COMPACT_OFF clear", compacted_before, cleared_before, 240, 0);
+      set_compact_off(1'b1);
+      compacted_before = compacted_commands;
+      cleared_before = cleared_flag_commands;
+      measure_compact_interval("compact_issue_interval_off", 2.0);
+      expect_commands("interval workload with COMPACT_OFF set", compacted_before, cleared_before, 0, 480);
+      set_compact_off(1'b0);
+    endtask
+
+    // Two ops of the interval workload wait in every warp's instruction buffer, one at the head and
+    // one behind it, and two more at the port while the warps are disabled. COMPACT_OFF changes from
+    // the other value to the given one before the enable. Every start after the enable frees a
+    // buffer slot that the port refills, so the first 8 transfers time the starts of the ops at the
+    // heads and the next 8 those of the ops behind them. The ops at the heads sat there while the bit
+    // was set, so they take two passes either way, and the ops behind them compact once it is clear.
+    task compact_off_queued(bit value);
+      string           name;
+      longint unsigned start_ops;
+      longint unsigned compacted_before;
+      longint unsigned cleared_before;
+      longint unsigned starts [16];
+      real             head_interval;
+      real             behind_interval;
+      name = value ? "queued_then_set" : "queued_then_cleared";
+      set_compact_off(!value);
+      write_check(REG_WARP_ENABLE, 32'h0, 4'h1);
+      start_ops = ops_accepted;
+      push_interval_workload(4);
+      wait_ops(start_ops + 16);
+      wait_cycles(20);
+      if (ops_accepted != start_ops + 16)
+        fail($sformatf("%s: disabled warps took %0d ops, expected two each", name, ops_accepted - start_ops));
+      set_compact_off(value);
+      compacted_before = compacted_commands;
+      cleared_before = cleared_flag_commands;
+      fork
+        write_check(REG_WARP_ENABLE, 32'hFF, 4'h1);
+        begin
+          foreach (starts[i]) begin
+            wait_ops(start_ops + 17 + i);
+            starts[i] = cycle;
+          end
+        end
+      join
+      head_interval = 1.0 * (starts[7] - starts[0]) / 7;
+      behind_interval = 1.0 * (starts[15] - starts[8]) / 7;
+      $display("%s: ops at the heads start every %0.3f cycles, ops behind them every %0.3f cycles", name,
+               head_interval, behind_interval);
+      expect_interval({name, "_heads"}, head_interval, 2.0);
+      expect_interval({name, "_behind"}, behind_interval, value ? 2.0 : 1.0);
+      drain();
+      expect_commands(name, compacted_before, cleared_before, value ? 0 : 24, value ? 64 : 16);
+    endtask
+
+    // Core reset in a two-pass stream. During the reset CONTROL answers SLVERR and a write has no
+    // effect. Compactable ops offered before the ports open and the stream after the reset must
+    // compact again, because the reset clears the bit.
+    task compact_off_core_reset();
+      bit [31:0] data;
+      set_compact_off(1'b1);
+      push_interval_workload(30);
+      wait_ops(ops_accepted + 60);
+      core_reset_dropping_traffic("in a stream with COMPACT_OFF set");
+
+      // Register accesses during the reset
+      read_check(REG_CONTROL, data);
+      write_check(REG_CONTROL, 32'h0000_0001, 4'hF);
+      read_check(REG_CONTROL, data);
+      write_check(REG_CONTROL, 32'hFFFF_FFFF, 4'h1);
+
+      push_mov_immediates(2, 32'h0400_0000);
+      issue_offer_any = 1'b1;
+      issue_hold = 1'b0;
+      release_core_reset();
+      issue_offer_any = 1'b0;
+      lsu_hold = 1'b0;
+      control_read_check("after a core reset");
+      init_all();
+      drain();
+      compact_stream("after_core_reset", OP_ADD, 5, 8, 0, 1'b0, 32'h0F0F_0F0F, 1'b1);
+    endtask
+
+    // A CONTROL write of 1 queued a given number of cycles after rst_n rises, and two STATUS reads
+    // queued an axi_clk cycle later, since the slave takes a read an edge sooner than a write. The
+    // first read then meets the write at its edge. Compactable ops wait at the port meanwhile. The
+    // write is answered by STATUS.core_ready at its handshake, and it takes effect exactly when it is
+    // answered OKAY.
+    task compact_off_write_at_core_release(int delay);
+      axi_request_t    request;
+      axi_result_t     write_result;
+      axi_result_t     read_results [2];
+      longint unsigned write_offset;
+      core_reset_dropping_traffic("before a CONTROL write at its end");
+      wait_cycles(20);
+      push_mov_immediates(4, 32'h0900_0000 + 32'h100 * delay);
+      issue_offer_any = 1'b1;
+      issue_hold = 1'b0;
+      axi_delay_max = 0;
+      fork
+        release_core_reset();
+        begin
+          while (core_reset)
+            @(clock_rise);
+          wait_cycles(delay);
+          request.address = REG_CONTROL;
+          request.data = 32'h0000_0001;
+          request.strobe = 4'h1;
+          axi_write_requests.push_back(request);
+          wait_cycles(2);
+          request.address = REG_STATUS;
+          axi_read_requests.push_back(request);
+          axi_read_requests.push_back(request);
+          while (axi_write_results.size() == 0 || axi_read_results.size() < 2)
+            @(clock_rise);
+          write_result = axi_write_results.pop_front();
+          foreach (read_results[i])
+            read_results[i] = axi_read_results.pop_front();
+        end
+      join
+      issue_offer_any = 1'b0;
+      lsu_hold = 1'b0;
+      axi_delay_max = 2;
+
+      // Response against STATUS.core_ready, which only rises here
+      write_offset = write_result.handshake_cycle - core_release_cycle;
+      if (write_result.response == RESP_OKAY) begin
+        void'(model.axi_write(REG_CONTROL, 32'h0000_0001, 4'h1, 1'b0));
+        okay_writes++;
+        if (write_offset < first_okay)
+          first_okay = write_offset;
+      end else if (write_result.response == RESP_SLVERR) begin
+        slverr_writes++;
+        if (write_offset > last_slverr)
+          last_slverr = write_offset;
+      end else begin
+        fail($sformatf("CONTROL write %0d cycles after rst_n rises answered %0d", write_offset,
+                       write_result.response));
+      end
+      foreach (read_results[i]) begin
+        if (read_results[i].handshake_cycle <= write_result.handshake_cycle && read_results[i].data[0] === 1'b1)
+          ready_before++;
+        if (read_results[i].handshake_cycle >= write_result.handshake_cycle && read_results[i].data[0] === 1'b0)
+          not_ready_after++;
+        if (read_results[i].handshake_cycle <= write_result.handshake_cycle && read_results[i].data[0] === 1'b1
+            && write_result.response !== RESP_OKAY)
+          fail($sformatf("CONTROL write at cycle %0d answered %0d, STATUS.core_ready read 1 at cycle %0d",
+                         write_result.handshake_cycle, write_result.response, read_results[i].handshake_cycle));
+        if (read_results[i].handshake_cycle >= write_result.handshake_cycle && read_results[i].data[0] === 1'b0
+            && write_result.response !== RESP_SLVERR)
+          fail($sformatf("CONTROL write at cycle %0d answered %0d, STATUS.core_ready read 0 at cycle %0d",
+                         write_result.handshake_cycle, write_result.response, read_results[i].handshake_cycle));
+      end
+      control_read_check($sformatf("after a write answered %0d, %0d cycles after rst_n rises",
+                                   write_result.response, write_offset));
+
+      // Later ops take the form that the response implies
+      push_mov_immediates(4, 32'h0A00_0000 + 32'h100 * delay);
+      drain();
+    endtask
+
+    // The accesses above at every cycle across the end of the core reset, so that some writes are
+    // answered SLVERR and some OKAY
+    task compact_off_writes_at_core_release();
+      okay_writes = 0;
+      slverr_writes = 0;
+      ready_before = 0;
+      not_ready_after = 0;
+      last_slverr = 0;
+      first_okay = 1000;
+      push_interval_workload(30);
+      wait_ops(ops_accepted + 60);
+      for (int delay = 0; delay < 16; delay++)
+        compact_off_write_at_core_release(delay);
+      $display("CONTROL writes after rst_n rises: SLVERR up to %0d cycles, OKAY from %0d",
+               last_slverr, first_okay);
+      $display("STATUS.core_ready beside them: 1 at or before the write %0d times, 0 at or after it %0d times",
+               ready_before, not_ready_after);
+      if (okay_writes == 0 || slverr_writes == 0 || ready_before == 0 || not_ready_after == 0)
+        fail($sformatf("CONTROL writes across the end of a core reset: %0d SLVERR and %0d OKAY, STATUS.core_ready 1 before %0d and 0 after %0d",
+                       slverr_writes, okay_writes, ready_before, not_ready_after));
+
+      // Registers are undefined after the reset, so every warp is set up again
+      init_all();
+      drain();
+      compact_stream("after_write_at_core_release", OP_ADD, 5, 8, 0, 1'b0, 32'h0F0F_0F0F, 1'b1);
+    endtask
+
+    // AXI reset alone in a two-pass stream, which must go on unchanged through it. A CONTROL write
+    // of 0 and a read of CONTROL wait at the port during the reset and are taken at the first edges
+    // after it. The read returns 1 unless its handshake comes after the write's, and the rest of the
+    // stream compacts.
+    task compact_off_axi_reset();
+      bit [31:0]       data;
+      bit [1:0]        read_response;
+      bit [1:0]        write_response;
+      longint unsigned read_cycle;
+      longint unsigned write_cycle;
+      longint unsigned closed_cycle;
+      longint unsigned release_cycle;
+      longint unsigned ops_before;
+      longint unsigned start_ops;
+      real             reset_interval;
+      real             interval;
+      set_compact_off(1'b1);
+      start_ops = ops_accepted;
+      push_interval_workload(40);
+      wait_ops(start_ops + 40);
+      wait_fall();
+      axi_reset_n = 1'b0;
+      axi_reset = 1'b1;
+      wait_cycles(10);
+      axi_closed = 1'b1;
+      model.reset_axi();
+      closed_cycle = cycle;
+      ops_before = ops_accepted;
+      fork
+        axi_write(REG_CONTROL, 32'h0000_0000, 4'h1, write_response, write_cycle);
+        axi_read(REG_CONTROL, data, read_response, read_cycle);
+        begin
+          wait_cycles(40);
+          reset_interval = 1.0 * (cycle - closed_cycle) / (ops_accepted - ops_before);
+          wait_fall();
+          axi_reset_n = 1'b1;
+          axi_reset = 1'b0;
+          axi_closed = 1'b0;
+          release_cycle = cycle;
+        end
+      join
+      void'(model.axi_write(REG_CONTROL, 32'h0000_0000, 4'h1, 1'b0));
+      $display("in the AXI reset: an op every %0.3f cycles; CONTROL write taken %0d and read %0d cycles after axi_rst_n rises",
+               reset_interval, write_cycle - release_cycle, read_cycle - release_cycle);
+      if (reset_interval < 1.8 || reset_interval > 2.2)
+        fail($sformatf("an op every %0.3f cycles during the AXI reset with COMPACT_OFF set, expected 2.0",
+                       reset_interval));
+      if (write_response !== RESP_OKAY || write_cycle < release_cycle || write_cycle - release_cycle > 10)
+        fail($sformatf("CONTROL write held through the AXI reset: response %0d, taken at cycle %0d, axi_rst_n rose at %0d",
+                       write_response, write_cycle, release_cycle));
+      if (read_response !== RESP_OKAY || read_cycle < release_cycle || read_cycle - release_cycle > 10)
+        fail($sformatf("CONTROL read held through the AXI reset: response %0d, taken at cycle %0d, axi_rst_n rose at %0d",
+                       read_response, read_cycle, release_cycle));
+      if (data !== (read_cycle <= write_cycle ? 32'h1 : 32'h0))
+        fail($sformatf("CONTROL read %08h after the AXI reset, handshakes at read %0d write %0d, expected %0d",
+                       data, read_cycle, write_cycle, read_cycle <= write_cycle ? 1 : 0));
+
+      // The rest of the stream compacts
+      wait_cycles(20);
+      start_ops = ops_accepted;
+      stream_interval(interval, start_ops, 80, 8, 8);
+      $display("after the AXI reset and the write of 0: an op every %0.3f cycles", interval);
+      expect_interval("after_axi_reset", interval, 1.0);
+      drain();
+      control_read_check("after an AXI reset and a write of 0");
+    endtask
+
+    task test_compact_off();
+      init_all();
+      drain();
+      if (!model.has_control) begin
+        fail("the compact_off run needs CONTROL, which only ECO 1 has");
+        return;
+      end
+      compact_off_register();
+      compact_off_intervals();
+      compact_off_queued(1'b1);
+      compact_off_queued(1'b0);
+      compact_off_core_reset();
+      compact_off_writes_at_core_release();
+      compact_off_axi_reset();
+      if (compaction_checker_bound && cleared_flag_commands == 0)
+        fail("compaction checker saw no command of an op whose compact flag was cleared");
+    endtask
+
+    // -------------------------------------------------------------------------------------
     // Run
 
     task run();
@@ -1662,6 +2029,11 @@
         "resets":         test_resets();
         "stall_one_warp": test_stall_one_warp();
         "compaction":     test_compaction();
+        "compact_off":    test_compact_off();
+        "axi_control": begin
+          test_axi();
+          test_compact_off();
+        end
         default:          fail($sformatf("unknown test %s", test_name));
       endcase
 
