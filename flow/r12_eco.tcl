# Revision 2 in metal on release 1.1's routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(R12_BASE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] extraction.tcl]

set block [ord::get_db_block]
set report [open $::env(R12_REPORT) w]

proc r12_note { text } {
  puts "R12: $text"
  puts $::r12_report $text
}
set ::r12_report $report

# Read the constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

# Read the edit list: instance, pin, net, function
set edits {}
set file [open $::env(R12_EDITS)]
gets $file header
while { [gets $file line] >= 0 } {
  if { [string trim $line] == "" } {
    continue
  }
  lassign [split $line ","] inst_name pin_name net_name
  lappend edits [list $inst_name $pin_name $net_name]
}
close $file
r12_note "[llength $edits] edits in [file tail $::env(R12_EDITS)]"

# Record the pins of every signal net
proc r12_net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

proc r12_cell_places { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $places
}

set before [r12_net_pins]
set cells_before [r12_cell_places]
global_route -start_incremental

# Rewire each pin, clearing dont_touch and moving spare inputs off their ties
set created 0
foreach edit $edits {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 901 "edit list names no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    utl::error FLW 902 "$inst_name has no pin $pin_name"
  }
  $inst setDoNotTouch 0
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    if { ![string match r12_* $net_name] } {
      utl::error FLW 903 "edit list names no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    incr created
  }
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
}
r12_note "$created nets created"

# Check that each new net has one driver and at least one load
foreach net [$block getNets] {
  if { ![string match r12_* [$net getName]] } {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers != 1 || $loads < 1 } {
    utl::error FLW 904 "[$net getName] has $drivers drivers and $loads loads"
  }
}

# Check that no cell was added, removed, moved or changed
if { [r12_cell_places] != $cells_before } {
  utl::error FLW 905 "the edits changed a cell"
}

# Take the wires off every net whose pins changed
set after [r12_net_pins]
set touched {}
dict for {name places} $after {
  if { [dict exists $before $name] && [dict get $before $name] == $places } {
    continue
  }
  lappend touched $name
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
r12_note "[llength $touched] nets to route: [lsort $touched]"

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_r12.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/r12_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Extract and report the new paths
set spef $::env(RESULTS_DIR)/r12.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
r12_note [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach pin {spare_g22_sdf_0/D u_ahb.ahb_hreadyout$_SDFF_PP1_/D u_ahb.ahb_hresp$_SDFF_PP0_/D \
               u_ahb.write_phase$_SDFF_PP0_/D u_ahb.ahb_hrdata[5]$_SDFFE_PP0P_/D \
               u_ahb.ahb_hrdata[1]$_SDFFE_PP0P_/D u_ahb.ahb_hrdata[0]$_SDFFE_PP0P_/D} {
  foreach kind {max min} {
    set path [lindex [find_timing_paths -to [get_pins [string map {[ \\[ ] \\]} $pin]] -path_delay $kind] 0]
    r12_note [format "%s %s slack %.1f ps" $pin $kind [get_property $path slack]]
  }
}

write_db $::env(R12_OUTPUT)
close $report
