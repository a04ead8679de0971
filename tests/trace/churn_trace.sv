// Churn trace of the install engine

// Order conditions that differ between releases. CHURN_RULE5_HOLD holds a
// delete in S_DELETE_ORDER and CHURN_RULE2_HOLD holds a free in S_REMOVE.
// Each names signals of the engine, so a release that renames them must get
// its own entry here, or the build fails.
`ifdef CHURN_TRACE_2_3
  `define CHURN_RULE5_HOLD (~delete_start)
  `define CHURN_RULE2_HOLD older_alloc_pending
`elsif CHURN_TRACE_2_2
  `define CHURN_RULE5_HOLD older_install_busy
  `define CHURN_RULE2_HOLD older_busy
`else
  `error "Define CHURN_TRACE_2_2 or CHURN_TRACE_2_3 to pick the order conditions"
`endif

module churn_trace #(
  parameter CONTEXTS = 6,
  parameter ID_WIDTH = 3
) (
  input                  clk,
  input                  rst,

  // Intake and results
  input                  cmd_valid,
  input                  cmd_take,
  input                  cmd_op,
  input                  cmd_malformed,
  input  [9:0]           cmd_index,
  input                  install_rsp_valid,
  input                  install_rsp_ready,
  input  [3:0]           install_rsp_status,
  input  [9:0]           install_rsp_index,

  // Contexts
  input  [CONTEXTS-1:0]    context_valid,
  input  [CONTEXTS-1:0]    context_op,
  input  [10*CONTEXTS-1:0] context_index,

  // Events
  input  [CONTEXTS-1:0]  take_onehot,
  input  [CONTEXTS-1:0]  retire_onehot,
  input  [CONTEXTS-1:0]  store_grant,
  input  [CONTEXTS-1:0]  count_accept,
  input  [CONTEXTS-1:0]  count_done,
  input  [CONTEXTS-1:0]  rehash_done,
  input  [CONTEXTS-1:0]  lock_grant,
  input  [CONTEXTS-1:0]  rows_done,
  input  [CONTEXTS-1:0]  compare_done,
  input  [CONTEXTS-1:0]  bucket_grant,
  input  [CONTEXTS-1:0]  alloc_load,
  input  [CONTEXTS-1:0]  alloc_finish,
  input                  alloc_ok,
  input  [CONTEXTS-1:0]  free_grant,

  // Requests and shared units
  input  [CONTEXTS-1:0]  store_request,
  input  [CONTEXTS-1:0]  store_win,
  // Lookup claims on the store banks, taken from the top since the engine sees only its grant
  input  [3:0]           store_claim,
  input                  store_pending,
  input  [ID_WIDTH-1:0]  store_owner,
  input                  eng_grant,
  input                  rehash_busy,
  input  [CONTEXTS-1:0]  count_request,
  input  [CONTEXTS-1:0]  count_win,
  input                  count_ready,
  input                  bucket_writing,
  input                  bucket_ready,
  input                  alloc_busy,
  input                  free_valid_q,
  input                  skid_valid,

  // Order conditions
  input  [CONTEXTS-1:0]  rule1_order,
  input  [CONTEXTS-1:0]  rule1_conflict,
  input  [CONTEXTS-1:0]  rule2_hold,
  input  [CONTEXTS-1:0]  rule3_hold,
  input  [CONTEXTS-1:0]  rule4_hold,
  input  [CONTEXTS-1:0]  rule5_hold,
  input  [CONTEXTS-1:0]  older_valid
);

  // Tap the context registers that the engine does not export
  wire [4:0]            state [CONTEXTS];
  wire [CONTEXTS-1:0]   store_todo;
  wire [CONTEXTS-1:0]   bucket_todo;
  wire [CONTEXTS-1:0]   count_todo;
  wire [CONTEXTS-1:0]   count_busy;
  wire [CONTEXTS-1:0]   free_todo;

  genvar i;
  for (i = 0; i < CONTEXTS; i = i + 1) begin : g_tap
    assign state[i] = g_context[i].state;
    assign store_todo[i] = g_context[i].store_todo;
    assign bucket_todo[i] = g_context[i].bucket_todo;
    assign count_todo[i] = g_context[i].count_todo;
    assign count_busy[i] = g_context[i].count_busy;
    assign free_todo[i] = g_context[i].free_todo;
  end

  // Name a state from the engine's own codes, so a new encoding needs no change here
  function automatic string state_name(logic [4:0] code);
    case (code)
      install_engine.S_IDLE:              return "IDLE";
      install_engine.S_DELETE_ORDER:      return "DELETE_ORDER";
      install_engine.S_DELETE_COUNT:      return "DELETE_COUNT";
      install_engine.S_DELETE_COUNT_WAIT: return "DELETE_COUNT_WAIT";
      install_engine.S_DELETE_READ:       return "DELETE_READ";
      install_engine.S_DELETE_HASH:       return "DELETE_HASH";
      install_engine.S_LOCK:              return "LOCK";
      install_engine.S_ROWS:              return "ROWS";
      install_engine.S_COMPARE:           return "COMPARE";
      install_engine.S_COMPARE_WAIT:      return "COMPARE_WAIT";
      install_engine.S_COUNT:             return "COUNT";
      install_engine.S_COUNT_WAIT:        return "COUNT_WAIT";
      install_engine.S_ALLOC:             return "ALLOC";
      install_engine.S_ALLOC_WAIT:        return "ALLOC_WAIT";
      install_engine.S_ALLOC_RETRY:       return "ALLOC_RETRY";
      install_engine.S_WRITE:             return "WRITE";
      install_engine.S_REMOVE:            return "REMOVE";
      install_engine.S_DONE:              return "DONE";
      default:                            return $sformatf("UNKNOWN_%0d", code);
    endcase
  endfunction

  // Store wait of one context: its own access at the port, a request behind another, or the rehash unit
  function automatic string store_wait(int c);
    if (store_grant[c])
      return "";
    if (store_pending && store_owner == c)
      return " store_port";
    if (!store_request[c])
      return rehash_busy ? " rehash_busy" : "";
    if (store_pending)
      return " store_busy";
    return store_win[c] ? " store_load" : " store_order";
  endfunction

  function automatic string count_wait(int c);
    if (!count_request[c] || count_accept[c])
      return "";
    return count_ready ? " count_order" : " count_busy";
  endfunction

  function automatic string bucket_wait(int c);
    if (!bucket_todo[c] || bucket_grant[c])
      return "";
    return bucket_ready ? " bucket_order" : " bucket_busy";
  endfunction

  // Conditions that hold a waiting context, by state
  function automatic string holds(int c);
    string text;
    logic [4:0] code;
    text = "";
    code = state[c];
    if ($isunknown({rule1_order[c], rule1_conflict[c], rule2_hold[c], rule3_hold[c], rule4_hold[c],
                    rule5_hold[c], older_valid[c]}))
      return " hold unknown";
    if (code == install_engine.S_DELETE_ORDER) begin
      if (rule5_hold[c]) text = {text, " rule5"};
    end else if (code == install_engine.S_DELETE_COUNT || code == install_engine.S_COUNT) begin
      text = {text, count_wait(c)};
    end else if (code == install_engine.S_DELETE_READ || code == install_engine.S_COMPARE) begin
      text = {text, store_wait(c)};
    end else if (code == install_engine.S_LOCK && !lock_grant[c]) begin
      if (rule1_order[c]) text = {text, " rule1_order"};
      if (rule1_conflict[c]) text = {text, " rule1_conflict"};
      if (bucket_writing || !bucket_ready) text = {text, " bucket_busy"};
    end else if (code == install_engine.S_ALLOC && !alloc_load[c]) begin
      if (rule4_hold[c]) text = {text, " rule4"};
      if (alloc_busy) text = {text, " alloc_busy"};
    end else if (code == install_engine.S_ALLOC_RETRY) begin
      if (rule3_hold[c]) text = {text, " rule3"};
    end else if (code == install_engine.S_WRITE) begin
      if (store_todo[c]) text = {text, store_wait(c)};
      text = {text, bucket_wait(c), count_wait(c)};
      if (count_busy[c] && !count_done[c]) text = {text, " count_wait"};
    end else if (code == install_engine.S_REMOVE) begin
      text = {text, bucket_wait(c)};
      if (free_todo[c] && !free_grant[c])
        text = {text, rule2_hold[c] ? " rule2" : " free_order"};
    end else if (code == install_engine.S_DONE && !retire_onehot[c]) begin
      if (older_valid[c]) text = {text, " retire_order"};
      if (skid_valid) text = {text, " result_skid"};
    end
    return text == "" ? "" : {" hold", text};
  endfunction

  function automatic string events(int c);
    string text;
    text = "";
    if (take_onehot[c]) text = {text, " take"};
    if (store_grant[c]) text = {text, " store_grant"};
    if (count_accept[c]) text = {text, " count_accept"};
    if (count_done[c]) text = {text, " count_done"};
    if (rehash_done[c]) text = {text, " rehash_done"};
    if (lock_grant[c]) text = {text, " lock_grant"};
    if (rows_done[c]) text = {text, " rows_done"};
    if (compare_done[c]) text = {text, " compare_done"};
    if (bucket_grant[c]) text = {text, " bucket_grant"};
    if (alloc_load[c]) text = {text, " alloc_load"};
    if (alloc_finish[c]) text = {text, alloc_ok ? " alloc_ok" : " alloc_fail"};
    if (free_grant[c]) text = {text, " free_grant"};
    if (retire_onehot[c]) text = {text, " retire"};
    return text == "" ? "" : {" event", text};
  endfunction

  // Window: from the first delete taken after reset, or from +churn_trace_from=CYCLE
  int    log_file;
  string log_name;
  longint cycle;
  longint from_cycle;
  int    commands;
  int    taken;
  int    delivered;
  bit    owed [$];
  bit    logging;
  bit    ended;
  bit    traced [CONTEXTS];

  initial begin
    if (!$value$plusargs("churn_trace_log=%s", log_name))
      log_name = "churn_trace.log";
    if (!$value$plusargs("churn_trace_from=%d", from_cycle))
      from_cycle = -1;
    if (!$value$plusargs("churn_trace_commands=%d", commands))
      commands = 192;
    log_file = $fopen(log_name, "w");
    if (log_file == 0)
      $fatal(1, "churn trace: cannot open %s", log_name);
    $fdisplay(log_file, "churn_trace contexts %0d commands %0d", CONTEXTS, commands);
    $display("churn trace: writing %s", log_name);
    cycle = 0;
    taken = 0;
    delivered = 0;
    logging = 1'b0;
    ended = 1'b0;
    foreach (traced[c])
      traced[c] = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;

    // Open the window
    if (!logging && !ended && !rst &&
        (from_cycle >= 0 ? cycle >= from_cycle : cmd_take && cmd_op && !cmd_malformed)) begin
      logging = 1'b1;
      if (install_rsp_valid)
        owed.push_back(1'b0);
      if (skid_valid)
        owed.push_back(1'b0);
      $fdisplay(log_file, "start %0d owed %0d", cycle, owed.size());
      $display("churn trace: logging from core cycle %0d", cycle);
    end

    if (logging) begin
      // Count results in order, those of commands from before the window aside
      if (install_rsp_valid && install_rsp_ready && owed.size() > 0)
        if (owed.pop_front())
          delivered++;

      // Log every context that holds a command or takes one
      for (int c = 0; c < CONTEXTS; c++) begin
        if (take_onehot[c]) begin
          traced[c] = 1'b1;
          taken++;
          $fdisplay(log_file, "%0d %0d %s %s %0d%s", cycle, c, state_name(state[c]), cmd_op ? "D" : "I",
                    cmd_index, events(c));
        end else if (context_valid[c]) begin
          $fdisplay(log_file, "%0d %0d %s %s %0d%s%s%s", cycle, c, state_name(state[c]),
                    context_op[c] ? "D" : "I", context_index[10*c +: 10], traced[c] ? "" : " old",
                    events(c), holds(c));
        end
        if (retire_onehot[c]) begin
          owed.push_back(traced[c]);
          traced[c] = 1'b0;
        end
      end

      // Log the shared units
      $fdisplay(log_file, "%0d E%s%s%s%s%s%s%s%s", cycle,
                cmd_valid && !cmd_take ? " cmd_wait" : "",
                store_claim == 4'd0 ? " store_free" : "",
                store_pending ? " store_pending" : "",
                store_pending && eng_grant ? " eng_grant" : "",
                rehash_busy ? " rehash_busy" : "",
                alloc_busy ? " alloc_busy" : "",
                free_valid_q ? " free_valid" : "",
                install_rsp_valid && install_rsp_ready ?
                  $sformatf(" result %0d %0d", install_rsp_status, install_rsp_index) : "");

      // Close the window once the result of every traced command has left
      if (delivered >= commands) begin
        logging = 1'b0;
        ended = 1'b1;
        $fdisplay(log_file, "end %0d taken %0d results %0d", cycle, taken, delivered);
        $fflush(log_file);
        $display("churn trace: %0d results delivered by core cycle %0d", delivered, cycle);
      end
    end
  end

  final begin
    if (!ended)
      $display("churn trace: window not closed, %0d of %0d results delivered", delivered, commands);
    $fclose(log_file);
  end

endmodule

// An order condition that names no signal of the engine must fail the build,
// not become an implicit net
`default_nettype none

bind install_engine churn_trace #(
  .CONTEXTS(C),
  .ID_WIDTH(ID_WIDTH)
) u_churn_trace (
  .clk(clk),
  .rst(rst),
  .cmd_valid(cmd_valid),
  .cmd_take(cmd_take),
  .cmd_op(cmd_op),
  .cmd_malformed(cmd_malformed),
  .cmd_index(cmd_index),
  .install_rsp_valid(install_rsp_valid),
  .install_rsp_ready(install_rsp_ready),
  .install_rsp_status(install_rsp_status),
  .install_rsp_index(install_rsp_index),
  .context_valid(context_valid),
  .context_op(context_op),
  .context_index(context_index),
  .take_onehot(take_onehot),
  .retire_onehot(retire_onehot),
  .store_grant(store_grant),
  .count_accept(count_accept),
  .count_done(count_done),
  .rehash_done(rehash_done),
  .lock_grant(lock_grant),
  .rows_done(rows_done),
  .compare_done(compare_done),
  .bucket_grant(bucket_grant),
  .alloc_load(alloc_load),
  .alloc_finish(alloc_finish),
  .alloc_ok(alloc_ok),
  .free_grant(free_grant),
  .store_request(store_request),
  .store_win(store_win),
  .store_claim(pinner_oht.claim),
  .store_pending(store_pending),
  .store_owner(store_owner),
  .eng_grant(eng_grant),
  .rehash_busy(rehash_busy),
  .count_request(count_request),
  .count_win(count_win),
  .count_ready(count_ready),
  .bucket_writing(bucket_writing),
  .bucket_ready(bucket_ready),
  .alloc_busy(alloc_busy),
  .free_valid_q(free_valid_q),
  .skid_valid(skid_valid),
  .rule1_order(older_lock_pending),
  .rule1_conflict(lock_conflict),
  .rule2_hold(`CHURN_RULE2_HOLD),
  .rule3_hold(older_delete_busy),
  .rule4_hold(older_alloc_pending),
  .rule5_hold(`CHURN_RULE5_HOLD),
  .older_valid(older_valid)
);

`default_nettype wire
