diff -ruN a/tb/cabrera_exu_tb.sv b/tb/cabrera_exu_tb.sv
--- a/tb/cabrera_exu_tb.sv	2026-12-21 03:26:35.964127371 +0000
+++ b/tb/cabrera_exu_tb.sv	2026-12-21 03:26:35.969391668 +0000
@@ -205,22 +205,23 @@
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
     for (int w = 0; w < 8; w++) begin
       ops_accepted_warp[w] = 0;
       last_accept_cycle[w] = 0;
diff -ruN a/tb/exu_compaction_check.sv b/tb/exu_compaction_check.sv
--- a/tb/exu_compaction_check.sv	2026-12-21 03:26:35.965969952 +0000
+++ b/tb/exu_compaction_check.sv	2026-12-21 03:26:35.969530909 +0000
@@ -26,6 +26,7 @@
   bit       compacted_last = 1'b0;
   bit       one_pass;
   bit       counting;
+  bit       settled;
   int       bank;
 
   initial
@@ -44,9 +45,15 @@
     end else begin
       if (op_valid === 1'b1) begin
         one_pass = runs_in_one_pass(op_opcode, op_use_imm, op_src_a, op_src_b, op_mask);
+        settled = !compact_off_changing && cycle >= compact_off_settled_cycle;
         bank = (op_dst + op_warp + 2 * op_pass[0]) % 4;
         if (op_pass == PASS_COMPACT) begin
           writes = 4'(1 << bank) | 4'(1 << ((bank + 2) % 4));
+          if (settled && model.compact_off) begin
+            fail($sformatf("slice %0d took a compacted command of opcode %0d, mask %08h, sources r%0d and r%0d, with COMPACT_OFF set",
+                           op_slice, op_opcode, op_mask, op_src_a, op_src_b));
+            $error("compacted command with COMPACT_OFF set");
+          end
           if (!compaction || !one_pass || op_last !== 1'b1 || op_read[2] !== 1'b0) begin
             fail($sformatf("slice %0d took a compacted command of opcode %0d, mask %08h, sources r%0d and r%0d, read %b, last %b",
                            op_slice, op_opcode, op_mask, op_src_a, op_src_b, op_read, op_last));
@@ -60,13 +67,15 @@
         end else begin
           if (op_last === 1'b1 && op_opcode != OP_LD && op_opcode != OP_ST)
             writes = 4'(1 << bank);
-          if (compaction && one_pass) begin
+          if (compaction && one_pass && settled && !model.compact_off) begin
             fail($sformatf("slice %0d took a pass %0d command of opcode %0d, mask %08h, sources r%0d and r%0d, which runs in one pass",
                            op_slice, op_pass, op_opcode, op_mask, op_src_a, op_src_b));
             $error("op not compacted");
           end
           if (counting)
             two_pass_commands++;
+          if (counting && compaction && one_pass && model.compact_off)
+            compact_off_commands++;
         end
       end
       if ((writes & written_last & written_before) != '0) begin
diff -ruN a/tb/exu_ref_model.sv b/tb/exu_ref_model.sv
--- a/tb/exu_ref_model.sv	2026-12-21 03:26:35.964384475 +0000
+++ b/tb/exu_ref_model.sv	2026-12-21 03:26:35.970254055 +0000
@@ -27,6 +27,7 @@
   localparam bit [11:0] REG_WARP_ENABLE = 12'h010;
   localparam bit [11:0] REG_ISSUE_COUNT = 12'h014;
   localparam bit [11:0] REG_CYCLE_COUNT = 12'h018;
+  localparam bit [11:0] REG_CONTROL     = 12'h01C;
 
   // ID of each revision
   localparam bit [31:0] ID_BASE  = 32'hCAB0_E001;
@@ -145,6 +146,8 @@
     bit [31:0] id_value = ID_FINAL;
     bit [31:0] scratch;
     bit [7:0]  warp_enable;
+    bit        has_control = 1'b1;
+    bit        compact_off;
     longint unsigned ops_since_clear;
     int unsigned undefined_reads;
     int unsigned index_shuffles;
@@ -163,6 +166,7 @@
         shuffle_results[w].delete();
       end
       warp_enable = 8'hFF;
+      compact_off = 1'b0;
       ops_since_clear = 0;
     endfunction
 
@@ -348,12 +352,16 @@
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
@@ -377,11 +385,15 @@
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
diff -ruN a/tb/exu_tb_pkg.sv b/tb/exu_tb_pkg.sv
--- a/tb/exu_tb_pkg.sv	2026-12-21 03:26:35.965412349 +0000
+++ b/tb/exu_tb_pkg.sv	2026-12-21 03:26:35.969615981 +0000
@@ -74,6 +74,13 @@
   longint unsigned compacted_commands = 0;
   longint unsigned compacted_in_a_row = 0;
   longint unsigned two_pass_commands = 0;
+  longint unsigned compact_off_commands = 0;
+
+  // A CONTROL write in flight, and the cycle from which the compaction checker holds ops to the
+  // model's COMPACT_OFF again. Until then an op picked before the change may still be in the
+  // staged register.
+  bit              compact_off_changing = 1'b0;
+  longint unsigned compact_off_settled_cycle = 0;
 
   // Port state around resets, kept by the testbench top
   bit [7:0]        issue_ready_seen = 8'h00;
@@ -195,8 +202,8 @@
         fail("partition port checkers saw no load-return report");
     end
     if (compaction_checker_bound)
-      $display("compaction checker: %0d compacted commands, %0d right after another, %0d two-pass commands",
-               compacted_commands, compacted_in_a_row, two_pass_commands);
+      $display("compaction checker: %0d compacted commands, %0d right after another, %0d two-pass commands, %0d of them with COMPACT_OFF set",
+               compacted_commands, compacted_in_a_row, two_pass_commands, compact_off_commands);
     if (failures == 0)
       $display("BENCH PASS");
     else
diff -ruN a/tb/exu_tb_tests.sv b/tb/exu_tb_tests.sv
--- a/tb/exu_tb_tests.sv	2026-12-21 03:26:35.965653994 +0000
+++ b/tb/exu_tb_tests.sv	2026-12-21 03:26:35.970039053 +0000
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
@@ -1644,6 +1653,373 @@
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
+    // CONTROL write with the compaction checker's window around it, since an op picked just before
+    // the write takes effect keeps the form it was picked in
+    task control_write_check(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
+      compact_off_changing = 1'b1;
+      write_check(address, data, strobe);
+      compact_off_changing = 1'b0;
+      compact_off_settled_cycle = cycle + 12;
+    endtask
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
+      control_write_check(REG_CONTROL, {31'h0, value}, 4'h1);
+      control_read_check($sformatf("after writing %0d", value));
+    endtask
+
+    // Commands of ops that the rule lets compact, counted by the compaction checker at slice 0
+    function void expect_commands(string what, longint unsigned compacted_before, longint unsigned off_before,
+                                  longint unsigned compacted, longint unsigned two_pass);
+      if (!compaction_checker_bound)
+        return;
+      if (compacted_commands - compacted_before != compacted || compact_off_commands - off_before != two_pass)
+        fail($sformatf("%s: %0d compacted commands and %0d two-pass commands with COMPACT_OFF set, expected %0d and %0d",
+                       what, compacted_commands - compacted_before, compact_off_commands - off_before, compacted,
+                       two_pass));
+    endfunction
+
+    // Reset value, read-back, the unused bits 31:1, byte strobes and byte addresses
+    task compact_off_register();
+      bit [31:0] data;
+      control_read_check("after the power-on reset");
+      set_compact_off(1'b1);
+      set_compact_off(1'b0);
+      control_write_check(REG_CONTROL, 32'hFFFF_FFFF, 4'hF);
+      control_read_check("after writing all ones");
+      control_write_check(REG_CONTROL, 32'h0000_0000, 4'hE);
+      control_read_check("after writing 0 with wstrb[0] clear");
+      control_write_check(REG_CONTROL, 32'hFFFF_FFFE, 4'hF);
+      control_read_check("after writing FFFFFFFE");
+      control_write_check(REG_CONTROL, 32'hFFFF_FFFF, 4'hE);
+      control_read_check("after writing all ones with wstrb[0] clear");
+      for (int strobe = 0; strobe < 16; strobe++) begin
+        control_write_check(REG_CONTROL, random32(), strobe[3:0]);
+        control_read_check($sformatf("after a write with wstrb %b", strobe[3:0]));
+      end
+      control_write_check(12'h01F, 32'h0000_0001, 4'h1);
+      read_check(12'h01D, data);
+      control_write_check(12'h01E, 32'h0000_0000, 4'h1);
+      read_check(12'h01F, data);
+      control_read_check("after writes to its byte addresses");
+    endtask
+
+    // The interval measure of the compaction run, with the bit clear and with it set
+    task compact_off_intervals();
+      longint unsigned compacted_before;
+      longint unsigned off_before;
+      compacted_before = compacted_commands;
+      off_before = compact_off_commands;
+      measure_compact_interval("compact_issue_interval_on", 1.0);
+      expect_commands("interval workload with COMPACT_OFF clear", compacted_before, off_before, 240, 0);
+      set_compact_off(1'b1);
+      compacted_before = compacted_commands;
+      off_before = compact_off_commands;
+      measure_compact_interval("compact_issue_interval_off", 2.0);
+      expect_commands("interval workload with COMPACT_OFF set", compacted_before, off_before, 0, 480);
+      set_compact_off(1'b0);
+    endtask
+
+    // Two ops of the interval workload wait in every warp's instruction buffer and two more at the
+    // port while the warps are disabled, and COMPACT_OFF changes to the given value. Every start
+    // after the enable frees a buffer slot that the port refills, so the 16 transfers after the
+    // enable time the starts of the 16 buffered ops.
+    task compact_off_queued(bit value);
+      string           name;
+      longint unsigned start_ops;
+      longint unsigned compacted_before;
+      longint unsigned off_before;
+      real             interval;
+      name = value ? "queued_then_set" : "queued_then_cleared";
+      write_check(REG_WARP_ENABLE, 32'h0, 4'h1);
+      start_ops = ops_accepted;
+      push_interval_workload(4);
+      wait_ops(start_ops + 16);
+      wait_cycles(20);
+      if (ops_accepted != start_ops + 16)
+        fail($sformatf("%s: disabled warps took %0d ops, expected two each", name, ops_accepted - start_ops));
+      set_compact_off(value);
+      while (cycle < compact_off_settled_cycle)
+        @(clock_rise);
+      compacted_before = compacted_commands;
+      off_before = compact_off_commands;
+      fork
+        write_check(REG_WARP_ENABLE, 32'hFF, 4'h1);
+        stream_interval(interval, start_ops + 16, 16, 1, 0);
+      join
+      $display("%s: buffered ops start every %0.3f cycles", name, interval);
+      if (interval > (value ? 2.1 : 1.05) || interval < (value ? 1.9 : 0.95))
+        fail($sformatf("%s: buffered ops start every %0.3f cycles, expected %0.1f", name, interval,
+                       value ? 2.0 : 1.0));
+      drain();
+      expect_commands(name, compacted_before, off_before, value ? 0 : 32, value ? 64 : 0);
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
+      compact_off_changing = 1'b1;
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
+      compact_off_changing = 1'b0;
+      compact_off_settled_cycle = cycle + 12;
+      control_read_check($sformatf("after a write answered %0d, %0d cycles after rst_n rises",
+                                   write_result.response, write_offset));
+
+      // Later ops take the form that the response implies
+      while (cycle < compact_off_settled_cycle)
+        @(clock_rise);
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
+          while (!axi_write_taken)
+            @(clock_rise);
+          compact_off_changing = 1'b1;
+        end
+      join
+      void'(model.axi_write(REG_CONTROL, 32'h0000_0000, 4'h1, 1'b0));
+      compact_off_changing = 1'b0;
+      compact_off_settled_cycle = cycle + 12;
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
+      if (compaction_checker_bound && compact_off_commands == 0)
+        fail("compaction checker saw no command with COMPACT_OFF set");
+    endtask
+
+    // -------------------------------------------------------------------------------------
     // Run
 
     task run();
@@ -1662,6 +2038,11 @@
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
 
