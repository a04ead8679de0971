// Error counter proof

// Every input of the whole engine but scan_en is free in every cycle, reset
// included, which allows more than the chip can do. The counters are read
// by name.
module error_counters_check (
  input          clk,
  input          rst,
  input          scan_en,
  input          cmd_valid,
  input          cmd_op,
  input [1:0]    cmd_size,
  input          cmd_malformed,
  input [511:0]  cmd_template,
  input [31:0]   cmd_hash,
  input [9:0]    cmd_index,
  input          intake_idle,
  input          install_rsp_ready,
  input          eng_grant,
  input [511:0]  bank_rdata,
  input          alloc_done,
  input          alloc_ok,
  input [9:0]    alloc_base,
  input [3:0]    alloc_probe_free,
  input          flush_pending,
  input [31:0]   flush_seed,
  input          snapshot_pending,
  input          enable_pending,
  input          enable_value,
  input [63:0]   bucket0_rdata,
  input [63:0]   bucket1_rdata,
  input [63:0]   refcount_rdata
);

  // Outputs
  wire          cmd_take;
  wire          intake_stop;
  wire [31:0]   seed;
  wire          install_rsp_valid;
  wire [9:0]    install_rsp_index;
  wire [3:0]    install_rsp_status;
  wire          eng_req;
  wire [3:0]    eng_banks;
  wire          eng_write;
  wire [31:0]   eng_row;
  wire [511:0]  eng_wdata;
  wire          alloc_req;
  wire [1:0]    alloc_size;
  wire [7:0]    alloc_probe_row;
  wire          free_valid;
  wire [9:0]    free_base;
  wire [1:0]    free_size;
  wire          alloc_clear;
  wire          flush_accept;
  wire          snapshot_accept;
  wire [111:0]  snapshot_counters;
  wire          enable_accept;
  wire          sweep_busy;
  wire          install_enable_active;
  wire          bucket0_ce;
  wire          bucket0_we;
  wire [7:0]    bucket0_addr;
  wire [63:0]   bucket0_wdata;
  wire          bucket1_ce;
  wire          bucket1_we;
  wire [7:0]    bucket1_addr;
  wire [63:0]   bucket1_wdata;
  wire          refcount_ce;
  wire          refcount_we;
  wire [7:0]    refcount_addr;
  wire [63:0]   refcount_wdata;

  // Hold scan_en at 0
  // It opens every clock gate, and a group whose gate opens exactly on its
  // load has no hold mux of its own. In the netlist those flops then shift
  // their scan input, so the RTL's function in that mode means nothing.
  always @*
    assume (!scan_en);

  // Hold reset over the first two cycles
  reg [1:0] cycle = 2'd0;
  wire      settled = cycle == 2'd2;
  wire      unit_rst = rst | !settled;

  always @(posedge clk)
    if (!settled)
      cycle <= cycle + 2'd1;

  gold_install_engine #(
    .CONTEXTS(6)
  ) u_gold (
    .*,
    .rst(unit_rst)
  );

  // The counters, in the order of the snapshot word from its top
  wire [15:0] err_saturated = u_gold.err_saturated;
  wire [15:0] err_not_found = u_gold.err_not_found;
  wire [15:0] err_bucket_full = u_gold.err_bucket_full;
  wire [15:0] err_full = u_gold.err_full;
  wire [15:0] err_malformed = u_gold.err_malformed;
  wire [10:0] live_templates = u_gold.live_templates;
  wire [10:0] units_used = u_gold.units_used;

  // A core reset or the flush finish cycle clears the counters on the next edge
  wire        clear = unit_rst || u_gold.counters_clear;
  wire [111:0] copy = {err_saturated, err_not_found, err_bucket_full, err_full, err_malformed,
                       5'd0, live_templates, 5'd0, units_used};

  // The previous cycle
  reg          past_valid = 1'b0;
  reg          past_clear;
  reg          past_rst;
  reg          past_accept;
  reg [111:0]  past_copy;
  reg [111:0]  past_snapshot;

  always @(posedge clk) begin
    past_valid <= 1'b1;
    past_clear <= clear;
    past_rst <= unit_rst;
    past_accept <= snapshot_accept;
    past_copy <= copy;
    past_snapshot <= snapshot_counters;
  end

  // Hold, or one step up below 0xFFFF, where 0xFFFF can only hold
  function holds_or_steps(input [15:0] now, input [15:0] was);
    holds_or_steps = now == was || was != 16'hFFFF && now == was + 16'd1;
  endfunction

  // Every bit of a counter changes on the same edge, and 0 comes exactly
  // after a clear
  always @* begin
    if (past_valid && past_clear) begin
      malformed_clears: assert (err_malformed == 16'd0);
      full_clears: assert (err_full == 16'd0);
      bucket_full_clears: assert (err_bucket_full == 16'd0);
      not_found_clears: assert (err_not_found == 16'd0);
      saturated_clears: assert (err_saturated == 16'd0);
    end
    if (past_valid && !past_clear) begin
      malformed_steps: assert (holds_or_steps(err_malformed, past_copy[47:32]));
      full_steps: assert (holds_or_steps(err_full, past_copy[63:48]));
      bucket_full_steps: assert (holds_or_steps(err_bucket_full, past_copy[79:64]));
      not_found_steps: assert (holds_or_steps(err_not_found, past_copy[95:80]));
      saturated_steps: assert (holds_or_steps(err_saturated, past_copy[111:96]));
    end
  end

  // The copy is taken with the acknowledge, and stays still outside reset
  wire snapshot_taken = snapshot_accept && !past_accept;

  always @* begin
    if (past_valid && snapshot_taken) begin
      malformed_copied: assert (snapshot_counters[47:32] == past_copy[47:32]);
      full_copied: assert (snapshot_counters[63:48] == past_copy[63:48]);
      bucket_full_copied: assert (snapshot_counters[79:64] == past_copy[79:64]);
      not_found_copied: assert (snapshot_counters[95:80] == past_copy[95:80]);
      saturated_copied: assert (snapshot_counters[111:96] == past_copy[111:96]);
      usage_copied: assert (snapshot_counters[31:0] == past_copy[31:0]);
    end
    if (past_valid && !past_rst && !snapshot_taken)
      copy_still: assert (snapshot_counters == past_snapshot);
  end

endmodule
