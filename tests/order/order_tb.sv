// Command order testbench
`timescale 1ns/1ps

module order_tb;
  import pinner_ref_pkg::*;

`ifdef CONTEXTS
  localparam int C = `CONTEXTS;
`else
  localparam int C = 6;
`endif

  localparam int LATENCY = 4;
  localparam int CORE_RESET_EDGES = 16;
  localparam int FABRIC_RESET_EDGES = 4;
  localparam int QUIET_LIMIT = 40000;
  localparam int BUS_POLL_LIMIT = 2000;

  localparam bit [11:0] A_SEED = 12'h008;
  localparam bit [11:0] A_FLUSH = 12'h00C;
  localparam bit [11:0] A_SNAPSHOT = 12'h010;
  localparam bit [11:0] A_STATUS = 12'h014;
  localparam bit [11:0] A_COUNTERS = 12'h020;

  // Engine states that the probes look for
  localparam bit [4:0] S_DELETE_ORDER = 5'd1;
  localparam bit [4:0] S_DELETE_COUNT_WAIT = 5'd3;

  // Flush steps that the flush probe looks for
  localparam bit [2:0] F_DRAIN = 3'd1;
  localparam bit [2:0] F_SWEEP = 3'd2;
  localparam bit [2:0] F_FINISH = 3'd3;

  // Collisions counted by the probes
  localparam int P_TRANSIT = 0;
  localparam int P_TWO_READY = 1;
  localparam int P_FREE_HELD = 2;
  localparam int P_START_BEFORE_ALLOC = 3;
  localparam int P_START_PAST_INSTALL = 4;
  localparam int P_OVERLAP_WAIT = 5;
  localparam int P_INNER_TEMPLATE = 6;
  localparam int P_WRITE_WAIT = 7;
  localparam int P_ALLOC_ANSWER = 8;
  localparam int P_MISALIGNED_OVERLAP = 9;
  localparam int P_NEIGHBOUR_TRANSIT = 10;
  localparam int P_LATE_START = 11;
  localparam int P_MAP_WAIT = 12;
  localparam int PROBES = 13;

  string probe_name[PROBES] = '{"transit", "two_ready", "free_held", "start_before_alloc",
                                "start_past_install", "overlap_wait", "inner_template",
                                "write_wait", "alloc_answer", "misaligned_overlap",
                                "neighbour_transit", "late_start", "map_wait"};

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  real core_period_ns = 0.833;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // The fabric clock is asynchronous to the core, so it starts with an offset
  initial begin
    #0.3;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // Ports
  logic lookup_req_valid = 1'b0;
  logic [9:0] lookup_req_index = '0;
  logic [1:0] lookup_req_size = '0;
  logic [11:0] lookup_req_tag = '0;
  wire lookup_rsp_valid;
  wire [511:0] lookup_rsp_data;
  wire [1:0] lookup_rsp_size;
  wire [11:0] lookup_rsp_tag;

  logic install_cmd_valid = 1'b0;
  wire install_cmd_ready;
  logic [127:0] install_cmd_data = '0;
  logic install_cmd_op = 1'b0;
  logic [1:0] install_cmd_size = '0;
  logic install_cmd_last = 1'b0;
  wire install_rsp_valid;
  logic install_rsp_ready = 1'b1;
  wire [9:0] install_rsp_index;
  wire [3:0] install_rsp_status;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [15:0] scan_out;

  pinner_oht #(.CONTEXTS(C)) dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out),
    .lookup_req_valid  (lookup_req_valid),
    .lookup_req_index  (lookup_req_index),
    .lookup_req_size   (lookup_req_size),
    .lookup_req_tag    (lookup_req_tag),
    .lookup_rsp_valid  (lookup_rsp_valid),
    .lookup_rsp_data   (lookup_rsp_data),
    .lookup_rsp_size   (lookup_rsp_size),
    .lookup_rsp_tag    (lookup_rsp_tag),
    .install_cmd_valid (install_cmd_valid),
    .install_cmd_ready (install_cmd_ready),
    .install_cmd_data  (install_cmd_data),
    .install_cmd_op    (install_cmd_op),
    .install_cmd_size  (install_cmd_size),
    .install_cmd_last  (install_cmd_last),
    .install_rsp_valid (install_rsp_valid),
    .install_rsp_ready (install_rsp_ready),
    .install_rsp_index (install_rsp_index),
    .install_rsp_status(install_rsp_status),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp)
  );

  // One command as the bench sends it
  class order_tx;
    bit op;
    bit [1:0] size;
    bit [127:0] word[$];
    int gap;
    int expect_status;
    int expect_index;
    int planned_index;
    pinner_command command;
    bit [3:0] status;
    bit [9:0] index;
    longint t_take;
    longint t_grant;
    int slot;
    int reach[PROBES];

    function new();
      gap = 0;
      slot = -1;
      expect_status = -1;
      expect_index = -1;
      t_take = -1;
      t_grant = -1;
      for (int p = 0; p < PROBES; p++)
        reach[p] = 0;
    endfunction

    function string describe();
      if (op)
        return $sformatf("delete %0d size %0d", word[0][9:0], size);
      return $sformatf("install size %0d unit0 %h", size, word[0][31:0]);
    endfunction
  endclass

  // Bench state
  pinner_ref model;
  pinner_ref plan;
  longint cycle = 0;
  bit running = 1'b0;
  int failures = 0;
  int case_failures = 0;
  int cases_passed = 0;
  int cases_failed = 0;
  string case_name = "setup";
  bit verbose = 1'b0;
  bit trace = 1'b0;
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;
  int next_id = 0;

  order_tx tx_queue[$];
  order_tx drive_tx = null;
  int drive_word = 0;
  int drive_gap = 0;
  order_tx partial = null;
  order_tx pending[$];
  order_tx untaken[$];
  order_tx slot_tx[C];
  order_tx last_sent = null;

  // Results that the bench still accepts before it holds install_rsp_ready
  // low, or -1 for every result
  int results_allowed = -1;

  function automatic void fail(string message);
    failures++;
    case_failures++;
    $display("FAIL: %s: %s", case_name, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, case_name, message);
  endfunction

  // Random values from one xorshift stream
  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic bit [511:0] random_template(bit [1:0] size);
    bit [511:0] value;
    value = '0;
    for (int k = 0; k < size_units(size); k++)
      value[128*k +: 128] = {random64(), random64()};
    return value;
  endfunction

  function automatic bit runs_overlap(int first_base, int first_size, int second_base, int second_size);
    int first_end;
    int second_end;
    first_end = first_base + size_units(2'(first_size));
    second_end = second_base + size_units(2'(second_size));
    return first_base < second_end && second_base < first_end;
  endfunction

  function automatic bit aligned(int index, bit [1:0] size);
    return index % size_units(size) == 0;
  endfunction

  //--------------------------------------------------------------------------
  // Core side: words, takes, results, lookups and probes at every edge

  typedef struct {
    int index;
    bit [1:0] size;
    bit [11:0] tag;
    bit [511:0] data;
    longint t_sample;
  } lookup_item;

  lookup_item lookup_queue[$];
  lookup_item lookup_expect[$];
  int lookups_checked = 0;

  function automatic pinner_command new_command(order_tx tx);
    pinner_command command;
    command = new();
    command.id = next_id++;
    command.op = tx.op;
    command.size = tx.size;
    return command;
  endfunction

  function automatic string reach_list(order_tx tx);
    string text;
    text = "";
    for (int p = 0; p < PROBES; p++)
      if (tx.reach[p] > 0)
        text = {text, $sformatf(" %s=%0d", probe_name[p], tx.reach[p])};
    return text == "" ? " none" : text;
  endfunction

  function automatic void retire(order_tx tx, bit [3:0] status, bit [9:0] index);
    bit [3:0] expect_status;
    bit [9:0] expect_index;
    string why;
    if (!model.apply(tx.command, 1'b1, status, index, cycle, expect_status, expect_index, why))
      fail(why);
    if (tx.expect_status >= 0 && status != 4'(tx.expect_status))
      fail($sformatf("%s: got %s %0d, the case expects %s, collisions met:%s", tx.describe(), status_name(status),
                     index, status_name(4'(tx.expect_status)), reach_list(tx)));
    else if (tx.expect_index >= 0 && index != 10'(tx.expect_index))
      fail($sformatf("%s: got %s %0d, the case expects index %0d, collisions met:%s", tx.describe(),
                     status_name(status), index, tx.expect_index, reach_list(tx)));
    tx.status = status;
    tx.index = index;
    if (verbose)
      note($sformatf("%s -> %s %0d (taken at %0d, free granted at %0d), probes%s", tx.describe(), status_name(status),
                     index, tx.t_take, tx.t_grant, reach_list(tx)));
  endfunction

  function automatic void watch_commands();
    order_tx tx;
    int slot;

    // Words taken at this edge
    if (install_cmd_valid && install_cmd_ready === 1'b1) begin
      if (drive_tx == null) begin
        fail("a command word was taken with nothing driven");
      end else begin
        if (partial == null) begin
          partial = drive_tx;
          partial.command = new_command(partial);
          partial.command.t_first = cycle;
        end
        partial.command.word.push_back(install_cmd_data);
        if (install_cmd_last) begin
          partial.command.t_last = cycle;
          pending.push_back(partial);
          untaken.push_back(partial);
          partial = null;
        end
        drive_word++;
        if (drive_word == drive_tx.word.size())
          drive_tx = null;
      end
    end

    // Commands taken into contexts, in command order
    for (slot = 0; slot < C; slot++)
      if (dut.u_engine.take_onehot[slot]) begin
        if (untaken.size() == 0) begin
          fail($sformatf("context %0d took a command that the bench did not send", slot));
        end else begin
          tx = untaken.pop_front();
          tx.t_take = cycle;
          tx.slot = slot;
          slot_tx[slot] = tx;
        end
      end

    // Results
    if (install_rsp_valid === 1'b1 && install_rsp_ready &&
        ($isunknown(install_rsp_status) || $isunknown(install_rsp_index))) begin
      fail($sformatf("result %b %b is unknown", install_rsp_status, install_rsp_index));
    end else if (install_rsp_valid === 1'b1 && install_rsp_ready) begin
      if (pending.size() == 0)
        fail($sformatf("result %s %0d with no command in flight", status_name(install_rsp_status),
                       install_rsp_index));
      else
        retire(pending.pop_front(), install_rsp_status, install_rsp_index);
      if (results_allowed > 0)
        results_allowed--;
    end else if (install_rsp_valid !== 1'b0 && install_rsp_valid !== 1'b1) begin
      fail("install_rsp_valid is unknown");
    end
  endfunction

  function automatic void watch_lookups();
    lookup_item item;
    if (lookup_req_valid) begin
      item = lookup_queue[0];
      item.t_sample = cycle;
      lookup_expect.push_back(item);
    end
    if (lookup_rsp_valid === 1'b1) begin
      if (lookup_expect.size() == 0) begin
        fail("lookup response with no request");
      end else begin
        item = lookup_expect.pop_front();
        if (cycle - item.t_sample != LATENCY)
          fail($sformatf("lookup %0d answered after %0d cycles", item.index, cycle - item.t_sample));
        if (lookup_rsp_tag !== item.tag || lookup_rsp_data !== item.data)
          fail($sformatf("lookup %0d size %0d returned %h, the model holds %h", item.index, item.size,
                         lookup_rsp_data[127:0], item.data[127:0]));
        lookups_checked++;
      end
    end
  endfunction

  // Per-context engine state for the probes
  wire [4:0] context_state[C];
  wire [3:0] context_inner_lanes[C];
  int order_wait[C];

  for (genvar slot = 0; slot < C; slot++) begin : g_state
    assign context_state[slot] = dut.u_engine.g_context[slot].state;
    assign context_inner_lanes[slot] = dut.u_engine.g_context[slot].inner_lanes;
  end

  function automatic void hit(int slot, int probe);
    if (slot_tx[slot] != null)
      slot_tx[slot].reach[probe]++;
  endfunction

  // Count each collision against the command in the context where it shows
  function automatic void watch_engine();
    int index;
    int size;
    int ready;
    bit in_engine_register;
    bit in_allocator_register;
    bit ordering;
    bit late;

    if (trace) begin
      string line;
      line = $sformatf("[trace %0d]", cycle);
      for (int slot = 0; slot < C; slot++)
        line = {line, $sformatf(" %0d:%s%0d/%0d/%h%s", slot, dut.u_engine.context_valid[slot] ? "" : "-",
                                context_state[slot], int'(dut.u_engine.context_index[10*slot +: 10]),
                                dut.u_engine.context_hash[32*slot +: 16],
                                dut.u_engine.context_locked[slot] ? "L" : "")};
      line = {line, $sformatf(" freeq %0d:%0d land %0d alloc %0d/%0d", dut.u_engine.free_valid_q,
                              dut.u_engine.free_base_q, dut.u_allocator.free_pending, dut.u_engine.alloc_busy,
                              dut.u_allocator.alloc_done)};
      $display("%s", line);
    end

    ready = 0;
    for (int slot = 0; slot < C; slot++)
      if (dut.u_engine.free_request[slot] && !dut.u_engine.older_alloc_pending[slot])
        ready++;

    for (int slot = 0; slot < C; slot++) begin
      // Count the cycles that a delete has spent in the order state before this one
      late = order_wait[slot] > 0;
      if (dut.u_engine.context_valid[slot] && context_state[slot] == S_DELETE_ORDER)
        order_wait[slot]++;
      else
        order_wait[slot] = 0;
      if (!dut.u_engine.context_valid[slot])
        continue;
      index = int'(dut.u_engine.context_index[10*slot +: 10]);
      size = int'(dut.u_engine.context_size[2*slot +: 2]);
      ordering = context_state[slot] == S_DELETE_ORDER && aligned(index, 2'(size));

      if (dut.u_engine.free_grant[slot] && slot_tx[slot] != null)
        slot_tx[slot].t_grant = cycle;

      // A free of the run in the engine's or the allocator's free register
      in_engine_register = dut.u_engine.free_valid_q &&
                           runs_overlap(int'(dut.u_engine.free_base_q), int'(dut.u_engine.free_size_q), index, size);
      in_allocator_register = dut.u_allocator.free_pending &&
                              runs_overlap(int'(dut.u_allocator.free_base_held),
                                           int'(dut.u_allocator.free_size_held), index, size);
      if (ordering && dut.u_engine.context_run_allocated[slot] && !dut.u_engine.older_delete_overlap[slot] &&
          !dut.u_engine.older_install_holds[slot] && (in_engine_register || in_allocator_register))
        hit(slot, P_TRANSIT);

      if (dut.u_engine.free_request[slot] && !dut.u_engine.older_alloc_pending[slot] && ready >= 2)
        hit(slot, P_TWO_READY);
      if (dut.u_engine.free_request[slot] && dut.u_engine.older_alloc_pending[slot])
        hit(slot, P_FREE_HELD);
      if (ordering && dut.u_engine.delete_start[slot] && dut.u_engine.older_alloc_pending[slot])
        hit(slot, P_START_BEFORE_ALLOC);
      if (ordering && dut.u_engine.delete_start[slot] && dut.u_engine.older_install_busy[slot])
        hit(slot, P_START_PAST_INSTALL);
      if (ordering && dut.u_engine.older_delete_overlap[slot])
        hit(slot, P_OVERLAP_WAIT);
      if (context_state[slot] == S_DELETE_COUNT_WAIT && dut.u_engine.count_done[slot] &&
          |(dut.u_engine.count_lanes_used & context_inner_lanes[slot]))
        hit(slot, P_INNER_TEMPLATE);
      if (ordering && dut.u_engine.older_install_holds[slot])
        hit(slot, P_WRITE_WAIT);
      if (ordering && dut.u_engine.older_install_busy[slot] && !dut.u_engine.context_run_allocated[slot] &&
          !dut.u_engine.older_delete_overlap[slot] && !dut.u_engine.older_install_holds[slot] &&
          !in_engine_register && !in_allocator_register)
        hit(slot, P_MAP_WAIT);
      if (context_state[slot] == S_DELETE_ORDER && !aligned(index, 2'(size)) &&
          dut.u_engine.older_delete_overlap[slot])
        hit(slot, P_MISALIGNED_OVERLAP);

      // Starts by rule 5b alone, past an older install in flight
      if (ordering && dut.u_engine.delete_start[slot] && dut.u_engine.older_install_busy[slot]) begin
        if (dut.u_engine.free_valid_q && !in_engine_register && int'(dut.u_engine.free_base_q) / 4 == index / 4)
          hit(slot, P_NEIGHBOUR_TRANSIT);
        if (late)
          hit(slot, P_LATE_START);
      end

      // The answer cycle of an older install's search, before its index holds the run
      if (ordering && dut.u_allocator.alloc_ok)
        for (int other = 0; other < C; other++)
          if (dut.u_engine.age[slot*C + other] && dut.u_engine.alloc_finish[other] &&
              runs_overlap(int'(dut.u_engine.alloc_base), int'(dut.u_engine.context_size[2*other +: 2]), index, size))
            hit(slot, P_ALLOC_ANSWER);
    end
  endfunction

  // The flush probe records the cycles that the engine spends in
  // FLUSH_FINISH, the cycles in which its request is first pending, the step
  // that a flush is in when its request falls without an acknowledge, and
  // the cycle of the first result delivered
  longint flush_finish_at[$];
  longint flush_rise_at[$];
  int flush_cut_step[$];
  longint result_at = -1;
  bit flush_pending_last = 1'b0;
  bit flush_accept_last = 1'b0;

  function automatic void watch_flush();
    bit pending;
    pending = dut.u_engine.flush_pending === 1'b1;
    if (dut.u_engine.flush_state == F_FINISH)
      flush_finish_at.push_back(cycle);
    if (pending && !flush_pending_last)
      flush_rise_at.push_back(cycle);
    if (!pending && flush_pending_last && !flush_accept_last)
      flush_cut_step.push_back(int'(dut.u_engine.flush_state));
    flush_pending_last = pending;
    flush_accept_last = dut.u_engine.flush_accept === 1'b1;
    if (result_at < 0 && install_rsp_valid === 1'b1 && install_rsp_ready)
      result_at = cycle;
  endfunction

  function automatic void clear_flush_probe();
    flush_finish_at.delete();
    flush_rise_at.delete();
    flush_cut_step.delete();
    result_at = -1;
  endfunction

  // Drive the next word and the next lookup
  function automatic void drive();
    lookup_item item;
    if (drive_tx == null && tx_queue.size() > 0) begin
      drive_tx = tx_queue.pop_front();
      drive_word = 0;
      drive_gap = drive_tx.gap;
    end
    install_cmd_valid <= 1'b0;
    install_cmd_last <= 1'b0;
    if (drive_tx != null) begin
      if (drive_gap > 0) begin
        drive_gap--;
      end else begin
        install_cmd_valid <= 1'b1;
        install_cmd_op <= drive_tx.op;
        install_cmd_size <= drive_tx.size;
        install_cmd_data <= drive_tx.word[drive_word];
        install_cmd_last <= drive_word == drive_tx.word.size() - 1;
      end
    end

    install_rsp_ready <= results_allowed != 0;

    if (lookup_req_valid)
      void'(lookup_queue.pop_front());
    lookup_req_valid <= 1'b0;
    if (lookup_queue.size() > 0) begin
      item = lookup_queue[0];
      lookup_req_valid <= 1'b1;
      lookup_req_index <= 10'(item.index);
      lookup_req_size <= item.size;
      lookup_req_tag <= item.tag;
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (running) begin
      watch_commands();
      watch_lookups();
      watch_engine();
      watch_flush();
      drive();
    end
  end

  //--------------------------------------------------------------------------
  // Fabric side

  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              output bit [31:0] read_data);
    int waits;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 8) begin
      @(negedge fabric_clk);
      waits++;
    end
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      fail($sformatf("bus %s of 0x%03h answered ERROR", write ? "write" : "read", address));
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    ahb_transfer(1'b0, address, 32'd0, data);
  endtask

  task automatic wait_status_clear(bit [31:0] mask, string what);
    bit [31:0] status;
    for (int poll = 0; poll < BUS_POLL_LIMIT; poll++) begin
      ahb_read(A_STATUS, status);
      if ((status & mask) == 0)
        return;
    end
    fail($sformatf("%s still busy after %0d STATUS reads", what, BUS_POLL_LIMIT));
  endtask

  //--------------------------------------------------------------------------
  // Case steps

  task automatic wait_core(int edges);
    repeat (edges) @(posedge core_clk);
  endtask

  function automatic bit commands_busy();
    return tx_queue.size() > 0 || drive_tx != null || partial != null || pending.size() > 0;
  endfunction

  // Wait until every command sent has its result
  task automatic wait_quiet(int limit = QUIET_LIMIT);
    int waited;
    waited = 0;
    while ((commands_busy() || lookup_queue.size() > 0 || lookup_expect.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("no result after %0d cycles, %0d commands in flight", limit, pending.size()));
      finish_run();
    end
    wait_core(2);
    plan.copy_from(model);
  endtask

  // Plan a command on the planner's copy of the table, to know the result in command order
  function automatic void plan_command(order_tx tx);
    pinner_command command;
    bit [3:0] status;
    bit [9:0] index;
    string why;
    command = new();
    command.op = tx.op;
    command.size = tx.size;
    foreach (tx.word[w])
      command.word.push_back(tx.word[w]);
    void'(plan.apply(command, 1'b0, 4'd0, 10'd0, 0, status, index, why));
    tx.planned_index = int'(index);
  endfunction

  function automatic order_tx send(order_tx tx, int gap, int expect_status, int expect_index);
    tx.gap = gap;
    tx.expect_status = expect_status;
    tx.expect_index = expect_index;
    plan_command(tx);
    tx_queue.push_back(tx);
    last_sent = tx;
    return tx;
  endfunction

  function automatic order_tx send_install(bit [511:0] template_data, bit [1:0] size, int gap = 0,
                                           int expect_status = -1, int expect_index = -1);
    order_tx tx;
    tx = new();
    tx.op = 1'b0;
    tx.size = size;
    for (int k = 0; k < size_units(size); k++)
      tx.word.push_back(template_data[128*k +: 128]);
    return send(tx, gap, expect_status, expect_index);
  endfunction

  function automatic order_tx send_delete(int index, bit [1:0] size, int gap = 0, int expect_status = -1,
                                          int expect_index = -1);
    order_tx tx;
    tx = new();
    tx.op = 1'b1;
    tx.size = size;
    tx.word.push_back({64'(random64()), 54'(random64()), 10'(index)});
    return send(tx, gap, expect_status, expect_index);
  endfunction

  // A template that the planner answers with the given status
  function automatic bit [511:0] pick_with(bit [1:0] size, bit [3:0] status);
    bit [511:0] template_data;
    for (int tries = 0; tries < 4000; tries++) begin
      template_data = random_template(size);
      if (plan.predict_install(template_data, size) == status)
        return template_data;
    end
    fail($sformatf("no template of size %0d that the planner answers %s", size, status_name(status)));
    return template_data;
  endfunction

  function automatic bit [511:0] pick_new(bit [1:0] size);
    return pick_with(size, ST_NEW);
  endfunction

  // Install new templates by size, four units first, so that first fit packs them
  task automatic fill(int fours, int twos, int ones);
    for (int i = 0; i < fours; i++)
      void'(send_install(pick_new(2'd2), 2'd2, 0, ST_NEW));
    for (int i = 0; i < twos; i++)
      void'(send_install(pick_new(2'd1), 2'd1, 0, ST_NEW));
    for (int i = 0; i < ones; i++)
      void'(send_install(pick_new(2'd0), 2'd0, 0, ST_NEW));
    wait_quiet(200000);
    note($sformatf("table holds %0d templates in %0d units", model.counter[C_LIVE_TEMPLATES],
                   model.counter[C_UNITS_USED]));
  endtask

  function automatic bit [511:0] live_template(int index);
    return model.read_template(index, model.live_size[index]);
  endfunction

  // Flush with seed 0 and start from an empty table
  task automatic flush_table();
    wait_quiet();
    ahb_write(A_FLUSH, 32'd1);
    wait_status_clear(32'h04, "flush");
    model.flush(32'd0);
    plan.copy_from(model);
    wait_core(4);
  endtask

  // Look up every live template and compare it with the model
  task automatic check_lookups();
    lookup_item item;
    int first_count;
    wait_quiet();
    first_count = lookups_checked;
    for (int u = 0; u < UNITS; u++)
      if (model.live[u]) begin
        item.index = u;
        item.size = model.live_size[u];
        item.tag = 12'(u);
        item.data = model.read_template(u, model.live_size[u]);
        lookup_queue.push_back(item);
      end
    wait_quiet();
    if (lookups_checked - first_count != model.counter[C_LIVE_TEMPLATES])
      fail($sformatf("%0d lookups answered for %0d live templates", lookups_checked - first_count,
                     model.counter[C_LIVE_TEMPLATES]));
  endtask

  // Read the seven counters through a snapshot and compare them with the model
  task automatic check_counters();
    bit [31:0] value;
    string names[COUNTERS] = '{"units_used", "live_templates", "err_malformed", "err_full",
                               "err_bucket_full", "err_not_found", "err_saturated"};
    wait_quiet();
    ahb_write(A_SNAPSHOT, 32'd1);
    wait_status_clear(32'h08, "snapshot");
    for (int slot = 0; slot < COUNTERS; slot++) begin
      ahb_read(A_COUNTERS + 12'(4 * slot), value);
      if (value != 32'(model.counter[slot]))
        fail($sformatf("snapshot %s is %0d, the model counts %0d", names[slot], value, model.counter[slot]));
    end
  endtask

  function automatic void require_reach(order_tx tx, int probe, string what);
    if (tx.reach[probe] == 0)
      fail($sformatf("collision not reached: %s (probe %s on %s)", what, probe_name[probe], tx.describe()));
  endfunction


  task automatic start_case(string name);
    case_name = name;
    case_failures = 0;
  endtask

  task automatic end_case();
    wait_quiet();
    if (case_failures == 0) begin
      cases_passed++;
      $display("PASS: %s", case_name);
    end else begin
      cases_failed++;
      $display("CASE FAILED: %s (%0d failures)", case_name, case_failures);
    end
    case_name = "between cases";
    case_failures = 0;
  endtask

  task automatic finish_run();
    $display("order: %0d passed, %0d failed", cases_passed, cases_failed + (case_failures > 0 ? 1 : 0));
    if (failures == 0 && cases_failed == 0 && cases_passed > 0) begin
      $display("ORDER PASS");
      $finish;
    end
    $display("ORDER FAIL");
    $fatal(1, "%0d failures", failures);
  endtask

  // A flushed store filled with 256 four-unit templates
  task automatic full_table(output bit [511:0] first);
    flush_table();
    fill(256, 0, 0);
    if (model.counter[C_UNITS_USED] != UNITS)
      fail("the store is not full after the fill");
    first = live_template(0);
  endtask

  //--------------------------------------------------------------------------
  // R23-1: a delete of run 0 behind a reinstall, against the earlier free's travel

  int sweep_last = 44;

  task automatic test_r23_1();
    bit [511:0] original;
    bit [511:0] fresh;
    order_tx first_delete;
    order_tx install;
    order_tx second_delete;
    order_tx restore;
    longint grant;
    int phase_count[3];
    int transit_cases;
    string phase_name[3] = '{"before the grant", "in transit", "after landing"};
    int phase;

    start_case("r23_1 fill");
    full_table(original);
    end_case();

    phase_count = '{0, 0, 0};
    transit_cases = 0;
    for (int offset = 0; offset <= sweep_last; offset++) begin
      start_case($sformatf("r23_1 offset %0d", offset));
      first_delete = send_delete(0, 2'd2, 0, ST_FREED, 0);
      fresh = pick_new(2'd2);
      install = send_install(fresh, 2'd2, 0, ST_NEW, 0);
      second_delete = send_delete(0, 2'd2, offset, ST_FREED, 0);
      wait_quiet();

      // Place the second delete's take against the first delete's free grant
      grant = first_delete.t_grant;
      if (grant < 0) begin
        fail("the first delete's free grant was not seen");
        phase = 0;
      end else if (second_delete.t_take <= grant) begin
        phase = 0;
      end else if (second_delete.t_take <= grant + 2) begin
        phase = 1;
      end else begin
        phase = 2;
      end
      phase_count[phase]++;
      if (second_delete.reach[P_TRANSIT] > 0)
        transit_cases++;
      note($sformatf("free granted at %0d, second delete taken at %0d (%s), probes%s", grant,
                     second_delete.t_take, phase_name[phase], reach_list(second_delete)));

      // Put the original template back on run 0, or build the table anew after a failure
      restore = send_install(original, 2'd2, 0, ST_NEW, 0);
      check_lookups();
      check_counters();
      if (case_failures > 0)
        full_table(original);
      end_case();
    end

    start_case("r23_1 coverage");
    for (int p = 0; p < 3; p++)
      if (phase_count[p] == 0)
        fail($sformatf("no offset took the second delete %s", phase_name[p]));
    if (transit_cases == 0)
      fail($sformatf("collision not reached: no order check ran with the free in transit (probe %s)",
                     probe_name[P_TRANSIT]));
    note($sformatf("takes %0d before the grant, %0d in transit, %0d after landing, %0d with the free in transit",
                   phase_count[0], phase_count[1], phase_count[2], transit_cases));
    end_case();
  endtask

  //--------------------------------------------------------------------------
  // Installs held back by a stalled store bank

  // Look up one unit in every cycle, which keeps the engine off its bank
  task automatic hold_unit(int index, int length);
    lookup_item item;
    for (int k = 0; k < length; k++) begin
      item.index = index;
      item.size = 2'd0;
      item.tag = 12'(k);
      item.data = model.read_template(index, 2'd0);
      lookup_queue.push_back(item);
    end
  endtask

  localparam int HOLD_STEP = 8;
  int hold_last = 64;

  // Lookups of unit 1023 in every cycle keep the engine off bank 3, so the
  // duplicate install of that unit cannot compare until they stop. The
  // other commands use banks 0 to 2 and go on.
  task automatic hold_bank3(int length);
    hold_unit(1023, length);
  endtask

  // A full table with single units at 1020 to 1023, the one at 1020 with a
  // count of 3
  task automatic stall_setup();
    flush_table();
    fill(255, 0, 4);
    for (int k = 0; k < 2; k++)
      void'(send_install(live_template(1020), 2'd0, 0, ST_DUPLICATE, 1020));
    wait_quiet();
  endtask

  // Two deletes of unit 1020, the second waiting for the first, hold back
  // every younger lock, so the younger deletes read the store before the
  // duplicate install locks and compares
  task automatic stall_front();
    void'(send_delete(1020, 2'd0, 0, ST_RELEASED, 1020));
    void'(send_delete(1020, 2'd0, 0, ST_RELEASED, 1020));
    void'(send_install(live_template(1023), 2'd0, 0, ST_DUPLICATE, 1023));
  endtask

  //--------------------------------------------------------------------------
  // R23-2: two deletes wait on one late install and become ready together

  task automatic test_r23_2();
    order_tx younger[2];
    order_tx refill[2];
    int runs[2];
    int got[2];
    int together;

    runs = '{1021, 1022};
    together = 0;
    for (int hold = 0; hold <= hold_last; hold += HOLD_STEP) begin
      start_case($sformatf("r23_2 hold %0d", hold));
      stall_setup();
      hold_bank3(hold);
      stall_front();
      younger[0] = send_delete(runs[0], 2'd0, 0, ST_FREED, runs[0]);
      younger[1] = send_delete(runs[1], 2'd0, 0, ST_FREED, runs[1]);
      wait_quiet();
      if (younger[0].reach[P_TWO_READY] > 0 && younger[1].reach[P_TWO_READY] > 0)
        together++;
      for (int d = 0; d < 2; d++)
        note($sformatf("delete of %0d taken at %0d, free granted at %0d, probes%s", runs[d], younger[d].t_take,
                       younger[d].t_grant, reach_list(younger[d])));
      if (younger[0].t_grant >= 0 && younger[0].t_grant == younger[1].t_grant)
        fail("both frees were granted in the same cycle");

      // Each freed unit must be free: two single installs take exactly them, a third is FULL
      for (int k = 0; k < 2; k++)
        refill[k] = send_install(pick_new(2'd0), 2'd0, 0, ST_NEW);
      void'(send_install(pick_with(2'd0, ST_FULL), 2'd0, 0, ST_FULL, 0));
      wait_quiet();
      for (int k = 0; k < 2; k++)
        got[k] = int'(refill[k].index);
      if (!((got[0] == runs[0] && got[1] == runs[1]) || (got[0] == runs[1] && got[1] == runs[0])))
        fail($sformatf("the freed units %0d and %0d went to installs at %0d and %0d", runs[0], runs[1], got[0],
                       got[1]));
      check_lookups();
      check_counters();
      end_case();
    end

    start_case("r23_2 coverage");
    if (together == 0)
      fail($sformatf("collision not reached: no two deletes were ready to free in one cycle (probe %s)",
                     probe_name[P_TWO_READY]));
    note($sformatf("%0d of %0d holds had both deletes ready in one cycle", together, hold_last / HOLD_STEP + 1));
    end_case();
  endtask

  //--------------------------------------------------------------------------
  // A younger delete is ready to free before an older install searches

  task automatic test_free_before_alloc();
    order_tx early_delete;
    order_tx searching;
    int held;

    held = 0;
    for (int hold = 0; hold <= hold_last; hold += HOLD_STEP) begin
      start_case($sformatf("free_before_alloc hold %0d", hold));
      stall_setup();
      hold_bank3(hold);

      // The single install searches only after the stalled duplicate, and
      // command order gives it FULL, because unit 1021 is freed after it
      stall_front();
      searching = send_install(pick_with(2'd0, ST_FULL), 2'd0, 0, ST_FULL, 0);
      early_delete = send_delete(1021, 2'd0, 0, ST_FREED, 1021);
      wait_quiet();
      if (early_delete.reach[P_FREE_HELD] > 0 && early_delete.reach[P_START_BEFORE_ALLOC] > 0)
        held++;
      note($sformatf("install taken at %0d, delete taken at %0d, free granted at %0d, probes%s", searching.t_take,
                     early_delete.t_take, early_delete.t_grant, reach_list(early_delete)));
      void'(send_install(pick_new(2'd0), 2'd0, 0, ST_NEW, 1021));
      check_lookups();
      check_counters();
      end_case();
    end

    start_case("free_before_alloc coverage");
    if (held == 0)
      fail($sformatf("collision not reached: no delete started and held its free for an older install (probes %s, %s)",
                     probe_name[P_START_BEFORE_ALLOC], probe_name[P_FREE_HELD]));
    note($sformatf("%0d of %0d holds had the free held back", held, hold_last / HOLD_STEP + 1));
    end_case();
  endtask

  //--------------------------------------------------------------------------
  // Deletes of a duplicated template behind the duplicate install

  task automatic test_duplicate_release();
    bit [511:0] template_data;
    order_tx release_delete;
    int started;
    start_case("duplicate_release fill");
    flush_table();
    fill(200, 0, 0);
    end_case();

    started = 0;
    for (int gap = 0; gap <= 6; gap++) begin
      start_case($sformatf("duplicate_release gap %0d", gap));
      template_data = live_template(4 * (10 + gap));
      void'(send_install(template_data, 2'd2, 0, ST_DUPLICATE, 4 * (10 + gap)));
      release_delete = send_delete(4 * (10 + gap), 2'd2, gap, ST_RELEASED, 4 * (10 + gap));
      void'(send_delete(4 * (10 + gap), 2'd2, 0, ST_FREED, 4 * (10 + gap)));
      void'(send_delete(4 * (10 + gap), 2'd2, 0, ST_NOT_FOUND, 4 * (10 + gap)));
      wait_quiet();
      if (release_delete.reach[P_START_PAST_INSTALL] > 0)
        started++;
      note($sformatf("probes%s", reach_list(release_delete)));
      check_counters();
      end_case();
    end
    start_case("duplicate_release coverage");
    if (started == 0)
      fail($sformatf("collision not reached: no delete started past the duplicate install (probe %s)",
                     probe_name[P_START_PAST_INSTALL]));
    check_lookups();
    end_case();
  endtask

  //--------------------------------------------------------------------------
  // A delete of the run that an older install has just been given

  task automatic test_delete_behind_writer();
    bit [511:0] original;
    order_tx install;
    order_tx writer_delete;
    int write_waits;
    int answer_checks;

    start_case("delete_behind_writer fill");
    flush_table();
    fill(256, 0, 0);
    original = live_template(256);
    void'(send_delete(256, 2'd2, 0, ST_FREED, 256));
    end_case();

    write_waits = 0;
    answer_checks = 0;
    for (int gap = 0; gap <= 12; gap++) begin
      start_case($sformatf("delete_behind_writer gap %0d", gap));
      install = send_install(pick_new(2'd2), 2'd2, 0, ST_NEW, 256);
      writer_delete = send_delete(256, 2'd2, gap, ST_FREED, 256);
      wait_quiet();
      if (writer_delete.reach[P_WRITE_WAIT] > 0)
        write_waits++;
      if (writer_delete.reach[P_ALLOC_ANSWER] > 0)
        answer_checks++;
      note($sformatf("install taken at %0d, delete taken at %0d, probes%s", install.t_take, writer_delete.t_take,
                     reach_list(writer_delete)));
      check_counters();
      end_case();
    end

    start_case("delete_behind_writer coverage");
    void'(send_install(original, 2'd2, 0, ST_NEW, 256));
    check_lookups();
    if (write_waits == 0)
      fail($sformatf("collision not reached: no delete waited on an older install's writes (probe %s)",
                     probe_name[P_WRITE_WAIT]));
    if (answer_checks == 0)
      fail($sformatf("collision not reached: no order check in an older install's answer cycle (probe %s)",
                     probe_name[P_ALLOC_ANSWER]));
    end_case();
  endtask

  //--------------------------------------------------------------------------
  // Commands placed in a chosen context

  localparam int PARK_LIMIT = 400;

  // A delete of a misaligned pair, which answers NOT_FOUND at its take and
  // holds its context until its result is accepted
  function automatic order_tx send_parker();
    return send_delete(1, 2'd1, 0, ST_NOT_FOUND, 1);
  endfunction

  task automatic wait_taken();
    int waited;
    waited = 0;
    while ((tx_queue.size() > 0 || drive_tx != null || partial != null || untaken.size() > 0) &&
           waited < PARK_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= PARK_LIMIT)
      fail($sformatf("commands not taken after %0d cycles", PARK_LIMIT));
  endtask

  function automatic int contexts_taken(int below);
    int taken;
    taken = 0;
    for (int slot = 0; slot < below; slot++)
      taken += dut.u_engine.context_valid[slot];
    return taken;
  endfunction

  // Fill contexts 0 to target with parkers behind two plug results. The
  // plugs fill the engine's result and skid registers, so that from then on
  // each result the bench accepts lets exactly one more context retire.
  // Then release the parkers below target, keep the one in target, and
  // leave room below it for a group of commands.
  task automatic park_begin(int target, int group);
    int waited;
    if (group + 2 > C)
      fail($sformatf("a group of %0d commands and one placed command need %0d contexts, the engine has %0d", group,
                     group + 2, C));
    wait_quiet();
    results_allowed = 0;
    wait_core(2);
    repeat (2) void'(send_parker());
    wait_taken();
    waited = 0;
    while (contexts_taken(C) > 0 && waited < PARK_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (target + 1) void'(send_parker());
    wait_taken();
    results_allowed = target;
    waited = 0;
    while ((results_allowed > 0 || contexts_taken(target) > 0) && waited < PARK_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= PARK_LIMIT || !dut.u_engine.context_valid[target])
      fail($sformatf("the parkers did not leave context %0d alone in use", target));

    // Take the contexts that the group leaves below target now, so that the
    // group and the placed command follow each other closely
    repeat (target - group) void'(send_parker());
    wait_taken();
  endtask

  // Once the group is taken, retire the parker in target, so that the next
  // command goes there
  task automatic park_end(int target);
    int waited;
    wait_taken();
    if (contexts_taken(target) != target)
      fail($sformatf("the group left a context below %0d free", target));
    results_allowed = 1;
    waited = 0;
    while (dut.u_engine.context_valid[target] && waited < PARK_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= PARK_LIMIT)
      fail($sformatf("the parker in context %0d did not retire", target));
  endtask

  // Accept every result again once the placed command is taken
  task automatic park_release(order_tx placed, int target);
    wait_taken();
    if (placed.slot != target)
      fail($sformatf("%s went to context %0d, not %0d", placed.describe(), placed.slot, target));
    results_allowed = -1;
  endtask

  //--------------------------------------------------------------------------
  // A two-unit delete against a free of the other pair of its row, in every context

  int neighbour_gap_last = 40;

  task automatic test_neighbour_transit();
    order_tx first_delete;
    order_tx second_delete;
    int met[C];
    int first_gap;

    for (int target = 0; target < C; target++) begin
      met[target] = -1;
      for (int gap = 0; gap <= neighbour_gap_last && met[target] < 0; gap++) begin
        start_case($sformatf("neighbour_transit context %0d gap %0d", target, gap));
        flush_table();
        fill(0, 8, 0);

        // The install stays in flight while the free of run 2 travels, so
        // only rule 5b can start the delete of run 0
        park_begin(target, 2);
        first_delete = send_delete(2, 2'd1, 0, ST_FREED, 2);
        void'(send_install(pick_new(2'd1), 2'd1, 0, ST_NEW));
        park_end(target);
        second_delete = send_delete(0, 2'd1, gap, ST_FREED, 0);
        park_release(second_delete, target);
        wait_quiet();
        if (second_delete.reach[P_NEIGHBOUR_TRANSIT] > 0)
          met[target] = gap;
        note($sformatf("free of run 2 granted at %0d, delete of run 0 taken at %0d in context %0d, probes%s",
                       first_delete.t_grant, second_delete.t_take, second_delete.slot, reach_list(second_delete)));
        check_lookups();
        check_counters();
        end_case();
      end
    end

    start_case("neighbour_transit coverage");
    for (int target = 0; target < C; target++)
      if (met[target] < 0)
        fail($sformatf("collision not reached in context %0d: no two-unit delete started with the other pair of its row in the engine's free register (probe %s)",
                       target, probe_name[P_NEIGHBOUR_TRANSIT]));
      else
        note($sformatf("context %0d met the collision at gap %0d", target, met[target]));
    end_case();
  endtask

  //--------------------------------------------------------------------------
  // A delete that waits for an older release of its run, then starts past an install, in every context

  task automatic test_late_start();
    bit [511:0] shared;
    order_tx release_delete;
    order_tx last_delete;
    int met[C];

    for (int target = 0; target < C; target++) begin
      met[target] = -1;
      for (int gap = 0; gap <= 4 && met[target] < 0; gap++) begin
        start_case($sformatf("late_start context %0d gap %0d", target, gap));
        flush_table();
        fill(8, 0, 0);
        shared = live_template(0);
        void'(send_install(shared, 2'd2, 0, ST_DUPLICATE, 0));

        // The release keeps run 0 allocated, and the install is still in
        // flight when it ends
        park_begin(target, 2);
        release_delete = send_delete(0, 2'd2, 0, ST_RELEASED, 0);
        void'(send_install(pick_new(2'd2), 2'd2, 0, ST_NEW));
        park_end(target);
        last_delete = send_delete(0, 2'd2, gap, ST_FREED, 0);
        park_release(last_delete, target);
        wait_quiet();
        if (last_delete.reach[P_LATE_START] > 0)
          met[target] = gap;
        note($sformatf("release taken at %0d, delete taken at %0d in context %0d, probes%s", release_delete.t_take,
                       last_delete.t_take, last_delete.slot, reach_list(last_delete)));
        check_lookups();
        check_counters();
        end_case();
      end
    end

    start_case("late_start coverage");
    for (int target = 0; target < C; target++)
      if (met[target] < 0)
        fail($sformatf("collision not reached in context %0d: no delete waited in the order state and then started by rule 5b past an older install (probe %s)",
                       target, probe_name[P_LATE_START]));
      else
        note($sformatf("context %0d met the collision at gap %0d", target, met[target]));
    end_case();
  endtask

  //--------------------------------------------------------------------------
  // R23-2 with the younger of the two ready deletes in every context

  task automatic test_grant_order();
    order_tx older;
    order_tx younger;
    order_tx refill[2];
    int runs[2];
    int got[2];
    int met[C];

    runs = '{1021, 1022};
    for (int target = 0; target < C; target++) begin
      met[target] = -1;
      for (int hold = 0; hold <= hold_last && met[target] < 0; hold += HOLD_STEP) begin
        start_case($sformatf("grant_order context %0d hold %0d", target, hold));
        stall_setup();
        park_begin(target, 4);
        hold_bank3(hold);
        stall_front();
        older = send_delete(runs[0], 2'd0, 0, ST_FREED, runs[0]);
        park_end(target);
        younger = send_delete(runs[1], 2'd0, 0, ST_FREED, runs[1]);
        park_release(younger, target);
        wait_quiet();
        if (older.reach[P_TWO_READY] > 0 && younger.reach[P_TWO_READY] > 0)
          met[target] = hold;
        note($sformatf("frees granted at %0d in context %0d and at %0d in context %0d, probes%s", older.t_grant,
                       older.slot, younger.t_grant, younger.slot, reach_list(younger)));
        if (older.t_grant >= 0 && older.t_grant == younger.t_grant)
          fail($sformatf("the frees of contexts %0d and %0d were granted in the same cycle", older.slot, younger.slot));
        else if (younger.t_grant >= 0 && younger.t_grant < older.t_grant)
          fail($sformatf("the younger free in context %0d was granted before the older one in context %0d",
                         younger.slot, older.slot));

        // Each freed unit must be free: two single installs take exactly them, a third is FULL
        for (int k = 0; k < 2; k++)
          refill[k] = send_install(pick_new(2'd0), 2'd0, 0, ST_NEW);
        void'(send_install(pick_with(2'd0, ST_FULL), 2'd0, 0, ST_FULL, 0));
        wait_quiet();
        for (int k = 0; k < 2; k++)
          got[k] = int'(refill[k].index);
        if (!((got[0] == runs[0] && got[1] == runs[1]) || (got[0] == runs[1] && got[1] == runs[0])))
          fail($sformatf("the freed units %0d and %0d went to installs at %0d and %0d", runs[0], runs[1], got[0],
                         got[1]));
        check_lookups();
        check_counters();
        end_case();
      end
    end

    start_case("grant_order coverage");
    for (int target = 0; target < C; target++)
      if (met[target] < 0)
        fail($sformatf("collision not reached in context %0d: no younger delete there was ready to free with an older one (probe %s)",
                       target, probe_name[P_TWO_READY]));
      else
        note($sformatf("context %0d met the collision at hold %0d", target, met[target]));
    end_case();
  endtask

  //--------------------------------------------------------------------------
  // Flushes cut by a fabric reset

  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int FLUSH_DRAIN = 16;
  localparam int COLLIDING = 5;
  localparam int FINISH_WINDOW = 4;

  bit [31:0] old_seed;
  bit [31:0] new_seed;
  bit [511:0] made_for_old[COLLIDING];
  bit [511:0] made_for_new[COLLIDING];
  bit seeds_ready = 1'b0;
  longint fabric_reset_at = -1;

  // A FLUSH write that meets a cut flush may wait for the rest of that flush
  // and then run its own, so the bound is two sweeps of every row, each with
  // a short drain, and the four crossings of the handshake, two of three
  // core edges and two of three fabric edges.
  function automatic int flush_limit();
    return 2 * (ROWS + FLUSH_DRAIN) + 2 * 3 + 2 * int'($ceil(3 * FABRIC_PERIOD_NS / core_period_ns));
  endfunction

  // Hold fabric_rst_n low at four fabric edges
  task automatic fabric_reset();
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b0;
    @(posedge fabric_clk);
    fabric_reset_at = cycle;
    repeat (FABRIC_RESET_EDGES - 1) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    @(posedge fabric_clk);
  endtask

  // Reset both domains, drop what the bench still had in flight, and wait
  // out the sweep. Results stay stalled until the reset has taken both
  // sides, because a result delivered now would belong to no command.
  task automatic reset_both();
    install_rsp_ready <= 1'b0;
    install_cmd_valid <= 1'b0;
    install_cmd_last <= 1'b0;
    lookup_req_valid <= 1'b0;
    running = 1'b0;
    tx_queue.delete();
    drive_tx = null;
    partial = null;
    pending.delete();
    untaken.delete();
    lookup_queue.delete();
    lookup_expect.delete();
    for (int slot = 0; slot < C; slot++) begin
      slot_tx[slot] = null;
      order_wait[slot] = 0;
    end

    fork
      begin
        @(posedge core_clk);
        core_rst_n <= 1'b0;
        repeat (CORE_RESET_EDGES) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      fabric_reset();
    join
    model.core_reset();
    plan.copy_from(model);
    results_allowed = -1;
    flush_pending_last = 1'b0;
    flush_accept_last = 1'b0;
    clear_flush_probe();

    wait_core(ROWS);
    running = 1'b1;
    wait_status_clear(32'h3F, "STATUS after both resets");
    wait_core(4);
  endtask

  // Wait for every result within a limit, and fail without ending the run
  task automatic wait_results(int limit, output bit done);
    int waited;
    waited = 0;
    while (commands_busy() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    done = !commands_busy();
    if (!done)
      fail($sformatf("%0d commands not taken and %0d taken still have no result after %0d core cycles, install_cmd_ready %b",
                     tx_queue.size() + (drive_tx != null && partial == null), pending.size(), limit,
                     install_cmd_ready));
  endtask

  function automatic bit [511:0] numbered_template(bit [63:0] family, int number);
    return {384'd0, family, 64'(number)};
  endfunction

  // Five single-unit templates whose hashes under the seed pick the same row
  // in both bucket banks. Numbered templates are hashed until five share the
  // 16 row bits, about 20,000 of them.
  function automatic bit make_colliding(bit [31:0] seed, bit [63:0] family, output bit [511:0] found[COLLIDING]);
    int hits[65536];
    bit [31:0] hash;
    int key;
    int last;
    int count;
    key = -1;
    for (last = 0; last < (1 << 20) && key < 0; last++) begin
      hash = template_hash(numbered_template(family, last), 2'd0, seed);
      hits[hash[15:0]]++;
      if (hits[hash[15:0]] == COLLIDING)
        key = int'(hash[15:0]);
    end
    if (key < 0)
      return 1'b0;
    count = 0;
    for (int number = 0; number < last && count < COLLIDING; number++) begin
      hash = template_hash(numbered_template(family, number), 2'd0, seed);
      if (int'(hash[15:0]) == key)
        found[count++] = numbered_template(family, number);
    end
    return count == COLLIDING;
  endfunction

  // Seed check replayed on the model
  function automatic bit seed_check_holds(bit [31:0] seed);
    pinner_ref check;
    pinner_command command;
    bit [3:0] status;
    bit [9:0] index;
    string why;
    check = new(1'b0);
    check.flush(seed);
    for (int i = 0; i < 2 * COLLIDING; i++) begin
      command = new();
      command.op = 1'b0;
      command.size = 2'd0;
      command.word.push_back(i < COLLIDING ? made_for_new[i][127:0] : made_for_old[i - COLLIDING][127:0]);
      void'(check.apply(command, 1'b0, 4'd0, 10'd0, 0, status, index, why));
      if (status != (i == COLLIDING - 1 ? ST_BUCKET_FULL : ST_NEW))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Pick the old and the new seed and five colliding templates for each.
  // A pair is kept only if, with the new seed in use, the old seed's
  // templates all find room.
  task automatic pick_seeds();
    for (int attempt = 0; attempt < 8 && !seeds_ready; attempt++) begin
      old_seed = 32'(random64());
      new_seed = 32'(random64());
      if (old_seed == 32'd0 || new_seed == 32'd0 || old_seed == new_seed)
        continue;
      if (!make_colliding(old_seed, random64(), made_for_old) || !make_colliding(new_seed, random64(), made_for_new))
        continue;
      seeds_ready = seed_check_holds(new_seed);
    end
    if (!seeds_ready)
      fail("no pair of seeds with five colliding templates each was found");
    else
      note($sformatf("old seed %h, new seed %h, five colliding templates for each", old_seed, new_seed));
  endtask

  // Install the five templates made for each seed. With the new seed in use
  // the fifth of its own finds both rows full, and the old seed's five are
  // NEW.
  task automatic check_new_seed(int limit);
    order_tx own[COLLIDING];
    order_tx other[COLLIDING];
    bit done;
    for (int i = 0; i < COLLIDING; i++)
      own[i] = send_install(made_for_new[i], 2'd0, 0, i == COLLIDING - 1 ? ST_BUCKET_FULL : ST_NEW);
    for (int i = 0; i < COLLIDING; i++)
      other[i] = send_install(made_for_old[i], 2'd0, 0, ST_NEW);
    wait_results(limit, done);
    if (!done)
      return;
    if (own[COLLIDING - 1].status != ST_BUCKET_FULL || other[COLLIDING - 1].status != ST_NEW)
      fail($sformatf("seed %h is not in use: the fifth template made for it got %s %0d, the fifth made for the old seed %h got %s %0d",
                     new_seed, status_name(own[COLLIDING - 1].status), own[COLLIDING - 1].index, old_seed,
                     status_name(other[COLLIDING - 1].status), other[COLLIDING - 1].index));
    check_counters();
  endtask

  function automatic string signed_text(int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic int distance(int first, int second);
    return first > second ? first - second : second - first;
  endfunction

  function automatic string step_list();
    string names[5] = '{"FLUSH_IDLE", "FLUSH_DRAIN", "FLUSH_SWEEP", "FLUSH_FINISH", "FLUSH_RELEASE"};
    string text;
    text = "";
    foreach (flush_cut_step[i])
      text = {text, " ", flush_cut_step[i] < 5 ? names[flush_cut_step[i]] : $sformatf("%0d", flush_cut_step[i])};
    return text == "" ? " none" : text;
  endfunction

  // A flush with the new seed whose request a fabric reset drops, in the
  // drain with three results held or in the sweep with nothing to drain
  task automatic flush_cut_body(bit drain, int reset_after);
    bit [31:0] status;
    longint written;
    bit done;

    // Start on the old seed
    ahb_write(A_SEED, old_seed);
    ahb_write(A_FLUSH, 32'd1);
    wait_status_clear(32'h04, "flush with the old seed");
    model.flush(old_seed);
    plan.copy_from(model);

    // Hold three results
    if (drain) begin
      results_allowed = 0;
      wait_core(2);
      repeat (3) void'(send_install(pick_new(2'd0), 2'd0, 0, ST_NEW));
      wait_taken();
    end

    // Flush with the new seed and reset the fabric side under it
    ahb_write(A_SEED, new_seed);
    clear_flush_probe();
    ahb_write(A_FLUSH, 32'd1);
    @(posedge fabric_clk);
    written = cycle;
    while (cycle < written + reset_after)
      @(posedge core_clk);
    fabric_reset();
    ahb_read(A_STATUS, status);
    if (status[2])
      fail("STATUS bit 2 reads 1 after the fabric reset");

    // Deliver the held results, after which the cut flush sweeps and finishes
    results_allowed = -1;
    wait_results(flush_limit(), done);
    if (!done)
      return;
    model.flush(new_seed);
    plan.copy_from(model);
    check_new_seed(flush_limit());

    // Check that the reset dropped the request in the step asked for
    if (flush_cut_step.size() != 1 || flush_cut_step[0] != int'(drain ? F_DRAIN : F_SWEEP))
      fail($sformatf("the fabric reset did not cut the flush in its %s: request dropped in steps%s (probe flush)",
                     drain ? "drain" : "sweep", step_list()));
    else if (flush_finish_at.size() == 0)
      fail("the cut flush never reached FLUSH_FINISH (probe flush)");
    else
      note($sformatf("fabric reset %0d core cycles after the FLUSH write, cut flush finished %0d cycles after it",
                     fabric_reset_at - written, flush_finish_at[0] - fabric_reset_at));
  endtask

  task automatic flush_cut_case(string name, bit drain, int reset_after);
    start_case(name);
    reset_both();
    if (case_failures == 0)
      flush_cut_body(drain, reset_after);
    if (case_failures > 0)
      reset_both();
    end_case();
  endtask

  task automatic test_flush_cut_seed();
    int offsets[$] = '{60, 90, 120, 150, 180, 210};
    if (!seeds_ready) begin
      start_case("flush seeds");
      pick_seeds();
      end_case();
    end
    if (!seeds_ready)
      return;
    flush_cut_case("flush_cut_seed drain", 1'b1, 300);
    foreach (offsets[i])
      flush_cut_case($sformatf("flush_cut_seed sweep %0d", offsets[i]), 1'b0, offsets[i]);
  endtask

  // A FLUSH write behind a flush that a fabric reset cut in its drain. The
  // held result goes at the chosen core edge after an anchor fabric edge,
  // and the write's data phase ends lead fabric edges after the anchor,
  // which places the new request around the end of the cut flush. A shift
  // of up to three fabric cycles picks the anchor, and with it where the
  // core edges fall between the fabric edges.
  localparam int NOT_PLACED = -1000;

  int after_cut_reached[int];
  int after_cut_runs = 0;
  int run_lead[$];
  int run_offset[$];

  task automatic flush_after_cut_body(int phase, int lead, int shift, int delay, output int offset);
    bit [31:0] status;
    longint written;
    longint elapsed;
    longint anchor;
    realtime anchor_time;
    int write_after;
    int serving;
    offset = NOT_PLACED;

    // Hold the result of one install
    results_allowed = 0;
    wait_core(2);
    void'(send_install(pick_new(2'd0), 2'd0, 0, ST_NEW));
    wait_taken();

    // Start a flush with the old seed, which waits in its drain, and cut it
    ahb_write(A_SEED, old_seed);
    ahb_write(A_FLUSH, 32'd1);
    @(posedge fabric_clk);
    written = cycle;
    while (cycle < written + delay)
      @(posedge core_clk);
    clear_flush_probe();
    fabric_reset();
    ahb_read(A_STATUS, status);
    if (status[2])
      fail("STATUS bit 2 reads 1 after the fabric reset");
    ahb_write(A_SEED, new_seed);

    // Deliver the result at the chosen core edge after the anchor. The 10 ps
    // step keeps the change of ready clear of the edge that it follows.
    repeat (shift + 1) @(posedge fabric_clk);
    anchor = cycle;
    anchor_time = $realtime;
    repeat (phase - 1) @(posedge core_clk);
    #0.01;
    install_rsp_ready = 1'b1;
    results_allowed = -1;

    // Flush again with the new seed, counting fabric edges from the anchor
    repeat (lead - 2 - int'($floor(($realtime - anchor_time) / FABRIC_PERIOD_NS))) @(posedge fabric_clk);
    ahb_write(A_FLUSH, 32'd1);
    @(posedge fabric_clk);
    written = cycle;
    write_after = int'(written - result_at);
    case_name = $sformatf("flush_after_cut phase %0d write %0d", int'(result_at - anchor), write_after);

    // Poll STATUS bit 2 within the bound
    do begin
      ahb_read(A_STATUS, status);
      elapsed = cycle - written;
    end while (status[2] && elapsed < flush_limit());

    // Place the new request against the cut flush's FLUSH_FINISH
    if (flush_cut_step.size() == 0 || flush_cut_step[0] != int'(F_DRAIN)) begin
      fail($sformatf("the fabric reset did not cut the flush in its drain: request dropped in steps%s (probe flush)",
                     step_list()));
      return;
    end
    if (flush_finish_at.size() == 0 || flush_rise_at.size() == 0) begin
      fail($sformatf("the cut flush reached FLUSH_FINISH %0d times and the new request was pending %0d times (probe flush)",
                     flush_finish_at.size(), flush_rise_at.size()));
      return;
    end
    offset = int'(flush_rise_at[0] - flush_finish_at[0]);
    if (!after_cut_reached.exists(offset))
      after_cut_reached[offset] = 0;
    after_cut_reached[offset]++;

    if (status[2]) begin
      fail($sformatf("STATUS bit 2 still 1 %0d core cycles after the FLUSH write, install_cmd_ready %b, the new request first pending at FLUSH_FINISH%s of the cut flush",
                     elapsed, install_cmd_ready, signed_text(offset)));
      return;
    end

    // Find the flush that served the request, which must have finished
    serving = -1;
    foreach (flush_finish_at[i])
      if (serving < 0 && flush_finish_at[i] >= flush_rise_at[0])
        serving = i;
    if (serving < 0) begin
      fail($sformatf("STATUS bit 2 cleared %0d core cycles after the FLUSH write, before a flush served the request first pending at FLUSH_FINISH%s of the cut flush (probe flush)",
                     elapsed, signed_text(offset)));
      return;
    end
    note($sformatf("lead %0d, result at core edge %0d after a fabric edge, FLUSH %0d cycles later, request first pending at FLUSH_FINISH%s, served by %s, STATUS bit 2 clear %0d cycles after the write",
                   lead, int'(result_at - anchor), write_after, signed_text(offset),
                   serving == 0 ? "the cut flush" : "a flush of its own", elapsed));

    // Check the table empty, the counters cleared and the new seed in use
    if (pending.size() > 0) begin
      fail("the held result was not delivered");
      return;
    end
    model.flush(new_seed);
    plan.copy_from(model);
    check_new_seed(flush_limit());
  endtask

  task automatic flush_after_cut_run(int phase, int lead, int shift);
    int offset;
    start_case($sformatf("flush_after_cut phase %0d lead %0d shift %0d", phase, lead, shift));
    reset_both();
    offset = NOT_PLACED;
    if (case_failures == 0)
      flush_after_cut_body(phase, lead, shift, 40 + (7 * after_cut_runs) % 21, offset);
    after_cut_runs++;
    if (offset != NOT_PLACED) begin
      run_lead.push_back(lead);
      run_offset.push_back(offset);
    end
    if (case_failures > 0)
      reset_both();
    end_case();
  endtask

  task automatic test_flush_after_cut();
    int lead_first;
    int lead_last;
    int closest;
    string reached;
    if (!seeds_ready) begin
      start_case("flush seeds");
      pick_seeds();
      end_case();
    end
    if (!seeds_ready)
      return;

    // Sweep the leads that end the FLUSH write 240 to 279 core cycles after
    // the result, with a few to spare at each end, and the result at each of
    // four core edges
    lead_first = int'($floor(240 * core_period_ns / FABRIC_PERIOD_NS));
    lead_last = int'($ceil(283 * core_period_ns / FABRIC_PERIOD_NS));
    after_cut_reached.delete();
    run_lead.delete();
    run_offset.delete();
    for (int phase = 1; phase <= 4; phase++)
      for (int lead = lead_first; lead <= lead_last; lead++)
        flush_after_cut_run(phase, lead, (phase + lead) % 4);

    // Where the core edges fall between the fabric edges decides the cycle
    // that a run reaches, so a cycle of the window can fall between two runs
    // of the sweep. Seek it next to the run that came closest.
    for (int target = -FINISH_WINDOW; target <= FINISH_WINDOW; target++) begin
      if (after_cut_reached.exists(target) || run_offset.size() == 0)
        continue;
      closest = 0;
      foreach (run_offset[i])
        if (distance(run_offset[i], target) < distance(run_offset[closest], target))
          closest = i;
      case_name = "flush_after_cut sweep";
      note($sformatf("no run reached FLUSH_FINISH%s, seeking it next to lead %0d", signed_text(target),
                     run_lead[closest]));
      for (int shift = 0; shift < 4; shift++)
        for (int lead = run_lead[closest] - 1; lead <= run_lead[closest] + 1; lead++)
          for (int phase = 1; phase <= 4 && !after_cut_reached.exists(target); phase++)
            flush_after_cut_run(phase, lead, shift);
    end

    start_case("flush_after_cut coverage");
    for (int offset = -FINISH_WINDOW; offset <= FINISH_WINDOW; offset++)
      if (!after_cut_reached.exists(offset))
        fail($sformatf("no run had the new request first pending at FLUSH_FINISH%s of the cut flush (probe flush)",
                       signed_text(offset)));
    reached = "";
    foreach (after_cut_reached[offset])
      reached = {reached, $sformatf(" %s:%0d", signed_text(offset), after_cut_reached[offset])};
    note($sformatf("%0d runs, runs by the cycle of the new request against FLUSH_FINISH:%s", after_cut_runs, reached));
    end_case();
  endtask

  //--------------------------------------------------------------------------
  // Cases from a script

  int labels_index[string];
  bit [511:0] labels_template[string];

  function automatic int status_code(string name);
    for (int code = 0; code <= 8; code++)
      if (status_name(4'(code)) == name)
        return code;
    return -1;
  endfunction

  function automatic int probe_code(string name);
    for (int p = 0; p < PROBES; p++)
      if (probe_name[p] == name)
        return p;
    return -1;
  endfunction

  // Words of one line, without a comment
  function automatic void split_words(string line, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        break;
      if (line[i] <= 8'd32) begin
        if (word != "")
          words.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
    if (word != "")
      words.push_back(word);
  endfunction

  function automatic int resolve_index(string word, string where);
    string label;
    if (word.len() > 1 && word[0] == "@") begin
      label = word.substr(1, word.len() - 1);
      if (!labels_index.exists(label)) begin
        fail($sformatf("%s: no label %s", where, label));
        return 0;
      end
      return labels_index[label];
    end
    return word.atoi();
  endfunction

  // A sweep is a run of cases whose names differ only after the last
  // underscore. A collision asked for with cover must be met in one case of
  // the sweep, because a random template can share a bucket row with another
  // command and delay one case past its collision.
  string sweep_name = "";
  int cover_lines = 0;
  order_tx cover_tx[$];
  int cover_probe[$];
  string cover_key[$];
  int sweep_met[string];
  string sweep_what[string];

  function automatic string sweep_of(string name);
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == "_")
        return name.substr(0, i - 1);
    return name;
  endfunction

  // Check the collisions asked for once every result is in
  task automatic script_checks(ref order_tx reach_tx[$], ref int reach_probe[$], ref string reach_where[$]);
    wait_quiet();
    foreach (reach_tx[r])
      require_reach(reach_tx[r], reach_probe[r], $sformatf("%s on %s", probe_name[reach_probe[r]], reach_where[r]));
    reach_tx.delete();
    reach_probe.delete();
    reach_where.delete();
    foreach (cover_tx[c]) begin
      if (!sweep_met.exists(cover_key[c])) begin
        sweep_met[cover_key[c]] = 0;
        sweep_what[cover_key[c]] = $sformatf("probe %s on %s", probe_name[cover_probe[c]], cover_tx[c].describe());
      end
      if (cover_tx[c].reach[cover_probe[c]] > 0)
        sweep_met[cover_key[c]]++;
    end
    cover_tx.delete();
    cover_probe.delete();
    cover_key.delete();
    check_lookups();
    check_counters();
  endtask

  // Fail every cover of the sweep that no case met
  task automatic close_sweep();
    if (sweep_met.size() > 0) begin
      start_case($sformatf("%s coverage", sweep_name));
      foreach (sweep_met[key])
        if (sweep_met[key] == 0)
          fail($sformatf("collision not reached in any case of the sweep: %s", sweep_what[key]));
        else
          note($sformatf("%s met in %0d cases", sweep_what[key], sweep_met[key]));
      end_case();
    end
    sweep_met.delete();
    sweep_what.delete();
  endtask

  task automatic run_script(string path);
    int file;
    int line_number;
    string line;
    string words[$];
    string where;
    string name;
    string reach_names[$];
    int next_gap;
    bit open;
    bit [511:0] template_data;
    bit [1:0] size;
    order_tx tx;
    int code;
    order_tx reach_tx[$];
    int reach_probe[$];
    string reach_where[$];

    file = $fopen(path, "r");
    if (file == 0) begin
      start_case($sformatf("script %s", path));
      fail("cannot open the case script");
      end_case();
      return;
    end
    open = 1'b0;
    next_gap = 0;
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      where = $sformatf("%s line %0d", path, line_number);
      split_words(line, words);
      if (words.size() == 0)
        continue;
      case (words[0])
        "case": begin
          if (open) begin
            script_checks(reach_tx, reach_probe, reach_where);
            end_case();
          end
          name = words.size() > 1 ? words[1] : where;
          if (sweep_of(name) != sweep_name) begin
            close_sweep();
            sweep_name = sweep_of(name);
          end
          start_case(name);
          cover_lines = 0;
          open = 1'b1;
          labels_index.delete();
          labels_template.delete();
          flush_table();
        end
        "fill":
          fill(words[1].atoi(), words[2].atoi(), words[3].atoi());
        "gap":
          next_gap = words[1].atoi();
        "install": begin
          size = 2'(words[1].atoi());
          if (words[2] == "new") begin
            template_data = pick_new(size);
          end else if (words[2] == "full") begin
            template_data = pick_with(size, ST_FULL);
          end else if (words[2].len() > 1 && words[2][0] == "@" &&
                       labels_template.exists(words[2].substr(1, words[2].len() - 1))) begin
            template_data = labels_template[words[2].substr(1, words[2].len() - 1)];
          end else if (words[2].len() > 1 && words[2][0] == "=") begin
            template_data = live_template(words[2].substr(1, words[2].len() - 1).atoi());
          end else begin
            fail($sformatf("%s: install wants new, full, @LABEL or =INDEX, not %s", where, words[2]));
            template_data = '0;
          end
          tx = send_install(template_data, size, next_gap);
          next_gap = 0;
          if (words.size() > 3) begin
            labels_index[words[3]] = tx.planned_index;
            labels_template[words[3]] = template_data;
          end
        end
        "delete": begin
          tx = send_delete(resolve_index(words[1], where), 2'(words[2].atoi()), next_gap);
          next_gap = 0;
        end
        "expect": begin
          code = status_code(words[1]);
          if (code < 0 || last_sent == null)
            fail($sformatf("%s: cannot expect %s", where, words[1]));
          else begin
            last_sent.expect_status = code;
            if (words.size() > 2)
              last_sent.expect_index = resolve_index(words[2], where);
          end
        end
        "reach": begin
          code = probe_code(words[1]);
          if (code < 0 || last_sent == null) begin
            fail($sformatf("%s: no probe %s", where, words[1]));
          end else begin
            reach_tx.push_back(last_sent);
            reach_probe.push_back(code);
            reach_where.push_back(where);
          end
        end
        "cover": begin
          code = probe_code(words[1]);
          if (code < 0 || last_sent == null) begin
            fail($sformatf("%s: no probe %s", where, words[1]));
          end else begin
            cover_lines++;
            cover_tx.push_back(last_sent);
            cover_probe.push_back(code);
            cover_key.push_back($sformatf("%0d %s", cover_lines, words[1]));
          end
        end
        "hold":
          if (words.size() < 3)
            fail($sformatf("%s: cannot read 'hold' without a unit and a length", where));
          else
            hold_unit(resolve_index(words[1], where), words[2].atoi());
        "quiet":
          script_checks(reach_tx, reach_probe, reach_where);
        default:
          fail($sformatf("%s: cannot read '%s'", where, words[0]));
      endcase
    end
    $fclose(file);
    if (open) begin
      script_checks(reach_tx, reach_probe, reach_where);
      end_case();
      close_sweep();
      sweep_name = "";
    end else begin
      start_case($sformatf("script %s", path));
      fail("the script holds no case");
      end_case();
    end
  endtask

  //--------------------------------------------------------------------------
  // Run

  function automatic bit selected(string tests, string name);
    string words[$];
    if (tests == "all")
      return 1'b1;
    split_words(tests, words);
    foreach (words[w])
      if (words[w] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string tests;
    string scripts;
    string words[$];
    int seed;

    tests = "all";
    void'($value$plusargs("tests=%s", tests));
    foreach (tests[i])
      if (tests[i] == ",")
        tests[i] = " ";
    scripts = "";
    void'($value$plusargs("scripts=%s", scripts));
    foreach (scripts[i])
      if (scripts[i] == ",")
        scripts[i] = " ";
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ 64'(seed);
    void'($value$plusargs("sweep_last=%d", sweep_last));
    void'($value$plusargs("hold_last=%d", hold_last));
    void'($value$plusargs("neighbour_gap_last=%d", neighbour_gap_last));
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    model = new(1'b0);
    plan = new(1'b0);
    if (!crc_check())
      fail("the reference CRC does not give the check value");

    // Reset both domains for their minimum lengths
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (FABRIC_RESET_EDGES) @(posedge fabric_clk);
        fabric_rst_n <= 1'b1;
      end
    join
    wait_core(4);
    running = 1'b1;
    $display("Running %s at %0.3f ns with %0d contexts", tests, core_period_ns, C);

    if (selected(tests, "r23_1"))
      test_r23_1();
    if (selected(tests, "r23_2"))
      test_r23_2();
    if (selected(tests, "free_before_alloc"))
      test_free_before_alloc();
    if (selected(tests, "duplicate_release"))
      test_duplicate_release();
    if (selected(tests, "delete_behind_writer"))
      test_delete_behind_writer();
    if (selected(tests, "neighbour_transit"))
      test_neighbour_transit();
    if (selected(tests, "late_start"))
      test_late_start();
    if (selected(tests, "grant_order"))
      test_grant_order();
    if (selected(tests, "flush_cut_seed"))
      test_flush_cut_seed();
    if (selected(tests, "flush_after_cut"))
      test_flush_after_cut();
    split_words(scripts, words);
    foreach (words[w])
      run_script(words[w]);
    finish_run();
  end

  // Stop a run that hangs outside the quiet waits
  initial begin
    longint limit;
    limit = 4000000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle > limit);
    fail($sformatf("watchdog: still running after %0d core cycles", limit));
    finish_run();
  end

endmodule
