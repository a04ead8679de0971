// Clock gate enable check

module gate_enable_check (
  input CLK,
  input ENA,
  input SE
);

  initial reset_x_tb.gate_count++;

  // Check the enable that the gate latches at each clock edge once both resets are out
  always @(posedge CLK)
    if (reset_x_tb.core_checking && reset_x_tb.fabric_checking && $isunknown(ENA | SE))
      reset_x_tb.report_unknown($sformatf("%m enable"), $sformatf("%b", ENA | SE), "gate",
                                reset_x_tb.core_cycle);

endmodule

bind ICGx1_ASAP7_75t_R gate_enable_check u_enable_check (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx1_ASAP7_75t_L gate_enable_check u_enable_check (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx1_ASAP7_75t_SL gate_enable_check u_enable_check (.CLK(CLK), .ENA(ENA), .SE(SE));
