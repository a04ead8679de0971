// Install engine miter
module install_engine_miter (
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

  // Outputs of both copies
  wire          gold_cmd_take, gate_cmd_take;
  wire          gold_intake_stop, gate_intake_stop;
  wire [31:0]   gold_seed, gate_seed;
  wire          gold_install_rsp_valid, gate_install_rsp_valid;
  wire [9:0]    gold_install_rsp_index, gate_install_rsp_index;
  wire [3:0]    gold_install_rsp_status, gate_install_rsp_status;
  wire          gold_eng_req, gate_eng_req;
  wire [3:0]    gold_eng_banks, gate_eng_banks;
  wire          gold_eng_write, gate_eng_write;
  wire [31:0]   gold_eng_row, gate_eng_row;
  wire [511:0]  gold_eng_wdata, gate_eng_wdata;
  wire          gold_alloc_req, gate_alloc_req;
  wire [1:0]    gold_alloc_size, gate_alloc_size;
  wire          gold_free_valid, gate_free_valid;
  wire [9:0]    gold_free_base, gate_free_base;
  wire [1:0]    gold_free_size, gate_free_size;
  wire          gold_alloc_clear, gate_alloc_clear;
  wire [7:0]    gold_alloc_probe_row, gate_alloc_probe_row;
  wire          gold_flush_accept, gate_flush_accept;
  wire          gold_snapshot_accept, gate_snapshot_accept;
  wire [111:0]  gold_snapshot_counters, gate_snapshot_counters;
  wire          gold_enable_accept, gate_enable_accept;
  wire          gold_sweep_busy, gate_sweep_busy;
  wire          gold_install_enable_active, gate_install_enable_active;
  wire          gold_bucket0_ce, gate_bucket0_ce;
  wire          gold_bucket0_we, gate_bucket0_we;
  wire [7:0]    gold_bucket0_addr, gate_bucket0_addr;
  wire [63:0]   gold_bucket0_wdata, gate_bucket0_wdata;
  wire          gold_bucket1_ce, gate_bucket1_ce;
  wire          gold_bucket1_we, gate_bucket1_we;
  wire [7:0]    gold_bucket1_addr, gate_bucket1_addr;
  wire [63:0]   gold_bucket1_wdata, gate_bucket1_wdata;
  wire          gold_refcount_ce, gate_refcount_ce;
  wire          gold_refcount_we, gate_refcount_we;
  wire [7:0]    gold_refcount_addr, gate_refcount_addr;
  wire [63:0]   gold_refcount_wdata, gate_refcount_wdata;

  // Hold reset over the first two cycles
  reg [1:0] cycle = 2'd0;
  wire      settled = cycle == 2'd2;
  wire      unit_rst = rst | !settled;

  always @(posedge clk)
    if (!settled)
      cycle <= cycle + 2'd1;

  // Hold scan_en at 0 in both copies when the clock gates are compared,
  // because a gate that scan opens loads its flops in every cycle
`ifdef SCAN_OFF
  wire unit_scan_en = 1'b0;
`else
  wire unit_scan_en = scan_en;
`endif

  gold_install_engine #(
    .CONTEXTS(6)
  ) u_gold (
    .*,
    .rst(unit_rst),
    .scan_en(unit_scan_en),
    .cmd_take(gold_cmd_take),
    .intake_stop(gold_intake_stop),
    .seed(gold_seed),
    .install_rsp_valid(gold_install_rsp_valid),
    .install_rsp_index(gold_install_rsp_index),
    .install_rsp_status(gold_install_rsp_status),
    .eng_req(gold_eng_req),
    .eng_banks(gold_eng_banks),
    .eng_write(gold_eng_write),
    .eng_row(gold_eng_row),
    .eng_wdata(gold_eng_wdata),
    .alloc_req(gold_alloc_req),
    .alloc_size(gold_alloc_size),
    .free_valid(gold_free_valid),
    .free_base(gold_free_base),
    .free_size(gold_free_size),
    .alloc_clear(gold_alloc_clear),
    .alloc_probe_row(gold_alloc_probe_row),
    .flush_accept(gold_flush_accept),
    .snapshot_accept(gold_snapshot_accept),
    .snapshot_counters(gold_snapshot_counters),
    .enable_accept(gold_enable_accept),
    .sweep_busy(gold_sweep_busy),
    .install_enable_active(gold_install_enable_active),
    .bucket0_ce(gold_bucket0_ce),
    .bucket0_we(gold_bucket0_we),
    .bucket0_addr(gold_bucket0_addr),
    .bucket0_wdata(gold_bucket0_wdata),
    .bucket1_ce(gold_bucket1_ce),
    .bucket1_we(gold_bucket1_we),
    .bucket1_addr(gold_bucket1_addr),
    .bucket1_wdata(gold_bucket1_wdata),
    .refcount_ce(gold_refcount_ce),
    .refcount_we(gold_refcount_we),
    .refcount_addr(gold_refcount_addr),
    .refcount_wdata(gold_refcount_wdata)
  );

  gate_install_engine #(
    .CONTEXTS(6)
  ) u_gate (
    .*,
    .rst(unit_rst),
    .scan_en(unit_scan_en),
    .cmd_take(gate_cmd_take),
    .intake_stop(gate_intake_stop),
    .seed(gate_seed),
    .install_rsp_valid(gate_install_rsp_valid),
    .install_rsp_index(gate_install_rsp_index),
    .install_rsp_status(gate_install_rsp_status),
    .eng_req(gate_eng_req),
    .eng_banks(gate_eng_banks),
    .eng_write(gate_eng_write),
    .eng_row(gate_eng_row),
    .eng_wdata(gate_eng_wdata),
    .alloc_req(gate_alloc_req),
    .alloc_size(gate_alloc_size),
    .free_valid(gate_free_valid),
    .free_base(gate_free_base),
    .free_size(gate_free_size),
    .alloc_clear(gate_alloc_clear),
    .alloc_probe_row(gate_alloc_probe_row),
    .flush_accept(gate_flush_accept),
    .snapshot_accept(gate_snapshot_accept),
    .snapshot_counters(gate_snapshot_counters),
    .enable_accept(gate_enable_accept),
    .sweep_busy(gate_sweep_busy),
    .install_enable_active(gate_install_enable_active),
    .bucket0_ce(gate_bucket0_ce),
    .bucket0_we(gate_bucket0_we),
    .bucket0_addr(gate_bucket0_addr),
    .bucket0_wdata(gate_bucket0_wdata),
    .bucket1_ce(gate_bucket1_ce),
    .bucket1_we(gate_bucket1_we),
    .bucket1_addr(gate_bucket1_addr),
    .bucket1_wdata(gate_bucket1_wdata),
    .refcount_ce(gate_refcount_ce),
    .refcount_we(gate_refcount_we),
    .refcount_addr(gate_refcount_addr),
    .refcount_wdata(gate_refcount_wdata)
  );

`include "install_engine_invariants.svh"

`ifdef STATUS5_DONE
  // Compare the status of context 5 in S_DONE only, where the retire reads
  // it. The gate may set it early while a delete runs, and every way into
  // S_DONE sets it again.
  wire [3:0] status_gold = u_gold.g_context[5].state == S_DONE ? u_gold.g_context[5].status : 4'd0;
  wire [3:0] status_gate = u_gate.g_context[5].state == S_DONE ? u_gate.g_context[5].status : 4'd0;

  always @*
    assert (status_gold == status_gate);
`endif

  // Compare every output in every later cycle
  always @* begin
    if (settled) begin
      assert (gold_cmd_take == gate_cmd_take);
      assert (gold_intake_stop == gate_intake_stop);
      assert (gold_seed == gate_seed);
      assert (gold_install_rsp_valid == gate_install_rsp_valid);
      assert (gold_install_rsp_index == gate_install_rsp_index);
      assert (gold_install_rsp_status == gate_install_rsp_status);
      assert (gold_eng_req == gate_eng_req);
      assert (gold_eng_banks == gate_eng_banks);
      assert (gold_eng_write == gate_eng_write);
      assert (gold_eng_row == gate_eng_row);
      assert (gold_eng_wdata == gate_eng_wdata);
      assert (gold_alloc_req == gate_alloc_req);
      assert (gold_alloc_size == gate_alloc_size);
      assert (gold_free_valid == gate_free_valid);
      assert (gold_free_base == gate_free_base);
      assert (gold_free_size == gate_free_size);
      assert (gold_alloc_clear == gate_alloc_clear);
      assert (gold_alloc_probe_row == gate_alloc_probe_row);
      assert (gold_flush_accept == gate_flush_accept);
      assert (gold_snapshot_accept == gate_snapshot_accept);
      assert (gold_snapshot_counters == gate_snapshot_counters);
      assert (gold_enable_accept == gate_enable_accept);
      assert (gold_sweep_busy == gate_sweep_busy);
      assert (gold_install_enable_active == gate_install_enable_active);
      assert (gold_bucket0_ce == gate_bucket0_ce);
      assert (gold_bucket0_we == gate_bucket0_we);
      assert (gold_bucket0_addr == gate_bucket0_addr);
      assert (gold_bucket0_wdata == gate_bucket0_wdata);
      assert (gold_bucket1_ce == gate_bucket1_ce);
      assert (gold_bucket1_we == gate_bucket1_we);
      assert (gold_bucket1_addr == gate_bucket1_addr);
      assert (gold_bucket1_wdata == gate_bucket1_wdata);
      assert (gold_refcount_ce == gate_refcount_ce);
      assert (gold_refcount_we == gate_refcount_we);
      assert (gold_refcount_addr == gate_refcount_addr);
      assert (gold_refcount_wdata == gate_refcount_wdata);
    end
  end

endmodule
