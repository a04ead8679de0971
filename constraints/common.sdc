# Clocks and interfaces of pinner_oht

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Crossings between the clocks. Every crossing passes a sync_cell, and
# multi-bit data is held until a synchronized handshake qualifies it, so a
# path needs a bound of the faster period, counted from the launching
# clock pin, and no hold check.
set crossing_bound [expr {min($core_period, $fabric_period)}]

# Bound core to fabric crossings to the faster period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Drop their hold check, since the synchronizer takes the data at any time
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Bound fabric to core crossings to the faster period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Drop their hold check, since the synchronizer takes the data at any time
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10%
# in place of the 5% above.
set macros [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Scan enable. The layout flow may set SCAN_EN_FREE=1 to time it as an
# input instead, so that the shift paths get hold repair in a functional
# session.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_en_free} {
    # Hold scan_en at 0 in func and 1 in shift, since it is a static test signal
    set_case_analysis $scan_enable [get_ports scan_en]
}

# Drive and load at the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Design rules
# Data nets keep the library's own 320 ps limit. Every pin of the clock
# tree is held to the 60 ps that the tree is built for at SS, which is also
# the clock pin limit at TT. The fanout limit sits well above the tree's
# clusters of 24 sinks, so that a leaf net can take a moved register or a
# spare flop, and above the 61 loads of the largest data net after repair.
set_max_transition 320 [current_design]
set_max_transition -clock_path 60 [all_clocks]
set_max_fanout 64 [current_design]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Lookup interface, east edge
set lookup_inputs [get_ports {lookup_req_*}]
set lookup_outputs [get_ports {lookup_rsp_*}]
set_input_delay {*}$core_outside -max 360 $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set_output_delay {*}$core_outside -max 360 $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs

# Install interface, north edge
set install_inputs [get_ports -filter "direction == input" {install_*}]
set install_outputs [get_ports -filter "direction == output" {install_*}]
set_input_delay {*}$core_outside -max 500 $install_inputs
set_input_delay {*}$core_outside -min 0 $install_inputs
set_output_delay {*}$core_outside -max 500 $install_outputs
set_output_delay {*}$core_outside -min 0 $install_outputs

# AHB-Lite control port, north edge
set ahb_inputs [get_ports -filter "direction == input" {ahb_*}]
set ahb_outputs [get_ports -filter "direction == output" {ahb_*}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Resets, each synchronous to its own clock and sampled by one register
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -max [expr {$fabric_period / 2}] [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]

# Scan chains 0 to 14 on core_clk, chain 15 on fabric_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
# Give the scan ports a fifth of their clock's period outside the block,
# because no interface budget covers them.
set core_scan_budget [expr {$core_period / 5}]
set fabric_scan_budget [expr {$fabric_period / 5}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# Scan enable, where the flow leaves it free. It is timed on core_clk alone,
# and its paths into the fabric domain fall under the crossing bound.
if {$scan_en_free} {
    set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}
