// Control port miter
module ahb_regs_miter (
  input          clk,
  input          rst,
  input          ahb_hsel,
  input [11:0]   ahb_haddr,
  input [1:0]    ahb_htrans,
  input [2:0]    ahb_hsize,
  input          ahb_hwrite,
  input [31:0]   ahb_hwdata,
  input          ahb_hready,
  input          core_clk,
  input          core_rst,
  input          flush_accept,
  input          snapshot_accept,
  input [111:0]  snapshot_counters,
  input          enable_accept,
  input          core_in_reset,
  input          sweep_busy,
  input          install_enable_active
);

  wire [31:0]   gold_ahb_hrdata, gate_ahb_hrdata;
  wire          gold_ahb_hreadyout, gate_ahb_hreadyout;
  wire          gold_ahb_hresp, gate_ahb_hresp;
  wire          gold_flush_pending, gate_flush_pending;
  wire [31:0]   gold_flush_seed, gate_flush_seed;
  wire          gold_snapshot_pending, gate_snapshot_pending;
  wire          gold_enable_pending, gate_enable_pending;
  wire          gold_enable_value, gate_enable_value;

  // Hold both resets until each clock has had two edges after the first
  // edge of the other. Every synchronizer then holds values that the other
  // side drove from reset, whichever clock starts first.
  reg       started = 1'b0;
  reg       core_started = 1'b0;
  reg [1:0] cycle = 2'd0;
  reg [1:0] core_cycle = 2'd0;
  wire      settled = cycle == 2'd2 && core_cycle == 2'd2;
  wire      unit_rst = rst | !settled;
  wire      unit_core_rst = core_rst | !settled;

  always @(posedge clk) begin
    started <= 1'b1;
    if (core_started && cycle != 2'd2)
      cycle <= cycle + 2'd1;
  end

  always @(posedge core_clk) begin
    core_started <= 1'b1;
    if (started && core_cycle != 2'd2)
      core_cycle <= core_cycle + 2'd1;
  end

  // Hold scan_en at 0 as in mode func. A gold copy of release 2.1 has no
  // such port.
  gold_ahb_regs u_gold (
    .*,
`ifdef CURRENT_GOLD
    .scan_en(1'b0),
`endif
    .rst(unit_rst),
    .core_rst(unit_core_rst),
    .ahb_hrdata(gold_ahb_hrdata),
    .ahb_hreadyout(gold_ahb_hreadyout),
    .ahb_hresp(gold_ahb_hresp),
    .flush_pending(gold_flush_pending),
    .flush_seed(gold_flush_seed),
    .snapshot_pending(gold_snapshot_pending),
    .enable_pending(gold_enable_pending),
    .enable_value(gold_enable_value)
  );

  gate_ahb_regs u_gate (
    .*,
    .rst(unit_rst),
    .core_rst(unit_core_rst),
    .scan_en(1'b0),
    .ahb_hrdata(gate_ahb_hrdata),
    .ahb_hreadyout(gate_ahb_hreadyout),
    .ahb_hresp(gate_ahb_hresp),
    .flush_pending(gate_flush_pending),
    .flush_seed(gate_flush_seed),
    .snapshot_pending(gate_snapshot_pending),
    .enable_pending(gate_enable_pending),
    .enable_value(gate_enable_value)
  );

  // Start the handshake data, which has no reset, from any value that both
  // copies share. Before the first edge of either clock every flop still
  // holds its power-up value.
  always @*
    if (!started && !core_started) begin
      assume (u_gold.u_flush.request_data == u_gate.u_flush.request_data);
      assume (u_gold.u_flush.captured_data == u_gate.u_flush.captured_data);
      assume (u_gold.u_flush.reply_data == u_gate.u_flush.reply_data);
      assume (u_gold.u_snapshot.request_data == u_gate.u_snapshot.request_data);
      assume (u_gold.u_snapshot.captured_data == u_gate.u_snapshot.captured_data);
      assume (u_gold.u_snapshot.reply_data == u_gate.u_snapshot.reply_data);
      assume (u_gold.u_enable.request_data == u_gate.u_enable.request_data);
      assume (u_gold.u_enable.captured_data == u_gate.u_enable.captured_data);
      assume (u_gold.u_enable.reply_data == u_gate.u_enable.reply_data);
    end

`ifdef INTERFACE_RULES
  // Hold each reset over its minimum length once it is asserted, 16 core
  // edges and 4 fabric edges, and let 2 to 4 core edges pass in each fabric
  // period, as a fabric period of 2.5 ns and a core period of 0.833 ns to
  // 0.909 ns give in mode func
  reg [4:0] core_reset_edges = 5'd0;
  reg [2:0] fabric_reset_edges = 3'd0;
  reg [2:0] core_edges = 3'd0;
  reg [2:0] core_edges_seen = 3'd0;
  reg       fabric_period_short = 1'b0;
  wire [2:0] core_edges_since = core_edges - core_edges_seen;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 3'd1;
    if (!core_rst)
      core_reset_edges <= 5'd0;
    else if (core_reset_edges != 5'd16)
      core_reset_edges <= core_reset_edges + 5'd1;
  end

  always @(posedge clk) begin
    core_edges_seen <= core_edges;
    fabric_period_short <= started && core_edges_since < 3'd2;
    if (!rst)
      fabric_reset_edges <= 3'd0;
    else if (fabric_reset_edges != 3'd4)
      fabric_reset_edges <= fabric_reset_edges + 3'd1;
  end

  always @* begin
    if (core_reset_edges != 5'd0 && core_reset_edges != 5'd16)
      assume (core_rst);
    if (fabric_reset_edges != 3'd0 && fabric_reset_edges != 3'd4)
      assume (rst);
    assume (core_edges_since <= 3'd4);
    assume (!fabric_period_short);
  end
`endif

  // Compare every output in every later cycle
  always @* begin
    if (settled) begin
      assert (gold_ahb_hrdata == gate_ahb_hrdata);
      assert (gold_ahb_hreadyout == gate_ahb_hreadyout);
      assert (gold_ahb_hresp == gate_ahb_hresp);
      assert (gold_flush_pending == gate_flush_pending);
      assert (gold_flush_seed == gate_flush_seed);
      assert (gold_snapshot_pending == gate_snapshot_pending);
      assert (gold_enable_pending == gate_enable_pending);
      assert (gold_enable_value == gate_enable_value);
    end
  end

endmodule
