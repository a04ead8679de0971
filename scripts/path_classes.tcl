# Worst paths by class

# Read the libraries and the layout
foreach library $::env(CLASSES_LIBERTY) {
  read_liberty $library
}
set platform $::env(CLASSES_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach lef $::env(CLASSES_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CLASSES_DEF)

proc read_parasitics { } {
  set spef $::env(CLASSES_SPEF)
  if { $spef == "" } {
    estimate_parasitics -placement
    return
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# Read the parasitics before the constraints and again after them
# Port delays count from the register nearest the mean clock arrival, which
# needs the wires. Once the constraints have asked for an arrival, the timer
# keeps each net's reduced model, and only a second reading brings in the
# port loads set after that.
# Estimate wires of a placed layout from the platform's layer values, with
# ideal clocks as the flow times it before the tree
set placed [expr { $::env(CLASSES_SPEF) == "" }]
if { $placed } {
  source $platform/setRC.tcl
}
read_parasitics
set ::clock_tree_built [expr { !$placed }]
set here [pwd]
cd $::env(CLASSES_ROOT)
source $::env(CLASSES_SDC)
cd $here
if { !$placed } {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_parasitics
puts "path_classes: $::env(CLASSES_MODE) at $::env(CLASSES_CORNER) loaded"

# Find the registers that take inputs or drive outputs through logic
# Clocks, scan_en and the scan ports are left out, since they reach every
# flop or only the chains.
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { [sta::is_clock [sta::get_port_pin $port]] || $name == "scan_en" || [string match scan_in* $name] } {
    continue
  }
  lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
  if { ![string match scan_out* [get_full_name $port]] } {
    lappend outputs $port
  }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  if { ![$pin is_top_level_port] } {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
puts "path_classes: [dict size $port_registers] port registers"

# Index the SRAM macros
set ::macro_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set ::macro_cells [$inst getName] 1
  }
}
if { [dict size $::macro_cells] == 0 } {
  error "no SRAM macro in $::env(CLASSES_DEF)"
}

# Class of a path from its start and end pins and clocks
# The first rule that matches wins.
proc path_class { start end start_clock end_clock } {
  set start_cell [file dirname $start]
  set end_cell [file dirname $end]
  set end_port [expr { [string first / $end] < 0 }]
  set handshake {^u_ahb\.u_(enable|flush|snapshot)\.|_sync\.}
  if { ($start_clock != "" && $end_clock != "" && $start_clock != $end_clock)
       || [regexp $handshake $start_cell] || [regexp $handshake $end_cell] } {
    return crossing
  }
  if { !$end_port && [file tail $end] == "ENA" } {
    return gate_enable
  }
  if { !$end_port && [regexp {^(SI|SE)$} [file tail $end]] } {
    return scan
  }
  if { !$end_port && [dict exists $::macro_cells $end_cell] } {
    if { [dict exists $::port_registers $start_cell] } {
      return port_to_sram
    }
    return into_sram
  }
  if { [dict exists $::macro_cells $start_cell] } {
    return sram_read
  }
  if { [string match lookup_rsp_* $end] || [regexp {^u_lookup\.(g_output\[\d+\]\.held|lookup_rsp_)} $end_cell] } {
    return lookup_rotate
  }
  set order_end {^u_engine\.(g_context\[\d+\]\.(state|run_allocated|free_todo)|free_(valid|base|size)_q)}
  set order_start {^u_engine\.(g_context\[\d+\]\.(index|size|state|valid|op|run_allocated|alloc_settled|free_todo)|age|free_(valid|base|size)_q|free_land_)|^u_allocator\.}
  if { [regexp $order_end $end_cell] && [regexp $order_start $start_cell] } {
    return order
  }
  if { [string match u_allocator.* $start_cell] || [string match u_allocator.* $end_cell] } {
    return allocator
  }
  if { [string match u_engine.u_compare.* $end_cell] } {
    return compare
  }
  if { [regexp {^u_(intake\.u_hash|engine\.u_rehash)\.} $end_cell] } {
    return hash
  }
  if { $end_port || [string first / $start] < 0 } {
    return port
  }
  return other
}

# Collect the worst path to every endpoint
# The path ends are read out before any other search, which frees them.
proc collect { side } {
  set rows {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    # Ideal clocks have no clock path, and the property would read through it
    set capture_pin [expr { $::placed ? "NULL" : [get_property $end endpoint_clock_pin] }]
    set buffers 0
    set buffer_delay 0.0
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $previous != "" && ![$pin is_top_level_port] && [regexp {^hold\d+$} [get_full_name [$pin instance]]]
           && [sta::pin_direction $pin] == "output" } {
        incr buffers
        set buffer_delay [expr { $buffer_delay + $arrival - $previous }]
      }
      set previous $arrival
    }
    lappend rows [list [$end check_role] [sta::time_sta_ui [$end slack]] [get_full_name $start] \
      [get_full_name [$end pin]] [expr { $start_clock == "NULL" ? "" : [get_full_name $start_clock] }] \
      [expr { $end_clock == "NULL" ? "" : [get_full_name $end_clock] }] [$start is_top_level_port] \
      [expr { $capture_pin == "NULL" ? "" : [get_full_name $capture_pin] }] \
      [sta::time_sta_ui [$end target_clk_delay]] [sta::time_sta_ui [$end data_arrival_time]] \
      [sta::time_sta_ui [$end data_required_time]] [sta::time_sta_ui [$end margin]] $buffers $buffer_delay]
  }
  return $rows
}

proc mean_arrival { pin } {
  expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }
}

# Write each endpoint with its class, clock arrivals and hold buffers
# Times in ps. Launch and capture are the clock arrivals that the check takes,
# early and late, so their difference holds the derates too. Skew is the
# difference of the mean arrivals at the two clock pins, as the clock report
# counts latency. The data delay runs from the launch arrival to the end pin,
# and the hold buffer delay is the cell delay of hold* instances on the path.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set output [open $::env(CLASSES_OUT) w]
puts $output [join {side role slack_ps class startpoint endpoint start_clock end_clock launch_ps capture_ps skew_ps
  data_ps required_ps check_ps hold_buffers hold_buffer_ps} \t]
foreach side {max min} {
  set rows [collect $side]
  set worst ""
  foreach row $rows {
    lassign $row role slack start end start_clock end_clock from_port capture_pin capture arrival required check \
      buffers buffer_delay
    set launch ""
    set data ""
    set skew ""
    set start_cell [file dirname $start]
    if { !$from_port && $start_clock != "" && [dict exists $clock_pins $start_cell] } {
      set launch_pin [dict get $clock_pins $start_cell]
      set launch [get_property $launch_pin arrival_${side}_rise]
      set data [format %.3f [expr { $arrival - $launch }]]
      set launch [format %.3f $launch]
      set capture_cell [file dirname $capture_pin]
      if { [dict exists $clock_pins $capture_cell] } {
        set skew [format %.3f [expr { [mean_arrival [dict get $clock_pins $capture_cell]] - [mean_arrival $launch_pin] }]]
      }
    }
    set class [path_class $start $end $start_clock $end_clock]
    puts $output [join [list $side $role [format %.3f $slack] $class $start $end $start_clock $end_clock $launch \
      [format %.3f $capture] $skew $data [format %.3f $required] [format %.3f $check] $buffers \
      [format %.3f $buffer_delay]] \t]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  puts "path_classes: $side, [llength $rows] endpoints, worst slack [format %.1f $worst] ps,\
    timer [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] ps"
}
close $output
puts "path_classes: DONE"
