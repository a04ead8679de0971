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
--- a/tb/pinner_oht_tb.sv
+++ b/tb/pinner_oht_tb.sv
@@ -19,13 +19,17 @@
   localparam bit [11:0] A_SNAPSHOT = 12'h010;
   localparam bit [11:0] A_STATUS = 12'h014;
   localparam bit [11:0] A_COUNTERS = 12'h020;
-  localparam bit [31:0] ID_VALUE = 32'h4F485401;
+  localparam bit [31:0] ID_VALUE = 32'h4F485402;
 
   localparam bit [31:0] S_CORE_RESET = 32'h01;
   localparam bit [31:0] S_SWEEP = 32'h02;
   localparam bit [31:0] S_FLUSH = 32'h04;
   localparam bit [31:0] S_SNAPSHOT = 32'h08;
   localparam bit [31:0] S_ENABLE = 32'h10;
+  localparam bit [31:0] S_REFUSED = 32'h20;
+
+  // A started handshake shows busy for at least its request and the acknowledge's synchronizer
+  localparam int BUSY_SURE_EDGES = 3;
 
   localparam int LOOKUP_OFF = 0;
   localparam int LOOKUP_EVERY = 1;
@@ -168,6 +172,7 @@
     bit wait_state;
     bit back_to_back;
     longint drive_at;
+    longint address_edge;
     bit done;
     bit error;
     bit [31:0] rdata;
@@ -183,6 +188,7 @@
       wait_state = 1'b0;
       back_to_back = 1'b0;
       drive_at = 0;
+      address_edge = -1;
       done = 1'b0;
       error = 1'b0;
       rdata = 32'd0;
@@ -266,6 +272,7 @@
   int normal_edges = 0;
   int sweep_left = 0;
   int core_resets_seen = 0;
+  real core_rst_changed_ns = -1000.0;
 
   // Core reset controller
   int core_reset_request = 0;
@@ -352,8 +359,11 @@
   int fabric_reset_left = 0;
   bit fabric_reset_busy = 1'b0;
   longint fabric_release_edge = -100;
+  longint fabric_low_first = -100;
   ahb_op fabric_probe[$];
   int fabric_probe_offset[$];
+  ahb_op fabric_start_probe[$];
+  int fabric_start_offset[$];
   ahb_op ahb_queue[$];
   ahb_op address_op = null;
   ahb_op data_op = null;
@@ -362,6 +372,25 @@
   int ahb_transfers = 0;
   int ahb_errors = 0;
 
+  // Expected STATUS bits, -1 where either value is allowed
+  bit refused_expect = 1'b0;
+  int flush_view = -1;
+  longint flush_sure_until = 0;
+  int snapshot_view = -1;
+  longint snapshot_sure_until = 0;
+
+  // Transfer in its data phase
+  bit watch_valid = 1'b0;
+  bit watch_write = 1'b0;
+  bit [9:0] watch_word = 10'd0;
+  int watch_error = 0;
+  bit watch_refused = 1'b0;
+  bit watch_status_refused = 1'b0;
+  int watch_core_reset = -1;
+  int watch_flush = -1;
+  int watch_snapshot = -1;
+  int refusals_seen = 0;
+
   // Hash cases from tests/cases
   bit [127:0] case_words[17];
   bit [31:0] seed_collide;
@@ -597,6 +626,8 @@
     string why;
 
     // Mirror the reset register
+    if (rst_q != !core_rst_n)
+      core_rst_changed_ns = $realtime;
     rst_prev = rst_now;
     rst_now = rst_q;
     rst_q = !core_rst_n;
@@ -1012,6 +1043,87 @@
   bit next_bus_wait;
   bit next_fabric_rst_n;
 
+  //--------------------------------------------------------------------------
+  // Expected STATUS and ID
+
+  // Bit 0 follows the core reset register two or three fabric edges late
+  function automatic int core_reset_view();
+    real since;
+    since = $realtime - core_rst_changed_ns;
+    if (since > 3.0 * fabric_period_ns + 0.1)
+      return int'(rst_q);
+    if (since < 2.0 * fabric_period_ns - 0.1)
+      return int'(!rst_q);
+    return -1;
+  endfunction
+
+  // Predict the response from bit 0 and the busy bit of the register written
+  function automatic int error_view(bit write, bit [9:0] word, int core_reset, int flush, int snapshot);
+    int busy;
+    if (!write || (word != A_FLUSH[11:2] && word != A_SNAPSHOT[11:2]))
+      return 0;
+    busy = word == A_FLUSH[11:2] ? flush : snapshot;
+    if (core_reset == 1 || busy == 1)
+      return 1;
+    if (core_reset == 0 && busy == 0)
+      return 0;
+    return -1;
+  endfunction
+
+  function automatic void check_status_read(bit [31:0] value);
+    if (value[31:6] != 0)
+      fail($sformatf("STATUS reads 0x%08h, with bits above bit 5 set", value));
+    if (value[5] !== watch_status_refused)
+      fail($sformatf("STATUS bit 5 reads %b, expected %b", value[5], watch_status_refused));
+    if (watch_core_reset >= 0 && value[0] !== 1'(watch_core_reset))
+      fail($sformatf("STATUS bit 0 reads %b, expected %0d", value[0], watch_core_reset));
+    if (watch_flush >= 0 && value[2] !== 1'(watch_flush))
+      fail($sformatf("STATUS bit 2 reads %b, expected %0d", value[2], watch_flush));
+    if (watch_snapshot >= 0 && value[3] !== 1'(watch_snapshot))
+      fail($sformatf("STATUS bit 3 reads %b, expected %0d", value[3], watch_snapshot));
+
+    // Learn idle handshakes, which stay idle until a write starts them
+    if (value[2] === 1'b0)
+      flush_view = 0;
+    if (value[3] === 1'b0)
+      snapshot_view = 0;
+  endfunction
+
+  // Apply a transfer whose data phase ends at this edge
+  function automatic void data_phase_end();
+    if (watch_refused) begin
+      if (watch_word == A_FLUSH[11:2] && flush_view != 1)
+        flush_view = -1;
+      if (watch_word == A_SNAPSHOT[11:2] && snapshot_view != 1)
+        snapshot_view = -1;
+      return;
+    end
+    if (watch_error == 1)
+      fail($sformatf("OKAY response to a write of 0x%03h that STATUS shows busy or in core reset",
+                     {watch_word, 2'b00}));
+    if (watch_write) begin
+      case (watch_word)
+        A_FLUSH[11:2]: begin
+          flush_view = int'(ahb_hwdata[0]);
+          flush_sure_until = fabric_cycle + BUSY_SURE_EDGES - 1;
+        end
+        A_SNAPSHOT[11:2]: begin
+          snapshot_view = 1;
+          snapshot_sure_until = fabric_cycle + BUSY_SURE_EDGES - 1;
+        end
+        A_STATUS[11:2]:
+          if (ahb_hwdata[5])
+            refused_expect = 1'b0;
+        default: ;
+      endcase
+    end else begin
+      if (watch_word == A_ID[11:2] && ahb_hrdata !== ID_VALUE)
+        fail($sformatf("ID reads 0x%08h, expected 0x%08h", ahb_hrdata, ID_VALUE));
+      if (watch_word == A_STATUS[11:2])
+        check_status_read(ahb_hrdata);
+    end
+  endfunction
+
   function automatic void fabric_monitor();
     frst_prev = frst_now;
     frst_now = frst_q;
@@ -1022,12 +1134,24 @@
       fabric_checking = 1'b1;
     if (!fabric_checking)
       return;
+
+    // Clear bit 5 and drop the transfer on a fabric reset
     if (frst_now) begin
       if (frst_prev && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
         fail("AHB response is not OKAY with hreadyout 1 during fabric reset");
       error_second_due = 1'b0;
+      watch_valid = 1'b0;
+      refused_expect = 1'b0;
+      flush_view = -1;
+      snapshot_view = -1;
       return;
     end
+    if (flush_view == 1 && fabric_cycle > flush_sure_until)
+      flush_view = -1;
+    if (snapshot_view == 1 && fabric_cycle > snapshot_sure_until)
+      snapshot_view = -1;
+
+    // Check the response; the first ERROR cycle means the address phase before it set bit 5
     if (error_second_due) begin
       if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
         fail("ERROR response without its second cycle");
@@ -1035,11 +1159,32 @@
     end else if (ahb_hreadyout !== 1'b1) begin
       if (ahb_hresp !== 1'b1)
         fail("AHB wait state on an OKAY transfer");
-      else if (data_op == null || !data_op.write || (data_op.address != A_FLUSH && data_op.address != A_SNAPSHOT))
+      else if (!watch_valid || watch_error == 0)
         fail("ERROR response to a transfer that cannot fail");
       error_second_due = 1'b1;
+      watch_refused = 1'b1;
+      refused_expect = 1'b1;
+      refusals_seen++;
     end else if (ahb_hresp !== 1'b0)
       fail("ERROR response without its first cycle");
+
+    if (watch_valid && ahb_hready === 1'b1) begin
+      data_phase_end();
+      watch_valid = 1'b0;
+    end
+
+    // Judge an address phase on STATUS after this edge
+    if (ahb_hsel && ahb_hready === 1'b1 && ahb_htrans[1]) begin
+      watch_valid = 1'b1;
+      watch_write = ahb_hwrite;
+      watch_word = ahb_haddr[11:2];
+      watch_refused = 1'b0;
+      watch_status_refused = refused_expect;
+      watch_core_reset = core_reset_view();
+      watch_flush = flush_view;
+      watch_snapshot = snapshot_view;
+      watch_error = error_view(watch_write, watch_word, watch_core_reset, watch_flush, watch_snapshot);
+    end
   endfunction
 
   function automatic void ahb_master();
@@ -1064,6 +1209,7 @@
         address_op.core_time = cycle;
         address_op = null;
       end else if (ahb_hready === 1'b1) begin
+        address_op.address_edge = fabric_cycle;
         data_op = address_op;
         address_op = null;
       end
@@ -1112,6 +1258,13 @@
       fabric_reset_left = fabric_reset_request;
       fabric_reset_request = 0;
       fabric_reset_busy = 1'b1;
+      fabric_low_first = fabric_cycle + 1;
+      while (fabric_start_probe.size() > 0) begin
+        op = fabric_start_probe.pop_front();
+        op.drive_at = fabric_cycle + fabric_start_offset.pop_front();
+        op.back_to_back = 1'b1;
+        ahb_queue.push_back(op);
+      end
     end
   endfunction
 
@@ -1555,6 +1708,106 @@
       while (fabric_reset_request != 0 || fabric_reset_busy);
     endtask
 
+    // Run transfers back to back, each address phase right behind the one before
+    task ahb_burst(ahb_op ops[$]);
+      int waited;
+      foreach (ops[i]) begin
+        ops[i].back_to_back = 1'b1;
+        ahb_queue.push_back(ops[i]);
+      end
+      waited = 0;
+      while (!ops[ops.size() - 1].done) begin
+        @(posedge fabric_clk);
+        if (++waited > 2000) begin
+          fail("back-to-back transfers did not finish");
+          return;
+        end
+      end
+    endtask
+
+    function ahb_op read_op(bit [11:0] address);
+      return make_op(1'b0, address, 32'd0);
+    endfunction
+
+    function ahb_op write_op(bit [11:0] address, bit [31:0] data);
+      return make_op(1'b1, address, data);
+    endfunction
+
+    function string response_name(bit error);
+      if (error)
+        return "ERROR";
+      return "OKAY";
+    endfunction
+
+    function void expect_response(ahb_op op, bit error, string what);
+      if (!op.done)
+        fail($sformatf("%s: transfer to 0x%03h not finished", what, op.address));
+      else if (op.error != error)
+        fail($sformatf("%s: %s response, expected %s", what, response_name(op.error), response_name(error)));
+    endfunction
+
+    // Check that a transfer's address phase came at the earliest edge after the one before
+    function void expect_behind(ahb_op earlier, ahb_op later, string what);
+      longint gap;
+      gap = earlier.error ? 2 : 1;
+      if (later.address_edge != earlier.address_edge + gap)
+        fail($sformatf("%s: address phase %0d edges after the transfer before, expected %0d", what,
+                       later.address_edge - earlier.address_edge, gap));
+    endfunction
+
+    function void expect_status_bits(ahb_op op, bit [31:0] mask, bit [31:0] value, string what);
+      expect_response(op, 1'b0, what);
+      if ((op.rdata & mask) !== value)
+        fail($sformatf("%s: STATUS reads 0x%02h, expected 0x%02h in mask 0x%02h", what, op.rdata, value, mask));
+    endfunction
+
+    // Record a flush that a FLUSH write in a burst started
+    function flush_record flush_started(ahb_op op, bit [31:0] seed_value);
+      flush_record record;
+      record = new();
+      record.t_write = op.core_time;
+      record.seed = seed_value;
+      record.applied = 1'b0;
+      record.uncertain = 1'b0;
+      flushes.push_back(record);
+      return record;
+    endfunction
+
+    // Stop the result stream behind one install, which holds any flush busy
+    task hold_result(output bench_tx held);
+      int waited;
+      ready_mode = READY_LOW;
+      held = send_install(pick_new(2'd0), 2'd0);
+      waited = 0;
+      while (!held.sent && waited < 2000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (!held.sent)
+        fail("install for a held result not taken");
+      wait_core(LATENCY + 20);
+    endtask
+
+    task clear_refused(string what);
+      ahb_op ops[$];
+      ops = {write_op(A_STATUS, S_REFUSED), read_op(A_STATUS)};
+      ahb_burst(ops);
+      expect_response(ops[0], 1'b0, what);
+      expect_status_bits(ops[1], S_REFUSED, 32'd0, what);
+    endtask
+
+    // Poll STATUS and fail if a handshake starts without a write
+    task expect_handshakes_idle(int polls, string what);
+      bit [31:0] data;
+      for (int i = 0; i < polls; i++) begin
+        ahb_read(A_STATUS, data);
+        if ((data & (S_FLUSH | S_SNAPSHOT)) != 0) begin
+          fail($sformatf("%s: STATUS reads 0x%02h after %0d polls", what, data, i));
+          return;
+        end
+      end
+    endtask
+
     //--------------------------------------------------------------------------
     // Run set-up and wrap-up
 
@@ -2570,6 +2823,7 @@
       bit [511:0] template_data;
       bit [31:0] data;
       bit [31:0] baseline[COUNTERS];
+      bit error;
       int index;
       start_run();
       load_cases();
@@ -2615,7 +2869,15 @@
         if ((data & S_FLUSH) == 0)
           fail("STATUS does not show the flush busy");
         ahb_write(A_SEED, seed_spread);
-        ahb_write(A_FLUSH, 32'd1);
+
+        // Revision 2 answers this write ERROR where revision 1 gave OKAY (Pinner-OHT interface, section Error responses)
+        ahb_write_response(A_FLUSH, 32'd1, error);
+        if (!error)
+          fail("FLUSH written during a flush was not answered ERROR");
+        ahb_read(A_STATUS, data);
+        if ((data & S_REFUSED) == 0)
+          fail("STATUS bit 5 does not record the refused FLUSH write");
+        ahb_write(A_STATUS, S_REFUSED);
         wait_core(200);
         ready_mode = READY_HIGH;
         hold_store(1'b0);
@@ -2712,6 +2974,277 @@
     endtask
 
     //--------------------------------------------------------------------------
+    // Run: ahb, refused writes and STATUS bit 5
+
+    task refused_part();
+      ahb_op ops[$];
+      ahb_op op;
+      flush_record record;
+      bench_tx list[$];
+      bench_tx held;
+      bit [511:0] anchor;
+      bit [31:0] first[COUNTERS];
+      bit [31:0] data;
+      int index;
+
+      progress("STATUS writes clear bit 5 only with bit 5 at 1");
+      ahb_read(A_STATUS, data);
+      if (data !== S_REFUSED)
+        fail($sformatf("STATUS reads 0x%02h before the bit 5 checks, expected 0x20", data));
+      ops = {write_op(A_STATUS, ~S_REFUSED), read_op(A_STATUS), write_op(A_SEED, S_REFUSED), read_op(A_STATUS)};
+      ahb_burst(ops);
+      expect_status_bits(ops[1], 32'hFFFFFFFF, S_REFUSED, "STATUS right behind a STATUS write with bit 5 at 0");
+      expect_behind(ops[0], ops[1], "STATUS read behind a STATUS write");
+      expect_status_bits(ops[3], 32'hFFFFFFFF, S_REFUSED, "STATUS right behind a SEED write of 0x20");
+      ops = {write_op(A_STATUS, S_REFUSED), read_op(A_STATUS), read_op(A_STATUS)};
+      ahb_burst(ops);
+      expect_status_bits(ops[1], 32'hFFFFFFFF, 32'd0, "STATUS right behind a clearing write");
+      expect_behind(ops[0], ops[1], "STATUS read behind a clearing write");
+      expect_status_bits(ops[2], 32'hFFFFFFFF, 32'd0, "STATUS two transfers after a clearing write");
+      ops = {write_op(A_STATUS, ~S_REFUSED), read_op(A_STATUS), write_op(A_STATUS, 32'hFFFFFFFF), read_op(A_STATUS)};
+      ahb_burst(ops);
+      expect_status_bits(ops[1], 32'hFFFFFFFF, 32'd0, "STATUS right behind a STATUS write of 0xFFFFFFDF");
+      expect_status_bits(ops[3], 32'hFFFFFFFF, 32'd0, "STATUS right behind a STATUS write of all ones");
+
+      progress("FLUSH right behind a FLUSH that started a flush");
+      wait_quiet();
+      sync_plan();
+      anchor = pick_new(2'd1);
+      install_now(anchor, 2'd1, ST_NEW, index);
+      sync_plan();
+      hold_result(held);
+      wait_status_clear(S_FLUSH, "an idle flush handshake");
+      ops = {write_op(A_SEED, seed_collide), write_op(A_FLUSH, 32'd1), write_op(A_FLUSH, 32'd1), read_op(A_STATUS)};
+      ahb_burst(ops);
+      expect_response(ops[1], 1'b0, "FLUSH that starts a flush");
+      record = flush_started(ops[1], seed_collide);
+      expect_response(ops[2], 1'b1, "FLUSH right behind a FLUSH that started a flush");
+      expect_behind(ops[1], ops[2], "second FLUSH");
+      expect_status_bits(ops[3], S_FLUSH | S_REFUSED, S_FLUSH | S_REFUSED, "STATUS right behind a refused FLUSH");
+      expect_behind(ops[2], ops[3], "STATUS read behind a refused FLUSH");
+
+      // Write a new seed and FLUSH with bit 0 at 0 and 1 during the flush
+      ops = {write_op(A_STATUS, S_REFUSED), write_op(A_SEED, seed_spread), write_op(A_FLUSH, 32'd0),
+             read_op(A_STATUS), write_op(A_FLUSH, 32'd1), read_op(A_FLUSH), read_op(A_STATUS)};
+      ahb_burst(ops);
+      expect_response(ops[1], 1'b0, "SEED write during a flush");
+      expect_response(ops[2], 1'b1, "FLUSH write of 0 during a flush");
+      expect_status_bits(ops[3], S_FLUSH | S_REFUSED, S_FLUSH | S_REFUSED, "STATUS right behind a refused FLUSH of 0");
+      expect_response(ops[4], 1'b1, "FLUSH write of 1 during a flush");
+      expect_response(ops[5], 1'b0, "FLUSH read during a flush");
+      if (ops[5].rdata != 32'd0)
+        fail($sformatf("FLUSH reads 0x%08h during a flush", ops[5].rdata));
+      expect_status_bits(ops[6], S_FLUSH | S_SNAPSHOT | S_REFUSED, S_FLUSH | S_REFUSED, "STATUS after refused FLUSH writes");
+
+      // Send FLUSH transfers that are not taken
+      clear_refused("clear before transfers that are not taken");
+      op = write_op(A_FLUSH, 32'd1);
+      op.hsel = 1'b0;
+      ahb_do(op);
+      op = write_op(A_FLUSH, 32'd1);
+      op.htrans = 2'b00;
+      ahb_do(op);
+      op = write_op(A_FLUSH, 32'd1);
+      op.htrans = 2'b01;
+      ahb_do(op);
+      op = write_op(A_FLUSH, 32'd1);
+      op.wait_state = 1'b1;
+      ahb_do(op);
+      wait_fabric(2);
+      expect_read(A_STATUS, S_FLUSH, "STATUS after FLUSH transfers that are not taken");
+
+      // Check that only the first flush runs, with its own seed
+      ready_mode = READY_HIGH;
+      flush_wait(record);
+      expect_handshakes_idle(40, "no flush after the refused FLUSH writes");
+      expect_read(A_SEED, seed_spread, "SEED written during the flush");
+      list.delete();
+      for (int i = 0; i < 5; i++)
+        list.push_back(send_install({384'b0, case_set[i]}, 2'd0));
+      wait_quiet();
+      foreach (list[i])
+        expect_status(list[i], i < 4 ? ST_NEW : ST_BUCKET_FULL, $sformatf("set template %0d after the flush", i));
+      sync_plan();
+      install_now(anchor, 2'd1, ST_NEW, index);
+      wait_core(1200);
+      expect_handshakes_idle(4, "no flush after the refused FLUSH writes");
+      install_now(anchor, 2'd1, ST_DUPLICATE, index);
+      sync_plan();
+
+      progress("SNAPSHOT right behind a SNAPSHOT that started one");
+      for (int i = 0; i < 2; i++)
+        send(make_raw(1'b0, 2'd3, 1));
+      void'(send_delete(missing_index(), 2'd0));
+      wait_quiet();
+      for (int c = 0; c < COUNTERS; c++)
+        first[c] = model.counter[c];
+      wait_status_clear(S_SNAPSHOT, "an idle snapshot handshake");
+      ops = {write_op(A_SNAPSHOT, 32'd1), write_op(A_SNAPSHOT, 32'd1), read_op(A_STATUS)};
+      ahb_burst(ops);
+      expect_response(ops[0], 1'b0, "SNAPSHOT that starts a snapshot");
+      expect_response(ops[1], 1'b1, "SNAPSHOT right behind a SNAPSHOT that started one");
+      expect_behind(ops[0], ops[1], "second SNAPSHOT");
+      expect_status_bits(ops[2], S_SNAPSHOT | S_REFUSED, S_SNAPSHOT | S_REFUSED, "STATUS right behind a refused SNAPSHOT");
+      expect_behind(ops[1], ops[2], "STATUS read behind a refused SNAPSHOT");
+      wait_status_clear(S_SNAPSHOT, "the snapshot");
+      for (int c = 0; c < COUNTERS; c++)
+        expect_read(A_COUNTERS + 12'(4 * c), first[c], "snapshot copy from the accepted SNAPSHOT");
+
+      // Check that no second snapshot follows
+      expect_handshakes_idle(20, "no snapshot after the refused SNAPSHOT");
+      send(make_raw(1'b1, 2'd3, 1));
+      void'(send_delete(missing_index(), 2'd0));
+      wait_quiet();
+      expect_handshakes_idle(4, "no snapshot after the refused SNAPSHOT");
+      for (int c = 0; c < COUNTERS; c++)
+        expect_read(A_COUNTERS + 12'(4 * c), first[c], "snapshot copy without a new snapshot");
+      snapshot_exact("counters after the refused SNAPSHOT");
+      if (snap_value[C_ERR_MALFORMED] != first[C_ERR_MALFORMED] + 1)
+        fail("the snapshot after the refused SNAPSHOT did not count the new result");
+
+      progress("a read right behind each kind of write");
+      clear_refused("clear before reads behind writes");
+      ops = {write_op(A_SNAPSHOT, 32'd1), read_op(A_STATUS)};
+      ahb_burst(ops);
+      expect_status_bits(ops[1], S_SNAPSHOT | S_REFUSED, S_SNAPSHOT, "STATUS right behind an accepted SNAPSHOT");
+      expect_behind(ops[0], ops[1], "STATUS read behind a SNAPSHOT");
+      wait_status_clear(S_SNAPSHOT, "the snapshot");
+      hold_result(held);
+      ops = {write_op(A_SEED, 32'h0BAD5EED), read_op(A_SEED), write_op(A_FLUSH, 32'd1), read_op(A_STATUS)};
+      ahb_burst(ops);
+      if (ops[1].rdata != 32'h0BAD5EED)
+        fail($sformatf("SEED right behind its write reads 0x%08h", ops[1].rdata));
+      expect_response(ops[2], 1'b0, "FLUSH that starts a flush");
+      record = flush_started(ops[2], 32'h0BAD5EED);
+      expect_status_bits(ops[3], S_FLUSH | S_REFUSED, S_FLUSH, "STATUS right behind an accepted FLUSH");
+      expect_behind(ops[2], ops[3], "STATUS read behind a FLUSH");
+
+      // The busy bit of the register written decides, so the other register is still taken
+      ops = {write_op(A_SNAPSHOT, 32'd1), write_op(A_SNAPSHOT, 32'd1), read_op(A_SNAPSHOT), read_op(A_STATUS)};
+      ahb_burst(ops);
+      expect_response(ops[0], 1'b0, "SNAPSHOT during a flush");
+      expect_response(ops[1], 1'b1, "SNAPSHOT right behind a SNAPSHOT during a flush");
+      expect_response(ops[2], 1'b0, "SNAPSHOT read during a snapshot");
+      expect_status_bits(ops[3], S_FLUSH | S_REFUSED, S_FLUSH | S_REFUSED, "STATUS after a refused SNAPSHOT during a flush");
+      ready_mode = READY_HIGH;
+      flush_wait(record);
+      wait_status_clear(S_SNAPSHOT, "the snapshot");
+      wait_quiet();
+      sync_plan();
+      clear_refused("clear before a FLUSH behind a SNAPSHOT");
+      ops = {write_op(A_SNAPSHOT, 32'd1), write_op(A_FLUSH, 32'd1), read_op(A_STATUS)};
+      ahb_burst(ops);
+      expect_response(ops[1], 1'b0, "FLUSH right behind a SNAPSHOT");
+      record = flush_started(ops[1], 32'h0BAD5EED);
+      expect_status_bits(ops[2], S_FLUSH | S_REFUSED, S_FLUSH, "STATUS right behind a FLUSH behind a SNAPSHOT");
+      flush_wait(record);
+      wait_status_clear(S_SNAPSHOT, "the snapshot");
+      sync_plan();
+
+      progress("a refusal and a clearing write on the same edge");
+      for (int kind = 0; kind < 2; kind++)
+        for (int refused_before = 0; refused_before < 2; refused_before++) begin
+          bit [11:0] address;
+          address = kind == 0 ? A_SNAPSHOT : A_FLUSH;
+          wait_status_clear(S_FLUSH | S_SNAPSHOT, "idle handshakes");
+          if (refused_before == 0)
+            clear_refused("clear before a refusal on a clearing edge");
+          else begin
+            ops = {write_op(A_SNAPSHOT, 32'd1), write_op(A_SNAPSHOT, 32'd1)};
+            ahb_burst(ops);
+            expect_response(ops[1], 1'b1, "SNAPSHOT right behind a SNAPSHOT");
+            wait_status_clear(S_SNAPSHOT, "the snapshot");
+          end
+          ops = {write_op(address, 32'd1), write_op(A_STATUS, 32'hFFFFFFFF), write_op(address, 32'd1), read_op(A_STATUS)};
+          ahb_burst(ops);
+          expect_response(ops[0], 1'b0, "write that starts a handshake");
+          if (kind == 1)
+            record = flush_started(ops[0], 32'h0BAD5EED);
+          expect_response(ops[1], 1'b0, "clearing write");
+          expect_response(ops[2], 1'b1, "write refused on the clearing edge");
+          expect_behind(ops[1], ops[2], "refused write behind the clearing write");
+          expect_status_bits(ops[3], S_REFUSED, S_REFUSED, $sformatf("STATUS after a refusal on the clearing edge, bit 5 at %0d before", refused_before));
+          if (kind == 1)
+            flush_wait(record);
+        end
+      wait_status_clear(S_FLUSH | S_SNAPSHOT, "idle handshakes");
+      ops = {write_op(A_SNAPSHOT, 32'd1), write_op(A_SNAPSHOT, 32'd1), write_op(A_STATUS, S_REFUSED), read_op(A_STATUS)};
+      ahb_burst(ops);
+      expect_response(ops[1], 1'b1, "SNAPSHOT right behind a SNAPSHOT");
+      expect_behind(ops[1], ops[2], "clearing write behind a refused SNAPSHOT");
+      expect_status_bits(ops[3], S_REFUSED, 32'd0, "STATUS after a clearing write behind a refusal");
+      wait_quiet();
+      sync_plan();
+
+      progress("bit 5 across a core reset alone");
+      wait_status_clear(S_FLUSH | S_SNAPSHOT, "idle handshakes");
+      core_reset(CORE_RESET_MIN);
+      wait_sweep();
+      sync_plan();
+      wait_status_clear(S_CORE_RESET | S_SWEEP, "the end of the sweep");
+      expect_read(A_STATUS, 32'd0, "STATUS after a core reset with bit 5 at 0");
+      ops = {write_op(A_SNAPSHOT, 32'd1), write_op(A_SNAPSHOT, 32'd1)};
+      ahb_burst(ops);
+      expect_response(ops[1], 1'b1, "SNAPSHOT right behind a SNAPSHOT");
+      wait_status_clear(S_SNAPSHOT, "the snapshot");
+      core_reset(CORE_RESET_MIN);
+      wait_sweep();
+      sync_plan();
+      wait_status_clear(S_CORE_RESET | S_SWEEP, "the end of the sweep");
+      expect_read(A_STATUS, S_REFUSED, "STATUS after a core reset with bit 5 at 1");
+
+      progress("FLUSH and SNAPSHOT refused during a core reset");
+      clear_refused("clear before the core reset");
+      ahb_write(A_SEED, 32'h5EED0BAD);
+      core_reset_request = 600;
+      data = 32'd0;
+      for (int i = 0; i < 40 && !data[0]; i++)
+        ahb_read(A_STATUS, data);
+      if (!data[0])
+        fail("STATUS never shows the core in reset");
+      ops = {write_op(A_FLUSH, 32'd1), read_op(A_STATUS), write_op(A_STATUS, S_REFUSED), write_op(A_SNAPSHOT, 32'd1),
+             read_op(A_STATUS), write_op(A_STATUS, S_REFUSED), read_op(A_STATUS)};
+      ahb_burst(ops);
+      expect_response(ops[0], 1'b1, "FLUSH during core reset");
+      expect_status_bits(ops[1], S_CORE_RESET | S_FLUSH | S_SNAPSHOT | S_REFUSED, S_CORE_RESET | S_REFUSED,
+                         "STATUS right behind a FLUSH refused in core reset");
+      expect_behind(ops[0], ops[1], "STATUS read behind a FLUSH refused in core reset");
+      expect_response(ops[3], 1'b1, "SNAPSHOT on the clearing edge during core reset");
+      expect_behind(ops[2], ops[3], "SNAPSHOT behind the clearing write");
+      expect_status_bits(ops[4], S_CORE_RESET | S_FLUSH | S_SNAPSHOT | S_REFUSED, S_CORE_RESET | S_REFUSED,
+                         "STATUS right behind a SNAPSHOT refused on the clearing edge");
+      expect_status_bits(ops[6], S_REFUSED, 32'd0, "STATUS right behind a clearing write in core reset");
+      while (core_reset_busy || core_reset_request != 0)
+        @(posedge core_clk);
+      wait_sweep();
+      sync_plan();
+
+      // Check that the refused FLUSH is not served after the sweep
+      anchor = pick_new(2'd0);
+      install_now(anchor, 2'd0, ST_NEW, index);
+      expect_handshakes_idle(60, "no flush after a FLUSH refused in core reset");
+      install_now(anchor, 2'd0, ST_DUPLICATE, index);
+      sync_plan();
+      expect_read(A_STATUS, 32'd0, "STATUS after the core reset");
+
+      progress("bit 5 cleared by a fabric reset, read in the first cycle after it");
+      ops = {write_op(A_SNAPSHOT, 32'd1), write_op(A_SNAPSHOT, 32'd1)};
+      ahb_burst(ops);
+      expect_response(ops[1], 1'b1, "SNAPSHOT right behind a SNAPSHOT");
+      wait_status_clear(S_SNAPSHOT, "the snapshot");
+      op = read_op(A_STATUS);
+      fabric_probe.push_back(op);
+      fabric_probe_offset.push_back(1);
+      fabric_reset(FABRIC_RESET_MIN);
+      while (!op.done)
+        @(posedge fabric_clk);
+      if (op.address_edge != fabric_release_edge + 2)
+        fail("STATUS read not in the first cycle after the fabric reset");
+      expect_status_bits(op, S_REFUSED, 32'd0, "STATUS in the first cycle after a fabric reset");
+      progress($sformatf("%0d ERROR responses seen", refusals_seen));
+    endtask
+
+    //--------------------------------------------------------------------------
     // Run: ahb
 
     task test_ahb();
@@ -2888,6 +3421,8 @@
       ahb_read(A_STATUS, data);
       if ((data & (S_FLUSH | S_SNAPSHOT)) != 0)
         fail("an ERROR write left its handshake busy");
+      if ((data & S_REFUSED) == 0)
+        fail("STATUS bit 5 does not record the ERROR during core reset");
       while (core_reset_busy || core_reset_request != 0)
         @(posedge core_clk);
       seen = 1'b0;
@@ -2902,11 +3437,13 @@
         fail("STATUS never shows the sweep");
       wait_sweep();
       wait_status_clear(S_CORE_RESET | S_SWEEP, "the end of the sweep");
+      expect_read(A_STATUS, S_REFUSED, "STATUS after the core reset and sweep");
       snapshot_exact("counters after core reset");
       flush(32'h31415926);
       sync_plan();
       void'(send_install(pick_new(2'd0), 2'd0));
       snapshot_exact("counters after a flush that follows a core reset");
+      refused_part();
       finish_run();
     endtask
 
@@ -3105,6 +3642,180 @@
       end
     endtask
 
+    // Sample one write at edge j+1+offset of a fabric reset whose port is first low at edge j. Offset -1 is
+    // the edge before the reset acts, and offset length the first edge after it, where a STATUS read follows.
+    task fabric_reset_write(bit [11:0] address, bit [31:0] data, int length, int offset, output ahb_op write,
+                            output ahb_op read);
+      int waited;
+      write = write_op(address, data);
+      read = read_op(A_STATUS);
+      read.back_to_back = 1'b1;
+      if (offset < length) begin
+        fabric_start_probe.push_back(write);
+        fabric_start_offset.push_back(offset + 1);
+        fabric_probe.push_back(read);
+        fabric_probe_offset.push_back(1);
+      end else begin
+        fabric_probe.push_back(write);
+        fabric_probe_offset.push_back(1);
+        fabric_probe.push_back(read);
+        fabric_probe_offset.push_back(1);
+      end
+      fabric_reset(length);
+      waited = 0;
+      while (!read.done && waited < 100) begin
+        @(posedge fabric_clk);
+        waited++;
+      end
+      if (!read.done)
+        fail("STATUS read after the fabric reset did not finish");
+      if (write.address_edge != fabric_low_first + 1 + offset)
+        fail($sformatf("write sampled %0d edges after the reset port went low, expected %0d",
+                       write.address_edge - fabric_low_first, 1 + offset));
+      if (offset < length && read.address_edge != fabric_release_edge + 2)
+        fail("STATUS read not in the first cycle after the fabric reset");
+    endtask
+
+    // Hold the core in reset through fabric resets, so that bit 0 is 1 at every write
+    task fabric_reset_core_held(int length);
+      ahb_op write;
+      ahb_op read;
+      ahb_op ops[$];
+      bit [11:0] address;
+      for (int kind = 0; kind < 2; kind++)
+        for (int offset = -1; offset <= length; offset++) begin
+          address = kind == 0 ? A_FLUSH : A_SNAPSHOT;
+          if (!core_reset_busy)
+            fail("core reset ended before the fabric resets");
+
+          // Set bit 5 before the reset
+          ops = {write_op(address, 32'd1), read_op(A_STATUS)};
+          ahb_burst(ops);
+          expect_response(ops[0], 1'b1, "write in core reset before the fabric reset");
+          expect_status_bits(ops[1], S_CORE_RESET | S_REFUSED, S_CORE_RESET | S_REFUSED, "STATUS before the fabric reset");
+          wait_fabric(2);
+
+          fabric_reset_write(address, 32'd1, length, offset, write, read);
+          if (offset >= 0 && offset < length) begin
+            expect_response(write, 1'b0, $sformatf("write %0d edges into a fabric reset of %0d", offset + 1, length));
+            expect_status_bits(read, S_CORE_RESET | S_FLUSH | S_SNAPSHOT | S_REFUSED, S_CORE_RESET,
+                               $sformatf("first STATUS after a fabric reset with a write at its edge %0d of %0d",
+                                         offset + 1, length));
+          end else if (offset < 0)
+            expect_status_bits(read, S_REFUSED, 32'd0, "first STATUS after a fabric reset that cut an ERROR short");
+          else begin
+            expect_response(write, 1'b1, "write in the first cycle after a fabric reset, core in reset");
+            expect_behind(write, read, "STATUS read behind the first write after a fabric reset");
+            expect_status_bits(read, S_CORE_RESET | S_REFUSED, S_CORE_RESET | S_REFUSED,
+                               "STATUS right behind the first write after a fabric reset");
+          end
+        end
+    endtask
+
+    // Fabric reset with a FLUSH write while lookups run and the result stream holds a flush busy
+    task fabric_reset_flush_held(int length, int offset);
+      flush_record record;
+      flush_record second;
+      ahb_op write;
+      ahb_op read;
+      ahb_op ops[$];
+      bench_tx held;
+      bit [511:0] kept;
+      bit [31:0] data;
+      int live_before;
+      int index;
+      setup_small_table(kept);
+      live_before = model.counter[C_LIVE_TEMPLATES];
+      lookup_mode = LOOKUP_RANDOM;
+      lookup_percent = 60;
+      hold_result(held);
+      flush_start(32'h5EED0000 + 32'(offset + 1), record);
+      record.uncertain = 1'b1;
+
+      // Set bit 5 before the reset
+      ops = {write_op(A_FLUSH, 32'd1), read_op(A_STATUS)};
+      ahb_burst(ops);
+      expect_response(ops[0], 1'b1, "FLUSH during a held flush");
+      expect_status_bits(ops[1], 32'hFFFFFFFF, S_FLUSH | S_REFUSED, "STATUS before the fabric reset");
+      wait_fabric(2);
+      fabric_reset_write(A_FLUSH, 32'd1, length, offset, write, read);
+
+      // Judge the first write after the reset by what it got, since the reset may have dropped the flush
+      second = null;
+      if (offset >= 0 && offset < length) begin
+        expect_response(write, 1'b0, $sformatf("FLUSH %0d edges into a fabric reset of %0d", offset + 1, length));
+        expect_status_bits(read, S_REFUSED, 32'd0, "first STATUS after a fabric reset with a busy flush");
+      end else if (offset < 0)
+        expect_status_bits(read, S_REFUSED, 32'd0, "first STATUS after a fabric reset that cut an ERROR short");
+      else begin
+        expect_behind(write, read, "STATUS read behind the first FLUSH after a fabric reset");
+        expect_status_bits(read, S_REFUSED, write.error ? S_REFUSED : 32'd0,
+                           $sformatf("STATUS right behind the first FLUSH after a fabric reset (%s)",
+                                     response_name(write.error)));
+        if (!write.error)
+          second = flush_started(write, 32'd0);
+      end
+
+      ready_mode = READY_HIGH;
+      lookup_mode = LOOKUP_OFF;
+      wait_core(450);
+      wait_status_clear(S_FLUSH, "flush busy after the fabric reset");
+      wait_quiet();
+      wait_status_clear(S_SNAPSHOT, "idle");
+      ahb_write(A_SNAPSHOT, 32'd1);
+      wait_fabric(2);
+      wait_status_clear(S_SNAPSHOT, "the snapshot");
+      ahb_read(A_COUNTERS + 12'(4 * C_LIVE_TEMPLATES), data);
+      record.uncertain = 1'b0;
+      progress($sformatf("FLUSH at reset offset %0d: %s, %0d live templates after", offset,
+                         response_name(write.error), data));
+      if (second != null) begin
+        if (data != 0)
+          fail($sformatf("live templates %0d after a FLUSH taken behind a fabric reset", data));
+        record.applied = 1'b1;
+        flushes.delete(0);
+        flush_finished(second);
+      end else if (data == 0)
+        flush_finished(record);
+      else if (int'(data) == live_before + 1) begin
+        record.applied = 1'b1;
+        flushes.delete();
+      end else
+        fail($sformatf("live templates %0d after a fabric reset during a flush (before %0d)", data, live_before + 1));
+      sync_plan();
+      install_now(kept, 2'd0, data == 0 ? ST_NEW : ST_DUPLICATE, index);
+      wait_core(300);
+      install_now(kept, 2'd0, ST_DUPLICATE, index);
+      snapshot_exact($sformatf("counters after a fabric reset with a FLUSH at offset %0d", offset));
+    endtask
+
+    task reset_refused_part();
+      bit [31:0] data;
+
+      progress("fabric resets during a core reset, one FLUSH or SNAPSHOT write in each reset cycle");
+      wait_quiet();
+      core_reset_request = 4000;
+      data = 32'd0;
+      for (int i = 0; i < 40 && !data[0]; i++)
+        ahb_read(A_STATUS, data);
+      if (!data[0])
+        fail("STATUS never shows the core in reset");
+      wait_fabric(4);
+      fabric_reset_core_held(FABRIC_RESET_MIN);
+      fabric_reset_core_held(FABRIC_RESET_MIN + 2);
+      while (core_reset_busy || core_reset_request != 0)
+        @(posedge core_clk);
+      wait_sweep();
+      sync_plan();
+      wait_status_clear(S_CORE_RESET | S_SWEEP, "the end of the sweep");
+
+      progress("fabric resets with a flush held busy and lookups running, one FLUSH in each reset cycle");
+      for (int offset = -1; offset <= FABRIC_RESET_MIN; offset++)
+        fabric_reset_flush_held(FABRIC_RESET_MIN, offset);
+      clear_refused("clear after the fabric resets");
+      expect_read(A_STATUS, 32'd0, "STATUS after the fabric resets");
+    endtask
+
     //--------------------------------------------------------------------------
     // Run: handshake
 
@@ -3255,6 +3966,7 @@
       expect_read(A_ID, ID_VALUE, "ID after reset");
       expect_read(A_CONTROL, 32'd1, "CONTROL after reset");
       wait_status_clear(32'h1F, "an idle STATUS after reset");
+      expect_read(A_STATUS, 32'd0, "STATUS after both resets and the sweep");
       expect_read(A_SEED, 32'd0, "SEED after both resets");
       for (int c = 0; c < COUNTERS; c++)
         expect_read(A_COUNTERS + 12'(4 * c), 32'd0, "snapshot copy after both resets");
@@ -3266,6 +3978,7 @@
 
       reset_core_part();
       reset_fabric_part();
+      reset_refused_part();
 
       make_pool(32);
       for (int round = 0; round < 6; round++) begin
--- a/tests/xsim/reset_x_tb.sv
+++ b/tests/xsim/reset_x_tb.sv
@@ -15,7 +15,7 @@
   localparam bit [11:0] A_SNAPSHOT = 12'h010;
   localparam bit [11:0] A_STATUS = 12'h014;
   localparam bit [11:0] A_UNITS_USED = 12'h020;
-  localparam bit [31:0] ID_VALUE = 32'h4F485401;
+  localparam bit [31:0] ID_VALUE = 32'h4F485402;
 
   localparam bit [3:0] ST_NEW = 4'd0;
   localparam bit [3:0] ST_DUPLICATE = 4'd1;
@@ -307,6 +307,7 @@
     if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08h", data));
     ahb_read(A_STATUS, data);
     if ($isunknown(data)) fail("STATUS reads unknown bits");
+    if (data[5] !== 1'b0) fail($sformatf("STATUS bit 5 reads %b after reset", data[5]));
     ahb_write(A_SEED, 32'h1234_5678);
     ahb_write(A_CONTROL, 32'd1);
 
