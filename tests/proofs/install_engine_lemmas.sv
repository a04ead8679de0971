// Install engine lemmas
module install_engine_lemmas (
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
  wire          free_valid;
  wire [9:0]    free_base;
  wire [1:0]    free_size;
  wire          alloc_clear;
  wire [7:0]    alloc_probe_row;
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

`include "install_engine_invariants.svh"

endmodule
