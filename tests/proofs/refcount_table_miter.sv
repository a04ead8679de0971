// Refcount table miter
module refcount_table_miter (
  input        clk,
  input        rst,
  input        sweep_write,
  input [7:0]  sweep_row,
  input        op_valid,
  input [1:0]  op_code,
  input [9:0]  op_index,
  input [63:0] refcount_rdata
);

  wire        gold_op_ready, gate_op_ready;
  wire        gold_done, gate_done;
  wire [15:0] gold_old_count, gate_old_count;
  wire [15:0] gold_new_count, gate_new_count;
  wire [3:0]  gold_lanes_used, gate_lanes_used;
  wire        gold_refcount_ce, gate_refcount_ce;
  wire        gold_refcount_we, gate_refcount_we;
  wire [7:0]  gold_refcount_addr, gate_refcount_addr;
  wire [63:0] gold_refcount_wdata, gate_refcount_wdata;

  // Hold reset over the first two cycles, and scan_en at 0 as in mode func
  reg [1:0] cycle = 2'd0;
  wire      settled = cycle == 2'd2;
  wire      unit_rst = rst | !settled;

  always @(posedge clk)
    if (!settled)
      cycle <= cycle + 2'd1;

  gold_refcount_table u_gold (
    .*,
    .rst(unit_rst),
    .scan_en(1'b0),
    .op_ready(gold_op_ready),
    .done(gold_done),
    .old_count(gold_old_count),
    .new_count(gold_new_count),
    .lanes_used(gold_lanes_used),
    .refcount_ce(gold_refcount_ce),
    .refcount_we(gold_refcount_we),
    .refcount_addr(gold_refcount_addr),
    .refcount_wdata(gold_refcount_wdata)
  );

  gate_refcount_table u_gate (
    .*,
    .rst(unit_rst),
    .scan_en(1'b0),
    .op_ready(gate_op_ready),
    .done(gate_done),
    .old_count(gate_old_count),
    .new_count(gate_new_count),
    .lanes_used(gate_lanes_used),
    .refcount_ce(gate_refcount_ce),
    .refcount_we(gate_refcount_we),
    .refcount_addr(gate_refcount_addr),
    .refcount_wdata(gate_refcount_wdata)
  );

  // Compare every output in every later cycle
  always @* begin
    if (settled) begin
      assert (gold_op_ready == gate_op_ready);
      assert (gold_done == gate_done);
      assert (gold_old_count == gate_old_count);
      assert (gold_new_count == gate_new_count);
      assert (gold_lanes_used == gate_lanes_used);
      assert (gold_refcount_ce == gate_refcount_ce);
      assert (gold_refcount_we == gate_refcount_we);
      assert (gold_refcount_addr == gate_refcount_addr);
      assert (gold_refcount_wdata == gate_refcount_wdata);
    end
  end

endmodule
