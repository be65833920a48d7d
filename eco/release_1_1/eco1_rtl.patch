diff -ruN a/rtl/top/cabrera_exu.sv b/rtl/top/cabrera_exu.sv
--- a/rtl/top/cabrera_exu.sv	2026-12-21 03:47:41.920059815 +0000
+++ b/rtl/top/cabrera_exu.sv	2026-12-21 03:47:45.328737154 +0000
@@ -94,6 +94,7 @@
   logic [7:0][31:0] head_imm;
   logic [7:0][31:0] head_mask;
   logic [7:0]       head_compact;
+  logic             compact_off;
   logic [7:0]       head_pop;
   logic             buffer_empty;
 
@@ -114,6 +115,7 @@
     .head_mask    (head_mask),
     .head_compact (head_compact),
     .pop          (head_pop),
+    .compact_off  (compact_off),
     .empty        (buffer_empty)
   );
 
@@ -363,6 +365,7 @@
     .op_issued    (op_issued),
     .idle_now     (buffer_empty && !scoreboard_busy && operand_queue_idle && load_queues_empty),
     .warp_enable  (warp_enable),
+    .compact_off  (compact_off),
     .issue_count  (issue_count),
     .cycle_count  (cycle_count),
     .idle         (core_idle)
@@ -391,6 +394,7 @@
     .core_ready        (core_ready),
     .core_idle         (core_idle),
     .warp_enable       (warp_enable),
+    .compact_off       (compact_off),
     .issue_count       (issue_count),
     .cycle_count       (cycle_count),
     .core_write_valid  (core_write_valid),
diff -ruN a/rtl/top/exu_axil_regs.sv b/rtl/top/exu_axil_regs.sv
--- a/rtl/top/exu_axil_regs.sv	2026-12-21 03:47:41.920156436 +0000
+++ b/rtl/top/exu_axil_regs.sv	2026-12-21 03:47:41.927166629 +0000
@@ -33,6 +33,7 @@
   input  logic        core_ready,
   input  logic        core_idle,
   input  logic [7:0]  warp_enable,
+  input  logic        compact_off,
   input  logic [31:0] issue_count,
   input  logic [31:0] cycle_count,
   output logic        core_write_valid,
@@ -47,6 +48,7 @@
   localparam logic [9:0] ADDR_WARP_ENABLE = 10'h004;
   localparam logic [9:0] ADDR_ISSUE_COUNT = 10'h005;
   localparam logic [9:0] ADDR_CYCLE_COUNT = 10'h006;
+  localparam logic [9:0] ADDR_CONTROL     = 10'h007;
 
   localparam logic [31:0] ID_VALUE = 32'hCAB0_E002;
 
@@ -73,6 +75,7 @@
   logic       write_fire;
   logic       write_core;
   logic       write_known;
+  logic       write_control;
   logic [2:0] write_select;
 
   assign write_fire = write_ready && axil_awvalid && axil_wvalid;
@@ -82,7 +85,8 @@
     write_select[SELECT_WARP_ENABLE] = write_word == ADDR_WARP_ENABLE;
     write_select[SELECT_ISSUE_COUNT] = write_word == ADDR_ISSUE_COUNT;
     write_select[SELECT_CYCLE_COUNT] = write_word == ADDR_CYCLE_COUNT;
-    write_core                       = write_select != '0;
+    write_control                    = write_word == ADDR_CONTROL;
+    write_core                       = write_select != '0 || write_control;
     write_known                      = write_core
                                     || write_word == ADDR_ID
                                     || write_word == ADDR_STATUS
@@ -105,7 +109,7 @@
       write_ready      <= !write_ready && !write_pending && !axil_bvalid && axil_awvalid && axil_wvalid;
       write_pending    <= write_fire;
       core_write_valid <= write_fire && write_core && core_ready
-                       && (!write_select[SELECT_WARP_ENABLE] || axil_wstrb[0]);
+                       && (!(write_select[SELECT_WARP_ENABLE] || write_control) || axil_wstrb[0]);
       if (write_fire) begin
         if (!write_known) begin
           write_resp <= RESP_DECERR;
@@ -181,6 +185,10 @@
         read_core  = 1'b1;
         read_value = cycle_count;
       end
+      ADDR_CONTROL: begin
+        read_core  = 1'b1;
+        read_value = {31'd0, compact_off};
+      end
       default: begin
         read_known = 1'b0;
       end
diff -ruN a/rtl/top/exu_core_regs.sv b/rtl/top/exu_core_regs.sv
--- a/rtl/top/exu_core_regs.sv	2026-12-21 03:47:41.920213486 +0000
+++ b/rtl/top/exu_core_regs.sv	2026-12-21 03:47:41.927408055 +0000
@@ -1,4 +1,6 @@
 // Core-domain registers behind the AXI4-Lite port, and the idle status flop.
+// A CONTROL write arrives as a request whose select is all zero, a code that no other
+// register uses.
 // Register writes arrive from axi_clk held for two clk cycles and are applied at both
 // edges, which gives the same result because each write sets a value or clears.
 module exu_core_regs (
@@ -14,6 +16,7 @@
   input  logic        idle_now,
 
   output logic [7:0]  warp_enable,
+  output logic        compact_off,
   output logic [31:0] issue_count,
   output logic [31:0] cycle_count,
   output logic        idle
@@ -31,6 +34,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      compact_off <= 1'b0;
+    end else if (write_valid && write_select == '0) begin
+      compact_off <= write_data[0];
+    end
+  end
+
   // Counters
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/top/exu_issue_buffer.sv b/rtl/top/exu_issue_buffer.sv
--- a/rtl/top/exu_issue_buffer.sv	2026-12-21 03:47:41.920266994 +0000
+++ b/rtl/top/exu_issue_buffer.sv	2026-12-21 03:47:45.329070561 +0000
@@ -4,7 +4,8 @@
 // to the scheduler. The ready bit of a warp counts the op in the input register and the
 // transfer of the current cycle, so a queue never takes a third op. Whether an op can run
 // in one compacted pass is decided between the input register and the queue, and kept as
-// one bit of the entry.
+// one bit of the entry. While software turns compaction off, the heads' compact bits are
+// cleared at every edge, so an op waiting at a head issues in two passes too.
 module exu_issue_buffer (
   input  logic             clk,
   input  logic             rst_n,
@@ -27,6 +28,9 @@
   output logic [7:0]       head_compact,
   input  logic [7:0]       pop,
 
+  // Software's CONTROL.COMPACT_OFF
+  input  logic             compact_off,
+
   output logic             empty
 );
 
@@ -141,6 +145,12 @@
       if (write1) begin
         entry[w][1] <= input_stored;
       end
+
+      // The head's compact bit rather than the pick is gated, since the pick has no time to
+      // spare for another gate.
+      if (compact_off) begin
+        entry[w][0][ENTRY_BITS-1] <= 1'b0;
+      end
     end
 
     // Head fields
