# Scan chain stitching

set block [ord::get_db_block]

# Chains of each clock domain
set chains_of_clock [dict create \
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} \
  fabric_clk {15}]

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc scan_signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Follow a clock pin back to its port through clock gates and buffers
proc scan_clock_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if { $driver == "" } {
      break
    }
    set inst [$driver getInst]
    set inputs [scan_signal_inputs $inst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return ""
}

# Find the scan flop that drives a data pin through buffers only
proc scan_source_flop { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [scan_driver $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match SDF* [[$inst getMaster] getName]] } {
      return $inst
    }
    set inputs [scan_signal_inputs $inst]
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Name the clock gate or port that a flop's clock comes from
proc scan_clock_group { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return port:[$bterm getName]
    }
    set driver [scan_driver $net]
    if { $driver == "" } {
      return none
    }
    set source [$driver getInst]
    if { [string match ICG* [[$source getMaster] getName]] } {
      return [$source getName]
    }
    set inputs [scan_signal_inputs $source]
    if { [llength $inputs] != 1 } {
      return none
    }
    set net [[lindex $inputs 0] getNet]
  }
  return none
}

proc scan_center { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Add a buffer at a port and return it
proc scan_port_buffer { block master name location } {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Sort the scan flops by clock domain
set flops [dict create]
set domain [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    error "scan flop [$inst getName] is already stitched"
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if { ![dict exists $chains_of_clock $clock] } {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend flops $clock $inst
  dict set domain $inst $clock
}

# Mark the first stage of each synchronizer, where no chain may end
set first_stages [dict create]
foreach clock [dict keys $flops] {
  foreach inst [dict get $flops $clock] {
    set source [scan_source_flop [$inst findITerm D]]
    if { $source != "" && [dict get $domain $source] != $clock } {
      dict set first_stages $inst 1
    }
  }
}
puts "Scan stitch: [dict size $first_stages] synchronizer first stages"

# Pick the buffer of the taps' flavour for the scan ports
set flavour R
foreach inst [$block getInsts] {
  if { [regexp {^TAPCELL_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour] } {
    break
  }
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]

# Extra wire that a hop to another clock gate counts as, in database units
# A hold buffer costs about as much area and delay as 10 um of scan wire.
set gate_change_cost [expr { 10 * [$block getDbUnitsPerMicron] }]
set gate_changes 0

# Cut each domain into strips by x, one per chain, in the order of the pins
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {clock chain_ids} $chains_of_clock {
  set members {}
  foreach inst [dict get $flops $clock] {
    lappend members [list $inst {*}[scan_center $inst]]
  }
  set members [lsort -integer -index 1 $members]
  set chain_ids [lsort -command {apply {{a b} {
    set block [ord::get_db_block]
    set xa [lindex [scan_center [$block findBTerm "scan_in\[$a\]"]] 0]
    set xb [lindex [scan_center [$block findBTerm "scan_in\[$b\]"]] 0]
    return [expr { $xa < $xb ? -1 : ($xa > $xb ? 1 : 0) }]
  }}} $chain_ids]

  set count [llength $members]
  set strips [llength $chain_ids]
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set chain [lindex $chain_ids $strip]
    set first [expr { $strip * $count / $strips }]
    set last [expr { ($strip + 1) * $count / $strips - 1 }]
    set strip_members [lrange $members $first $last]

    # Order the strip by nearest flop, starting next to the scan input
    # A hop between flops under different clock gates splits the clock
    # paths several levels up, so the derates leave it short of hold and it
    # takes a hold buffer. Such a hop is counted as GATE_CHANGE_COST of
    # extra wire, so that a chain finishes the flops of one gate nearby
    # before it moves on.
    set left {}
    foreach member $strip_members {
      lassign $member inst x y
      lappend left [list $inst $x $y [scan_clock_group $inst]]
    }
    lassign [scan_center [$block findBTerm "scan_in\[$chain\]"]] x y
    set group ""
    set order {}
    while { [llength $left] > 0 } {
      set best 0
      set best_cost -1
      set index 0
      foreach entry $left {
        lassign $entry - entry_x entry_y entry_group
        set cost [expr { abs($entry_x - $x) + abs($entry_y - $y) }]
        if { $group != "" && $entry_group != $group } {
          incr cost $gate_change_cost
        }
        if { $best_cost < 0 || $cost < $best_cost } {
          set best $index
          set best_cost $cost
        }
        incr index
      }
      lassign [lindex $left $best] inst x y group
      lappend order $inst
      set left [lreplace $left $best $best]
    }

    # End the chain on a flop that is no synchronizer first stage
    for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
      if { ![dict exists $first_stages [lindex $order $index]] } {
        break
      }
    }
    if { $index < 0 } {
      error "chain $chain holds only synchronizer first stages"
    }
    set tail [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]

    # Buffer the scan input and feed the first flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if { $in_net == "NULL" } {
      set in_net [odb::dbNet_create $block scan_in_${chain}_port]
      $scan_in connect $in_net
    }
    set in_buffer [scan_port_buffer $block $buffer_master scan_in_${chain}_buffer [scan_center $scan_in]]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
    [$in_buffer findITerm Y] connect $previous

    # Link each flop's QN to the next SI
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
        [$inst findITerm QN] connect $previous
      }
    }

    # Take the scan output off its tie cell and drive it through a buffer
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if { $tie_net != "NULL" } {
      set driver [scan_driver $tie_net]
      if { $driver != "" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tie_net
      }
    }
    set out_net [odb::dbNet_create $block scan_out_${chain}_port]
    $scan_out connect $out_net
    set out_buffer [scan_port_buffer $block $buffer_master scan_out_${chain}_buffer [scan_center $scan_out]]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net

    set previous_group ""
    set chain_changes 0
    foreach inst $order {
      set inst_group [scan_clock_group $inst]
      if { $previous_group != "" && $inst_group != $previous_group } {
        incr chain_changes
      }
      set previous_group $inst_group
    }
    incr gate_changes $chain_changes
    puts "Scan stitch: chain $chain on $clock, [llength $order] flops, $chain_changes clock gate changes,\
      [[lindex $order 0] getName] to [$tail getName]"
    puts $report "chain $chain clock $clock length [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
  }
}
close $report
puts "Scan stitch: $gate_changes clock gate changes along all chains"

# Buffer scan_en at its port, unless a port buffer is there already
set scan_en [$block findBTerm scan_en]
set enable_net [$scan_en getNet]
set enable_loads [$enable_net getITerms]
set first_load [lindex $enable_loads 0]
if { [llength $enable_loads] != 1 || ![string match BUF* [[[$first_load getInst] getMaster] getName]] } {
  set enable_buffer [scan_port_buffer $block $buffer_master scan_en_buffer [scan_center $scan_en]]
  set buffered_enable [odb::dbNet_create $block scan_en_buffered]
  foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $buffered_enable
  }
  [$enable_buffer findITerm A] connect $enable_net
  [$enable_buffer findITerm Y] connect $buffered_enable
  puts "Scan stitch: scan_en buffered at its port"
}

# Tie the new port buffers to the supplies
global_connect
