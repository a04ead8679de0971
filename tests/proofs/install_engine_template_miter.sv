// Template bit miter
module install_engine_template_miter (
  input          clk,
  input          rst,
  input          cmd_valid,
  input          cmd_op,
  input [1:0]    cmd_size,
  input          cmd_malformed,
  input [511:0]  cmd_template,
  input [31:0]   cmd_hash,
  input [9:0]    cmd_index,
  input          intake_idle,
  input          install_rsp_ready,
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
  input [63:0]   refcount_rdata,
  input          template_bit,
  input [3:0]    claim,
  input [31:0]   claim_row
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
  wire          gold_eng_grant, gate_eng_grant;
  wire [3:0]    gold_bank_ce, gate_bank_ce;
  wire [3:0]    gold_bank_we, gate_bank_we;
  wire [31:0]   gold_bank_addr, gate_bank_addr;
  wire [511:0]  gold_bank_wdata, gate_bank_wdata;

  // Hold reset over the first two cycles, and scan_en at 0 as in mode func
  reg [1:0] cycle = 2'd0;
  wire      settled = cycle == 2'd2;
  wire      unit_rst = rst | !settled;

  always @(posedge clk)
    if (!settled)
      cycle <= cycle + 2'd1;

  // Give the second copy its own bit 446 of the template
  wire [511:0] gate_cmd_template = {cmd_template[511:447], template_bit, cmd_template[445:0]};

  gold_install_engine #(
    .CONTEXTS(6)
  ) u_gold (
    .*,
    .rst(unit_rst),
    .scan_en(1'b0),
    .eng_grant(gold_eng_grant),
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

  gold_store_port u_gold_store (
    .claim(claim),
    .claim_row(claim_row),
    .eng_req(gold_eng_req),
    .eng_banks(gold_eng_banks),
    .eng_write(gold_eng_write),
    .eng_row(gold_eng_row),
    .eng_wdata(gold_eng_wdata),
    .eng_grant(gold_eng_grant),
    .bank_ce(gold_bank_ce),
    .bank_we(gold_bank_we),
    .bank_addr(gold_bank_addr),
    .bank_wdata(gold_bank_wdata)
  );

  gate_install_engine #(
    .CONTEXTS(6)
  ) u_gate (
    .*,
    .rst(unit_rst),
    .scan_en(1'b0),
    .cmd_template(gate_cmd_template),
    .eng_grant(gate_eng_grant),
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

  gate_store_port u_gate_store (
    .claim(claim),
    .claim_row(claim_row),
    .eng_req(gate_eng_req),
    .eng_banks(gate_eng_banks),
    .eng_write(gate_eng_write),
    .eng_row(gate_eng_row),
    .eng_wdata(gate_eng_wdata),
    .eng_grant(gate_eng_grant),
    .bank_ce(gate_bank_ce),
    .bank_we(gate_bank_we),
    .bank_addr(gate_bank_addr),
    .bank_wdata(gate_bank_wdata)
  );

  // Take the guarantee of the intake proof: the bit may differ except in
  // a well-formed install of four units
  always @* begin
    if (cmd_valid && !cmd_op && !cmd_malformed && cmd_size[1])
      assume (template_bit == cmd_template[446]);
  end

`include "install_engine_invariants.svh"

  // Compare where the unit can read the bit, in each copy
  genvar unit;
  generate
    for (k = 0; k < C; k = k + 1) begin : g_template
      wire [511:0] gold_template = u_gold.g_context[k].template;
      wire [511:0] gate_template = u_gate.g_context[k].template;
      wire         gold_used = u_gold.g_context[k].valid && !u_gold.g_context[k].op &&
                               u_gold.g_context[k].size[1] && u_gold.g_context[k].state != S_DONE;
      wire         gate_used = u_gate.g_context[k].valid && !u_gate.g_context[k].op &&
                               u_gate.g_context[k].size[1] && u_gate.g_context[k].state != S_DONE;

      always @* begin
        assert ({gold_template[511:447], gold_template[445:0]} == {gate_template[511:447], gate_template[445:0]});
        assert ((gold_used && gold_template[446]) == (gate_used && gate_template[446]));
      end
    end

    for (unit = 0; unit < 4; unit = unit + 1) begin : g_bank
      wire [127:0] gold_data = u_gold.store_data[128*unit +: 128];
      wire [127:0] gate_data = u_gate.store_data[128*unit +: 128];
      wire         gold_used = u_gold.store_kind_q != KIND_DELETE && u_gold.store_banks[unit];
      wire         gate_used = u_gate.store_kind_q != KIND_DELETE && u_gate.store_banks[unit];
      wire [7:0]   gold_groups = u_gold.u_compare.group_result[8*unit +: 8] & {8{u_gold.u_compare.group_mask[unit]}};
      wire [7:0]   gate_groups = u_gate.u_compare.group_result[8*unit +: 8] & {8{u_gate.u_compare.group_mask[unit]}};

      always @* begin
        assert ({gold_data[127:63], gold_data[61:0]} == {gate_data[127:63], gate_data[61:0]});
        assert ((gold_used && gold_data[62]) == (gate_used && gate_data[62]));
        assert (gold_groups == gate_groups);
      end
    end
  endgenerate

  // Compare every output in every later cycle, and the write data of the
  // banks that are written
  always @* begin
    if (settled) begin
      assert (gold_cmd_take == gate_cmd_take);
      assert (gold_intake_stop == gate_intake_stop);
      assert (gold_seed == gate_seed);
      assert (gold_install_rsp_valid == gate_install_rsp_valid);
      assert (gold_install_rsp_index == gate_install_rsp_index);
      assert (gold_install_rsp_status == gate_install_rsp_status);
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
      assert (gold_eng_grant == gate_eng_grant);
      assert (gold_bank_ce == gate_bank_ce);
      assert (gold_bank_we == gate_bank_we);
      assert (gold_bank_addr == gate_bank_addr);
      if (gold_bank_we[0])
        assert (gold_bank_wdata[127:0] == gate_bank_wdata[127:0]);
      if (gold_bank_we[1])
        assert (gold_bank_wdata[255:128] == gate_bank_wdata[255:128]);
      if (gold_bank_we[2])
        assert (gold_bank_wdata[383:256] == gate_bank_wdata[383:256]);
      if (gold_bank_we[3])
        assert (gold_bank_wdata[511:384] == gate_bank_wdata[511:384]);
    end
  end

endmodule
