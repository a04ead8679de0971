// Install engine clock gate miter
module install_engine_gates_miter (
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

  localparam CONTEXTS = 6;

  // Outputs of the open copy (gold) and the gated copy (gate)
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

  // Tie scan_en to 0, because scan opens every gate of the gated copy
  gold_install_engine #(
    .CONTEXTS(CONTEXTS)
  ) u_gold (
    .*,
    .rst(unit_rst),
    .scan_en(1'b0),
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
    .CONTEXTS(CONTEXTS)
  ) u_gate (
    .*,
    .rst(unit_rst),
    .scan_en(1'b0),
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

  // Compare the flops behind each gate as well, so that a missed write
  // fails in the cycle after it, whether or not an output ever shows it
  genvar k;
  generate
    for (k = 0; k < CONTEXTS; k = k + 1) begin : g_context
      wire [511:0] gold_template = u_gold.g_context[k].template;
      wire [511:0] gate_template = u_gate.g_context[k].template;
      wire [127:0] gold_rows = {u_gold.g_context[k].row1, u_gold.g_context[k].row0};
      wire [127:0] gate_rows = {u_gate.g_context[k].row1, u_gate.g_context[k].row0};
      wire [31:0]  gold_hash = u_gold.g_context[k].hash;
      wire [31:0]  gate_hash = u_gate.g_context[k].hash;
      wire [9:0]   gold_index = u_gold.g_context[k].index;
      wire [9:0]   gate_index = u_gate.g_context[k].index;

      always @* begin
        if (settled) begin
          assert (gold_template == gate_template);
          assert (gold_rows == gate_rows);
          assert (gold_hash == gate_hash);
          assert (gold_index == gate_index);
        end
      end
    end
  endgenerate

  wire [CONTEXTS*CONTEXTS-1:0] gold_age = u_gold.age;
  wire [CONTEXTS*CONTEXTS-1:0] gate_age = u_gate.age;
  wire [511:0] gold_store_data = u_gold.store_data;
  wire [511:0] gate_store_data = u_gate.store_data;
  wire [511:0] gold_rehash_data = u_gold.rehash_data;
  wire [511:0] gate_rehash_data = u_gate.rehash_data;
  wire [21:0]  gold_usage = {u_gold.units_used, u_gold.live_templates};
  wire [21:0]  gate_usage = {u_gate.units_used, u_gate.live_templates};
  wire [79:0]  gold_errors = {u_gold.err_malformed, u_gold.err_full, u_gold.err_bucket_full, u_gold.err_not_found,
                              u_gold.err_saturated};
  wire [79:0]  gate_errors = {u_gate.err_malformed, u_gate.err_full, u_gate.err_bucket_full, u_gate.err_not_found,
                              u_gate.err_saturated};
  wire [111:0] gold_snapshot = u_gold.snapshot_q;
  wire [111:0] gate_snapshot = u_gate.snapshot_q;

  // Rehash unit, compare groups and count results
  wire [36:0]  gold_crc = {u_gold.u_rehash.crc_state, u_gold.u_rehash.crc_size, u_gold.u_rehash.crc_tag};
  wire [36:0]  gate_crc = {u_gate.u_rehash.crc_state, u_gate.u_rehash.crc_size, u_gate.u_rehash.crc_tag};
  wire [34:0]  gold_mix = {u_gold.u_rehash.mix_value, u_gold.u_rehash.mix_tag};
  wire [34:0]  gate_mix = {u_gate.u_rehash.mix_value, u_gate.u_rehash.mix_tag};
  wire [34:0]  gold_rehash_value = {u_gold.u_rehash.hash, u_gold.u_rehash.hash_tag};
  wire [34:0]  gate_rehash_value = {u_gate.u_rehash.hash, u_gate.u_rehash.hash_tag};
  wire [38:0]  gold_group = {u_gold.u_compare.group_result, u_gold.u_compare.group_tag, u_gold.u_compare.group_mask};
  wire [38:0]  gate_group = {u_gate.u_compare.group_result, u_gate.u_compare.group_tag, u_gate.u_compare.group_mask};
  wire [35:0]  gold_count = {u_gold.u_counts.old_count, u_gold.u_counts.new_count, u_gold.u_counts.lanes_used};
  wire [35:0]  gate_count = {u_gate.u_counts.old_count, u_gate.u_counts.new_count, u_gate.u_counts.lanes_used};

  always @* begin
    if (settled) begin
      assert (gold_age == gate_age);
      assert (gold_store_data == gate_store_data);
      assert (gold_rehash_data == gate_rehash_data);
      assert (gold_usage == gate_usage);
      assert (gold_errors == gate_errors);
      assert (gold_snapshot == gate_snapshot);
      assert (gold_crc == gate_crc);
      assert (gold_mix == gate_mix);
      assert (gold_rehash_value == gate_rehash_value);
      assert (gold_group == gate_group);
      assert (gold_count == gate_count);
    end
  end

endmodule
