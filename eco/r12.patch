Revision 2 of the control port, for release 1.2.
Written by make r12-patch from the edited copy in build/r12/src.
Apply with patch -p1 to a copy of rtl, tb, model and tests.

--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -42,7 +42,7 @@
     localparam [9:0] WORD_SNAPSHOT       = 10'h004;
     localparam [9:0] WORD_STATUS         = 10'h005;
     localparam [9:0] WORD_COUNTERS       = 10'h008;
-    localparam [31:0] ID_VALUE           = 32'h4F48_5401;
+    localparam [31:0] ID_VALUE           = 32'h4F48_5402;
 
     // Synchronize the core status
     wire in_reset_sync;
@@ -67,11 +67,15 @@
         .q   (enable_active_sync)
     );
 
-    // Take the address phase. The ERROR decision uses the core reset bit at this edge, which is also what a STATUS read here returns.
+    // Take the address phase. The ERROR decision uses the STATUS bits that a read here returns: the core reset bit, and the busy bit of the register written.
     wire [9:0] word = ahb_haddr[11:2];
     wire       take = ahb_hsel & ahb_hready & ahb_htrans[1];
-    wire       core_write = (word == WORD_FLUSH) | (word == WORD_SNAPSHOT);
-    wire       take_error = take & ahb_hwrite & core_write & in_reset_sync;
+    wire       flush_word = (word == WORD_FLUSH);
+    wire       snapshot_word = (word == WORD_SNAPSHOT);
+    wire       core_write = flush_word | snapshot_word;
+    wire [4:0] status_next;
+    wire       refused = (flush_word & status_next[2]) | (snapshot_word & status_next[3]);
+    wire       take_error = take & ahb_hwrite & core_write & (in_reset_sync | refused);
 
     reg       write_phase;
     reg [9:0] write_word;
@@ -110,6 +114,7 @@
     wire write_seed = write_phase & (write_word == WORD_SEED);
     wire write_flush = write_phase & (write_word == WORD_FLUSH);
     wire write_snapshot = write_phase & (write_word == WORD_SNAPSHOT);
+    wire write_status = write_phase & (write_word == WORD_STATUS);
 
     // Hold the seed
     reg  [31:0] seed;
@@ -231,9 +236,21 @@
         .dst_reply_data   (1'b0)
     );
 
-    // Read from the values that stand after this edge, so that a read right behind a write sees it
-    wire [4:0] status_next;
+    // Record every ERROR response until a write of 1 clears it. A set wins over a clear in the same cycle.
+    reg  write_refused;
+    wire write_refused_clear = write_status & ahb_hwdata[5];
+    wire write_refused_hold = write_refused & ~write_refused_clear;
+    wire write_refused_next = take_error | write_refused_hold;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            write_refused <= 1'b0;
+        end else begin
+            write_refused <= write_refused_next;
+        end
+    end
 
+    // Read from the values that stand after this edge, so that a read right behind a write sees it
     assign status_next[0] = in_reset_sync;
     assign status_next[1] = sweep_sync;
     assign status_next[2] = flush_busy | flush_start;
@@ -250,7 +267,7 @@
             WORD_ID: read_value = ID_VALUE;
             WORD_CONTROL: read_value = {31'd0, enable_active_sync};
             WORD_SEED: read_value = seed_next;
-            WORD_STATUS: read_value = {27'd0, status_next};
+            WORD_STATUS: read_value = {26'd0, write_refused_hold, status_next};
             default: read_value = counter_word ? {16'd0, counter_table[16*counter_index +: 16]} : 32'd0;
         endcase
     end
