# ECO round on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] extraction.tcl]

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc eco_note { text } {
  puts "ECO: $text"
  puts $::eco_report $text
}
set ::eco_report $report

# Read the constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires and hand them to the timer
proc eco_extract { } {
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Take the sign-off parasitics where they belong to this layout, else extract
# Sign-off extracts the final DEF. Its files serve only when they are newer
# than the routed database and every net of it is in them.
set spef_dir $::env(ECO_SPEF_DIR)
set from_signoff 0
if { $spef_dir != "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef] \
       && [file mtime $spef_dir/SS.spef] > [file mtime $::env(ECO_INPUT)] } {
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
  utl::teeStringBegin
  report_parasitic_annotation
  set annotation [utl::teeStringEnd]
  if { [regexp {Found 0 unannotated drivers} $annotation] } {
    set from_signoff 1
  }
}
if { $from_signoff } {
  eco_note "parasitics from $spef_dir"
} else {
  eco_extract
  eco_note "parasitics extracted with [file tail $::env(RCX_RULES)]"
}

# Count what is left to fix
proc eco_misses { } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  return [list $setup $hold $slews $loads]
}
lassign [eco_misses] setup hold slews loads
eco_note [format "before: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup $hold $slews $loads]

# Copy the database through when nothing misses
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN, 0 ps unless given, are the slack
# that the round must reach.
set setup_target [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0 }]
set hold_target [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0 }]
if { $setup >= $setup_target && $hold >= $hold_target && $slews == 0 && $loads == 0 } {
  eco_note "nothing to fix, database copied through"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  close $report
  exit
}

# Record the pins of every signal net
proc eco_net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

remove_fillers
set before [eco_net_pins]
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Repair slew and load, then setup, then hold with the flow's margin
if { $slews > 0 || $loads > 0 } {
  repair_design
}
if { $setup < $setup_target } {
  repair_timing -setup -setup_margin $setup_target
}
repair_timing -hold -hold_margin [expr { max($hold_target, $::env(HOLD_SLACK_MARGIN)) }]

# Buffer the hold ends that the repair left, pin by pin
set buffers 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_target] {
  set pin [get_full_name [get_property $path endpoint]]
  incr buffers
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_pins $pin] \
    -buffer_name eco_hold_$buffers -net_name eco_hold_net_$buffers
  eco_note "hold buffer before $pin"
}

# Place the new and resized cells, with the others locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before_masters $name] \
         && [dict get $before_masters $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net whose pins changed or moved
set after [eco_net_pins]
set rewired 0
dict for {name places} $after {
  if { [dict exists $before $name] && [dict get $before $name] == $places } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rewired
}
eco_note "$rewired nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Judge the result on fresh parasitics
eco_extract
lassign [eco_misses] setup hold slews loads
eco_note [format "after: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup $hold $slews $loads]

write_db $::env(ECO_OUTPUT)
close $report
