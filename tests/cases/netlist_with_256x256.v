// Store bank still built on the withdrawn macro
module pinner_oht (core_clk, store_ce, store_we, store_addr, store_wdata, store_rdata);
  input core_clk;
  input store_ce;
  input store_we;
  input [7:0] store_addr;
  input [255:0] store_wdata;
  output [255:0] store_rdata;
  wire ce_buffered;

  BUFx2_ASAP7_75t_R ce_buffer (.A(store_ce), .Y(ce_buffered));
  fakeram7_256x256 u_store_bank0 (.clk(core_clk), .ce_in(ce_buffered), .we_in(store_we),
    .addr_in(store_addr), .wd_in(store_wdata), .rd_out(store_rdata));
endmodule
