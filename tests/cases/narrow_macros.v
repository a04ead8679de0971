// The narrow derivative's 22 SRAM macros on one clock, for the macro query tests
module pinner_oht_narrow (core_clk, d, q);
  input core_clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_R \u_intake.word_last_reg  (.CLK(core_clk), .D(d), .QN(q));
  fakeram7_256x32 \u_bucket_bank0.u_macro0  (.clk(core_clk));
  fakeram7_256x32 \u_bucket_bank0.u_macro1  (.clk(core_clk));
  fakeram7_256x32 \u_bucket_bank1.u_macro0  (.clk(core_clk));
  fakeram7_256x32 \u_bucket_bank1.u_macro1  (.clk(core_clk));
  fakeram7_256x32 \u_refcount.u_macro0  (.clk(core_clk));
  fakeram7_256x32 \u_refcount.u_macro1  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank0.u_macro0  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank0.u_macro1  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank0.u_macro2  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank0.u_macro3  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank1.u_macro0  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank1.u_macro1  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank1.u_macro2  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank1.u_macro3  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank2.u_macro0  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank2.u_macro1  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank2.u_macro2  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank2.u_macro3  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank3.u_macro0  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank3.u_macro1  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank3.u_macro2  (.clk(core_clk));
  fakeram7_256x32 \u_store_bank3.u_macro3  (.clk(core_clk));
endmodule
