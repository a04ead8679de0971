# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

set file $::env(REPORT_FILE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $file w]

# Count the outline and the cells
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr { double([$core dx]) * [$core dy] / $units / $units }]
set counts [dict create cells 0 flops 0 gates 0 buffers 0 slvt 0 taps 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
  if { [$master getType] == "BLOCK" } {
    dict incr counts macros
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match SDF* $name] } { dict incr counts flops }
  if { [string match ICG* $name] } { dict incr counts gates }
  if { [string match BUF* $name] } { dict incr counts buffers }
  if { [string match *_ASAP7_75t_SL $name] } { dict incr counts slvt }
}

puts $channel "Outline"
puts $channel [format "  die   %.3f x %.3f um" [expr { [$die dx] / double($units) }] [expr { [$die dy] / double($units) }]]
puts $channel [format "  core  %.3f x %.3f um, %.0f um2" \
  [expr { [$core dx] / double($units) }] [expr { [$core dy] / double($units) }] $core_area]
puts $channel [format "  cells %.0f um2, macros %.0f um2, utilization %.1f %%" \
  $cell_area $macro_area [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
puts $channel "Cells"
dict for {kind count} $counts {
  puts $channel [format "  %-8s %d" $kind $count]
}
puts $channel [format "  SLVT share %.1f %%" [expr { 100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells]) }]]
close $channel

# Report slack at both corners
puts "Writing $file"
foreach scene {slow fast} {
  set delay [expr { $scene == "slow" ? "max" : "min" }]
  set check [expr { $scene == "slow" ? "setup" : "hold" }]
  set channel [open $file a]
  puts $channel "\nWorst $check paths at the $scene corner"
  close $channel
  report_checks -path_delay $delay -scenes $scene -group_path_count 3 -format end >> $file
  report_worst_slack -$delay -digits 1 >> $file
  report_tns -$delay -digits 1 >> $file
}
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew capacitance fanout} \
  -format full_clock_expanded >> $file

# Check the constraints and the routing room
check_setup -verbose >> $file
set channel [open $file a]
puts $channel "\nRouting estimate"
close $channel
check_routability -report_file [file rootname $file]_congestion.rpt >> $file

# Estimate the static drop with the macros at their budgeted power
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# the values of the extraction rules are set for this session only.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 4e-3 }
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 2e-3 }
    fakeram7_256x32 { set_pdnsim_inst_power -inst [$inst getName] -power 1e-3 }
  }
}
utl::redirectFileAppendBegin $file
utl::report "\nStatic drop, supplies fed along the M9 straps"
analyze_power_grid -net VDD -corner slow -source_type STRAPS
analyze_power_grid -net VSS -corner slow -source_type STRAPS
utl::redirectFileEnd
