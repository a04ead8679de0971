// Install intake miter
module install_intake_miter (
  input          clk,
  input          rst,
  input          install_cmd_valid,
  input [127:0]  install_cmd_data,
  input          install_cmd_op,
  input [1:0]    install_cmd_size,
  input          install_cmd_last,
  input          enable,
  input          stop,
  input [31:0]   seed,
  input          cmd_take
);

  wire          gold_install_cmd_ready, gate_install_cmd_ready;
  wire          gold_cmd_valid, gate_cmd_valid;
  wire          gold_cmd_op, gate_cmd_op;
  wire [1:0]    gold_cmd_size, gate_cmd_size;
  wire          gold_cmd_malformed, gate_cmd_malformed;
  wire [511:0]  gold_cmd_template, gate_cmd_template;
  wire [31:0]   gold_cmd_hash, gate_cmd_hash;
  wire [9:0]    gold_cmd_index, gate_cmd_index;
  wire          gold_idle, gate_idle;

  // Hold reset over the first two cycles, and scan_en at 0 as in mode func
  reg [1:0] cycle = 2'd0;
  wire      settled = cycle == 2'd2;
  wire      unit_rst = rst | !settled;

  always @(posedge clk)
    if (!settled)
      cycle <= cycle + 2'd1;

  gold_install_intake u_gold (
    .*,
    .rst(unit_rst),
    .scan_en(1'b0),
    .install_cmd_ready(gold_install_cmd_ready),
    .cmd_valid(gold_cmd_valid),
    .cmd_op(gold_cmd_op),
    .cmd_size(gold_cmd_size),
    .cmd_malformed(gold_cmd_malformed),
    .cmd_template(gold_cmd_template),
    .cmd_hash(gold_cmd_hash),
    .cmd_index(gold_cmd_index),
    .idle(gold_idle)
  );

  gate_install_intake u_gate (
    .*,
    .rst(unit_rst),
    .scan_en(1'b0),
    .install_cmd_ready(gate_install_cmd_ready),
    .cmd_valid(gate_cmd_valid),
    .cmd_op(gate_cmd_op),
    .cmd_size(gate_cmd_size),
    .cmd_malformed(gate_cmd_malformed),
    .cmd_template(gate_cmd_template),
    .cmd_hash(gate_cmd_hash),
    .cmd_index(gate_cmd_index),
    .idle(gate_idle)
  );

`ifdef SLICE_UNUSED
  // Compare bit 62 of the last unit of the second buffer, which is bit 446
  // of the template, only while that buffer holds a well-formed install
  // of four units. Every other bit must match at all times.
  localparam [1:0] BUFFER_HASH  = 2'd2;
  localparam [1:0] BUFFER_READY = 2'd3;

  wire [127:0] gold_slice = u_gold.g_buffer[1].g_unit[3].slice;
  wire [127:0] gate_slice = u_gate.g_buffer[1].g_unit[3].slice;
  wire         gold_held = !u_gold.buffer_op[1] && !u_gold.buffer_malformed[1] && u_gold.buffer_size[1][1] &&
                           (u_gold.buffer_state[1] == BUFFER_HASH || u_gold.buffer_state[1] == BUFFER_READY);
  wire         gate_held = !u_gate.buffer_op[1] && !u_gate.buffer_malformed[1] && u_gate.buffer_size[1][1] &&
                           (u_gate.buffer_state[1] == BUFFER_HASH || u_gate.buffer_state[1] == BUFFER_READY);

  always @* begin
    assert ({gold_slice[127:63], gold_slice[61:0]} == {gate_slice[127:63], gate_slice[61:0]});
    assert ((gold_held && gold_slice[62]) == (gate_held && gate_slice[62]));
  end
`endif

  // Compare every output in every later cycle
  always @* begin
    if (settled) begin
      assert (gold_install_cmd_ready == gate_install_cmd_ready);
      assert (gold_cmd_valid == gate_cmd_valid);
      assert (gold_cmd_op == gate_cmd_op);
      assert (gold_cmd_size == gate_cmd_size);
      assert (gold_cmd_malformed == gate_cmd_malformed);
`ifdef SLICE_UNUSED
      assert (gold_cmd_template[445:0] == gate_cmd_template[445:0]);
      assert (gold_cmd_template[511:447] == gate_cmd_template[511:447]);
      if (gold_cmd_valid && !gold_cmd_op && !gold_cmd_malformed && gold_cmd_size[1])
        assert (gold_cmd_template[446] == gate_cmd_template[446]);
`else
      assert (gold_cmd_template == gate_cmd_template);
`endif
      assert (gold_cmd_hash == gate_cmd_hash);
      assert (gold_cmd_index == gate_cmd_index);
      assert (gold_idle == gate_idle);
    end
  end

endmodule
