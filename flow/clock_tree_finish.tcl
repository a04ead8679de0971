# Clock tree finish

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/clock_tree.rpt
set report [open $report_file w]

proc tree_note { text } {
  puts "Clock tree: $text"
  puts $::clock_tree_report $text
}
set ::clock_tree_report $report

proc tree_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc tree_passes { inst } {
  set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  return [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
}

proc tree_inverts { inst } {
  return [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_inverter]
}

# Walk up through buffers and inverters to the gate or port at the head of a
# branch, counting the inversions on the way
proc tree_branch_head { net } {
  set inversions 0
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [list port:[$bterm getName] $inversions]
    }
    set driver [tree_driver $net]
    if { $driver == "" } {
      return [list none $inversions]
    }
    set inst [$driver getInst]
    if { ![tree_passes $inst] } {
      return [list inst:[$inst getName] $inversions]
    }
    if { [tree_inverts $inst] } {
      incr inversions
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "" || $net == "NULL" } {
      return [list none $inversions]
    }
  }
}

proc tree_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Index the register clock pins, macros left out
set ::tree_register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [[[$iterm getInst] getMaster] getType] != "BLOCK" } {
    dict set ::tree_register_pins $iterm 1
  }
}

proc tree_register_pin { iterm } {
  return [dict exists $::tree_register_pins $iterm]
}

# Return the name of a register's clock pin
proc tree_clock_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [tree_register_pin $iterm] } {
      return [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return ""
}

# Collect the leaf nets of the tree: driven by a buffer, inverter or clock
# gate and loaded by register clock pins
proc tree_leaves { } {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" && [$net getSigType] != "SIGNAL" } {
      continue
    }
    set driver [tree_driver $net]
    if { $driver == "" } {
      continue
    }
    set gated [expr { ![tree_passes [$driver getInst]] }]
    set sinks 0
    foreach iterm [$net getITerms] {
      incr sinks [tree_register_pin $iterm]
    }
    if { $sinks > 0 } {
      lappend leaves [list $net $driver $gated]
    }
  }
  return $leaves
}

# Connect the input of a buffer to a net
proc tree_feed { buffer net } {
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

proc tree_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Mean of the late and early rising arrival at a pin, in ps
proc tree_arrival { pin } {
  set pin [get_pins $pin]
  return [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
}

set leaves [tree_leaves]
tree_note "[llength $leaves] leaf nets"

# Measure the mean register arrival of each leaf and each clock
proc tree_means { leaves } {
  set leaf_mean [dict create]
  set clock_times [dict create]
  foreach leaf $leaves {
    lassign $leaf net driver gated
    set times {}
    foreach iterm [$net getITerms] {
      if { [tree_register_pin $iterm] } {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set time [tree_arrival $pin]
        lappend times $time
        set clock [get_full_name [lindex [get_property [get_pins $pin] clocks] 0]]
        dict lappend clock_times $clock $time
      }
    }
    if { [llength $times] > 0 } {
      dict set leaf_mean [$net getName] [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    }
  }
  set clock_mean [dict create]
  set clock_spread [dict create]
  dict for {clock times} $clock_times {
    dict set clock_mean $clock [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    dict set clock_spread $clock [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]
  }
  return [list $leaf_mean $clock_mean $clock_spread]
}

proc tree_report_means { leaves } {
  lassign [tree_means $leaves] leaf_mean clock_mean clock_spread
  dict for {clock mean} $clock_mean {
    tree_note "$clock: mean register arrival [format %.1f $mean] ps,\
      spread [format %.1f [dict get $clock_spread $clock]] ps"
  }
  return [list $leaf_mean $clock_mean]
}

lassign [tree_report_means $leaves] leaf_mean clock_mean

# Place an SRAM clock copy for a feed
# A copy that drives a repeater stands beside the feed's own driver, so
# that the feed net, which also drives registers, carries only a stub.
proc tree_place_copy { buffer feed anchor repeated } {
  set feed_driver [tree_driver $feed]
  if { $repeated && $feed_driver != "" } {
    set anchor [$feed_driver getInst]
  }
  $buffer setLocation {*}[$anchor getLocation]
}

# Hang each SRAM clock pin on the register tree
# A copy of the nearest leaf driver of the same clock, fed from that driver's
# input, clocks the macro at about the time of the registers around it.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name old_net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set pin_center [tree_center [$iterm getBBox]]
  set head [list port:$old_net_name 0]
  set old_net [$block findNet $old_net_name]
  foreach bterm [$old_net getBTerms] {
    set head [list port:[$bterm getName] 0]
  }

  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver gated
    if { $gated } {
      continue
    }
    set feed ""
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] } {
        set feed [$input getNet]
      }
    }
    if { $feed == "" || $feed == "NULL" } {
      continue
    }
    set distance [tree_distance $pin_center [tree_center [[$driver getInst] getBBox]]]
    if { $best != "" && $distance >= $best_distance } {
      continue
    }
    lassign [tree_branch_head $feed] feed_head inversions
    set leaf_inverts [tree_inverts [$driver getInst]]
    if { $feed_head != [lindex $head 0] || ($inversions + $leaf_inverts) % 2 != 0 } {
      continue
    }
    set best [list $driver $feed]
    set best_distance $distance
  }
  if { $best == "" } {
    error "no leaf of [lindex $head 0] found for $inst_name/$pin_name"
  }
  lassign $best driver feed

  # Place the copy beside the leaf driver
  # The long way to the macro pin then hangs on the copy's output, and the
  # feed net, which also drives registers, carries only a short stub.
  set name [string map {. _ / _} $inst_name]_clock
  set master [[$driver getInst] getMaster]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if { [$buffer_iterm isInputSignal] } {
      $buffer_iterm connect $feed
    } elseif { [$buffer_iterm isOutputSignal] } {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net

  # Repeat a long way near the macro pin
  # Most registers around the store banks sit behind clock gates, so the
  # nearest free leaf can lie 60 um or more from a macro's clock pin. A second
  # buffer of the largest size then drives the pin from close by, and the
  # copy drives only the wire to it.
  set slew_pins [list ${name}_buffer/A ${name}_buffer/Y $inst_name/$pin_name]
  set repeated [expr { $best_distance > $::env(SRAM_CLOCK_REPEAT_UM) * $units }]
  if { $repeated } {
    set repeater_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
    set repeater [odb::dbInst_create $block $repeater_master ${name}_repeater]
    $repeater setLocation {*}$pin_center
    $repeater setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${name}_pin_net]
    $pin_net setSigType CLOCK
    $iterm disconnect
    foreach repeater_iterm [$repeater getITerms] {
      if { [$repeater_iterm isInputSignal] } {
        $repeater_iterm connect $net
      } elseif { [$repeater_iterm isOutputSignal] } {
        $repeater_iterm connect $pin_net
      }
    }
    $iterm connect $pin_net
    lappend slew_pins ${name}_repeater/A ${name}_repeater/Y
    tree_note "$inst_name/$pin_name lies [format %.1f [expr { double($best_distance) / $units }]] um from its leaf,\
      repeated by ${name}_repeater"
  }

  # Try the leaf's feed and the two levels above it, each with the leaf's
  # buffer and with the largest buffer of the tree
  # A feed higher up clocks the macro earlier, but its load delays every
  # register below that net. The feed that keeps the register spread least
  # is taken, and of those within 2 ps, the one nearest the register mean.
  set pin $inst_name/$pin_name
  set clock [get_full_name [lindex [get_property [get_pins $pin] clocks] 0]]
  set feeds [list $feed]
  while { [llength $feeds] < 3 } {
    set upper [tree_driver [lindex $feeds end]]
    if { $upper == "" || ![tree_passes [$upper getInst]] || [tree_inverts [$upper getInst]] } {
      break
    }
    foreach upper_iterm [[$upper getInst] getITerms] {
      if { [$upper_iterm isInputSignal] && [$upper_iterm getNet] != "NULL" } {
        lappend feeds [$upper_iterm getNet]
      }
    }
  }
  set masters [list $master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]]
  set trials {}
  foreach candidate $feeds {
    foreach trial_master [lsort -unique $masters] {
      $buffer swapMaster $trial_master
      tree_feed $buffer $candidate
      tree_place_copy $buffer $candidate [$driver getInst] $repeated
      estimate_parasitics -placement
      lassign [tree_means $leaves] trial_leaves means spreads
      set gap [expr { [tree_arrival $pin] - [dict get $means $clock] }]
      set slew [tcl::mathfunc::max {*}[lmap slew_pin $slew_pins { get_property [get_pins $slew_pin] slew_max }]]
      lappend trials [list $candidate $trial_master [dict get $spreads $clock] $gap $slew]
    }
  }

  # Keep the trials within the clock slew aim, or else the one with least slew
  # A small buffer on the long wire to the macro pin gave 96 ps at SS, over
  # the clock path limit of the constraints. The copy's input counts too,
  # since a large copy at the end of a wide leaf net once read 62.6 ps there.
  set within {}
  foreach trial $trials {
    if { [lindex $trial 4] <= $::env(CLOCK_SLEW_AIM) } {
      lappend within $trial
    }
  }
  if { $within == {} } {
    set within [list [lindex [lsort -real -index 4 $trials] 0]]
  }
  set least [tcl::mathfunc::min {*}[lmap trial $within { lindex $trial 2 }]]
  set best ""
  foreach trial $within {
    lassign $trial candidate trial_master spread gap
    if { $spread <= $least + 2 && ($best == "" || abs($gap) < abs([lindex $best 3])) } {
      set best $trial
    }
  }
  lassign $best feed master spread gap slew
  $buffer swapMaster $master
  tree_feed $buffer $feed
  tree_place_copy $buffer $feed [$driver getInst] $repeated
  tree_note "$pin on [$master getName] ${name}_buffer, fed from [$feed getName],\
    [format %+.1f $gap] ps from the register mean, register spread [format %.1f $spread] ps,\
    slew [format %.1f $slew] ps"
}
global_connect

# Place the new clock buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again against the built tree
# Port delays then count from the mean clock arrival of the registers.
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_max_transition -clock_path $::env(CLOCK_SLEW_AIM) [all_clocks]
estimate_parasitics -placement

# Find the registers on port paths
# Registers are found forward from the inputs and back from the outputs,
# through logic only. Clock ports and scan_en, which reaches every flop, are
# left out, and a walk that reaches a clock pin through a clock gate stops.
set registers [dict create]
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] getType] != "BLOCK" } {
    dict set registers [$inst getName] 1
  }
}
set port_registers [dict create]
foreach direction {input output} {
  set frontier {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getIoType] != [string toupper $direction] || [$bterm getNet] == "NULL" } {
      continue
    }
    if { $name == "scan_en" || [get_property [get_ports $name] is_clock] } {
      continue
    }
    lappend frontier [$bterm getNet]
  }
  set seen [dict create]
  while { [llength $frontier] > 0 } {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if { $direction == "input" && ![$iterm isInputSignal] } {
        continue
      }
      if { $direction == "output" && ![$iterm isOutputSignal] } {
        continue
      }
      if { [tree_register_pin $iterm] || [[$inst getMaster] getType] == "BLOCK" } {
        continue
      }
      if { [dict exists $registers $inst_name] } {
        dict set port_registers $inst_name 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if { $next == "NULL" } {
          continue
        }
        if { ($direction == "input" && [$other isOutputSignal]) \
               || ($direction == "output" && [$other isInputSignal]) } {
          lappend frontier $next
        }
      }
    }
  }
}
tree_note "[dict size $port_registers] registers on port paths"

# Move port registers that lie far from the mean arrival of their clock
# Each goes to the nearby leaf of the same branch whose registers arrive
# closest to the mean. Leaves behind another gate are never taken.
set limit $::env(PORT_SKEW_LIMIT)
lassign [tree_report_means $leaves] leaf_mean clock_mean
set moved 0
set far 0
dict for {inst_name -} $port_registers {
  set inst [$block findInst $inst_name]
  set pin [tree_clock_pin $inst]
  if { $pin == "" } {
    continue
  }
  set clocks [get_property [get_pins $pin] clocks]
  if { [llength $clocks] == 0 } {
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set mean [dict get $clock_mean $clock]
  set offset [expr { [tree_arrival $pin] - $mean }]
  if { abs($offset) <= $limit } {
    continue
  }
  incr far
  set iterm [$inst findITerm [lindex [split $pin /] end]]
  set own_net [$iterm getNet]
  set own_head [tree_branch_head $own_net]
  set center [tree_center [$inst getBBox]]
  set best ""
  set best_gap [expr { abs($offset) }]
  foreach leaf $leaves {
    lassign $leaf net driver gated
    if { $net == $own_net || ![dict exists $leaf_mean [$net getName]] } {
      continue
    }
    if { [tree_distance $center [tree_center [[$driver getInst] getBBox]]] > 40 * $units } {
      continue
    }
    if { [tree_branch_head $net] != $own_head } {
      continue
    }
    set gap [expr { abs([dict get $leaf_mean [$net getName]] - $mean) }]
    if { $gap < $best_gap - 5 } {
      set best $net
      set best_gap $gap
    }
  }
  if { $best != "" } {
    $iterm disconnect
    $iterm connect $best
    incr moved
    tree_note "$inst_name: [format %+.1f $offset] ps from the mean, moved to [$best getName]"
  } else {
    tree_note "$inst_name: [format %+.1f $offset] ps from the mean, no better leaf near"
  }
}
tree_note "$far port registers over $limit ps from the mean, $moved moved"
estimate_parasitics -placement

# Measure the port registers again
lassign [tree_report_means $leaves] leaf_mean clock_mean
set worst 0.0
set worst_pin ""
dict for {inst_name -} $port_registers {
  set pin [tree_clock_pin [$block findInst $inst_name]]
  if { $pin == "" } {
    continue
  }
  set clocks [get_property [get_pins $pin] clocks]
  if { [llength $clocks] == 0 } {
    continue
  }
  set offset [expr { abs([tree_arrival $pin] - [dict get $clock_mean [get_full_name [lindex $clocks 0]]]) }]
  if { $offset > $worst } {
    set worst $offset
    set worst_pin $pin
  }
}
tree_note "port registers: largest offset from the mean [format %.1f $worst] ps, at $worst_pin"

# Report the scan enable tree
set enable_net [[$block findBTerm scan_en] getNet]
set frontier [list [list $enable_net 0]]
set depth 0
set widest 0
set enable_pins 0
while { [llength $frontier] > 0 } {
  lassign [lindex $frontier end] net level
  set frontier [lrange $frontier 0 end-1]
  set depth [expr { max($depth, $level) }]
  set widest [expr { max($widest, [llength [$net getITerms]]) }]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [tree_passes $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend frontier [list [$output getNet] [expr { $level + 1 }]]
        }
      }
    } else {
      incr enable_pins
    }
  }
}
tree_note "scan_en tree: $enable_pins pins, $depth buffer levels, widest net $widest pins"

# Repair setup, then hold at both corners with the margin
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the clocks and the slack
utl::redirectFileAppendBegin $report_file
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
foreach scene {slow fast} {
  puts "\nWorst paths at the $scene corner"
  report_checks -path_delay min_max -scenes $scene -group_path_count 3 -format end
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set pin $inst_name/$pin_name
  set clock [get_full_name [lindex [get_property [get_pins $pin] clocks] 0]]
  tree_note "$pin: arrival [format %.1f [tree_arrival $pin]] ps, register mean [format %.1f [dict get $clock_mean $clock]] ps"
}
close $report
