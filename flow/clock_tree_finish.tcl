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

# SRAM clock targets and windows
proc sram_clock_config { path } {
  set config [dict create]
  set file [open $path]
  set number 0
  while { [gets $file line] >= 0 } {
    incr number
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    if { [llength $line] != 6 } {
      error "$path line $number: expected macro, target and four window edges"
    }
    lassign $line macro target ff_early ff_late ss_early ss_late
    foreach value [lrange $line 1 end] {
      if { ![string is double -strict $value] } {
        error "$path line $number: $value is not a number"
      }
    }
    dict set config $macro [list $target $ff_early $ff_late $ss_early $ss_late]
  }
  close $file
  return $config
}
set ::sram_clock_targets [sram_clock_config $::env(SRAM_CLOCK_CONFIG)]

# Register clock pins of each clock, macros left out
set ::tree_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] > 0 } {
    dict lappend ::tree_clock_pins [get_full_name [lindex $clocks 0]] $pin
  }
}

# Mean register arrival at the slow corner (late) and the fast corner
# (early), and the spread of the registers' mean arrivals
proc tree_corner_means { clock } {
  set late 0.0
  set early 0.0
  set low 1e9
  set high -1e9
  set pins [dict get $::tree_clock_pins $clock]
  foreach pin $pins {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    set late [expr { $late + $max }]
    set early [expr { $early + $min }]
    set mid [expr { ($max + $min) / 2.0 }]
    set low [expr { min($low, $mid) }]
    set high [expr { max($high, $mid) }]
  }
  set count [llength $pins]
  return [list [expr { $late / $count }] [expr { $early / $count }] [expr { $high - $low }]]
}

# Take down an SRAM clock hook and build it again
# The copy of a tree buffer takes the feed, an optional chain of the
# smallest tree buffer near the pins adds a fine delay, and a repeater
# drives the pin when the copy stands far from it or a chain stands before it. Where one entry
# of the settings holds several macros (a bank), they share the copy and the
# chain, and each macro has a repeater of its own beside its pin.
proc sram_clock_clear { name members } {
  set block [ord::get_db_block]
  foreach member $members {
    [lindex $member 0] disconnect
  }
  foreach suffix {buffer chain_0 chain_1 chain_2 repeater repeater_0 repeater_1 repeater_2 repeater_3} {
    set inst [$block findInst ${name}_$suffix]
    if { $inst != "NULL" } {
      odb::dbInst_destroy $inst
    }
  }
  foreach suffix {net chain_net_0 chain_net_1 chain_net_2 pin_net pin_net_0 pin_net_1 pin_net_2 pin_net_3} {
    set net [$block findNet ${name}_$suffix]
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }
}

proc sram_clock_stage { block master inst_name location input output } {
  set inst [odb::dbInst_create $block $master $inst_name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output
    }
  }
}

proc sram_clock_net { block name } {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc sram_clock_build { name members feed anchor copy_master chain repeater_master pin_center } {
  set block [ord::get_db_block]
  sram_clock_clear $name $members
  set net [sram_clock_net $block ${name}_net]
  sram_clock_stage $block $copy_master ${name}_buffer [$anchor getLocation] $feed $net
  set slew_pins [list ${name}_buffer/A ${name}_buffer/Y]
  set chain_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  for { set index 0 } { $index < $chain } { incr index } {
    set next [sram_clock_net $block ${name}_chain_net_$index]
    sram_clock_stage $block $chain_master ${name}_chain_$index $pin_center $net $next
    lappend slew_pins ${name}_chain_$index/A ${name}_chain_$index/Y
    set net $next
  }
  if { [llength $members] > 1 } {
    set index 0
    foreach member $members {
      lassign $member iterm pin member_center
      set next [sram_clock_net $block ${name}_pin_net_$index]
      sram_clock_stage $block $repeater_master ${name}_repeater_$index $member_center $net $next
      lappend slew_pins ${name}_repeater_$index/A ${name}_repeater_$index/Y $pin
      $iterm connect $next
      incr index
    }
    return $slew_pins
  }
  lassign [lindex $members 0] iterm pin
  if { $repeater_master != "" } {
    set next [sram_clock_net $block ${name}_pin_net]
    sram_clock_stage $block $repeater_master ${name}_repeater $pin_center $net $next
    lappend slew_pins ${name}_repeater/A ${name}_repeater/Y
    set net $next
  }
  $iterm connect $net
  lappend slew_pins $pin
  return $slew_pins
}

# Read a built hook: offsets from the register mean at the slow corner
# (late) and the fast corner (early), register spread, worst slew and the
# latest macro at the fast corner. A bank reads the mean of its macros.
proc sram_clock_read { pins clock slew_pins } {
  estimate_parasitics -placement
  lassign [tree_corner_means $clock] late early spread
  set slow 0.0
  set fast 0.0
  set latest ""
  foreach pin $pins {
    set sta_pin [get_pins $pin]
    set slow [expr { $slow + [get_property $sta_pin arrival_max_rise] - $late }]
    set offset [expr { [get_property $sta_pin arrival_min_rise] - $early }]
    set fast [expr { $fast + $offset }]
    if { $latest == "" || $offset > $latest } {
      set latest $offset
    }
  }
  set slow [expr { $slow / [llength $pins] }]
  set fast [expr { $fast / [llength $pins] }]
  set slew [tcl::mathfunc::max {*}[lmap slew_pin $slew_pins { get_property [get_pins $slew_pin] slew_max }]]
  return [list $slow $fast $spread $slew $latest]
}

# Build one trial and read it
proc sram_clock_trial { level copy_master chain repeater_size } {
  upvar 1 name name members members pins pins levels levels pin_center pin_center clock clock units units trials trials
  lassign [lindex $levels $level] feed anchor
  # A copy on a higher level stands beside that level's driver, so the
  # long way to the macro hangs on the copy and the shared net keeps a stub
  set feed_driver [tree_driver $feed]
  if { $level > 0 && $feed_driver != "" } {
    set anchor [$feed_driver getInst]
  }
  # A chain buffer is the smallest tree buffer and gives the macro pin about
  # 70 ps of slew, over the aim, so a chained build always ends in a repeater
  set repeater_master ""
  if { [llength $members] > 1 || $chain > 0 \
         || [tree_distance $pin_center [tree_center [$anchor getBBox]]] > $::env(SRAM_CLOCK_REPEAT_UM) * $units } {
    set repeater_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) $repeater_size]]
  }
  set slew_pins [sram_clock_build $name $members $feed $anchor $copy_master $chain $repeater_master $pin_center]
  set reading [sram_clock_read $pins $clock $slew_pins]
  set trial [list $level $copy_master $chain $repeater_size [expr { $repeater_master != "" }] {*}$reading]
  lappend trials $trial
  return $trial
}

# Hang each SRAM clock pin on the register tree at its target
# The nearest free leaf of the same clock gives the branch. The hook climbs
# that branch to the lowest level whose fastest build reaches the target at
# the fast corner, then tries each copy size with up to two chain buffers at
# that level and the levels beside it, and keeps the trial nearest the
# target among those within the clock slew aim and within 2 ps of the least
# register spread.
# Group the pins by the entries of the settings, each a macro or a bank
set ::sram_clock_groups [dict create]
set ::sram_clock_entry [dict create]
foreach entry $::sram_clock_pins {
  set inst_name [lindex $entry 0]
  set key ""
  foreach candidate [dict keys $::sram_clock_targets] {
    if { $inst_name eq $candidate || [string match $candidate.* $inst_name] } {
      set key $candidate
    }
  }
  if { $key == "" } {
    error "no SRAM clock target for $inst_name in $::env(SRAM_CLOCK_CONFIG)"
  }
  dict lappend ::sram_clock_groups $key $entry
  dict set ::sram_clock_entry $inst_name $key
}
foreach key [dict keys $::sram_clock_targets] {
  if { ![dict exists $::sram_clock_groups $key] } {
    error "$::env(SRAM_CLOCK_CONFIG) names $key, which holds no SRAM clock pin"
  }
}

dict for {inst_name group_entries} $::sram_clock_groups {
  lassign [lindex $group_entries 0] - - old_net_name
  lassign [dict get $::sram_clock_targets $inst_name] target ff_early ff_late ss_early ss_late
  set members {}
  set pins {}
  set center_x 0.0
  set center_y 0.0
  foreach entry $group_entries {
    lassign $entry member_name pin_name
    set iterm [[$block findInst $member_name] findITerm $pin_name]
    set member_center [tree_center [$iterm getBBox]]
    lappend members [list $iterm $member_name/$pin_name $member_center]
    lappend pins $member_name/$pin_name
    set center_x [expr { $center_x + [lindex $member_center 0] }]
    set center_y [expr { $center_y + [lindex $member_center 1] }]
  }
  set pin_center [list [expr { round($center_x / [llength $members]) }] [expr { round($center_y / [llength $members]) }]]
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

  # The branch above the leaf, level 1 being the leaf's own feed
  # Only buffers pass, so the macro never hangs behind a gate or an inverter.
  set levels [list [list $feed [$driver getInst]]]
  while { 1 } {
    set upper [tree_driver [lindex $levels end 0]]
    if { $upper == "" || ![tree_passes [$upper getInst]] || [tree_inverts [$upper getInst]] } {
      break
    }
    set above ""
    foreach upper_iterm [[$upper getInst] getITerms] {
      if { [$upper_iterm isInputSignal] && [$upper_iterm getNet] != "NULL" } {
        set above [$upper_iterm getNet]
      }
    }
    if { $above == "" } {
      break
    }
    lappend levels [list $above [$upper getInst]]
  }

  set name [string map {. _ / _} $inst_name]_clock
  set pin [join $pins ", "]
  # The macro pin is off its net, so the clock comes from the leaf's registers
  set clock ""
  foreach leaf $leaves {
    if { [lindex $leaf 1] != $driver } {
      continue
    }
    foreach leaf_iterm [[lindex $leaf 0] getITerms] {
      if { $clock == "" && [tree_register_pin $leaf_iterm] } {
        set register_pin [[$leaf_iterm getInst] getName]/[[$leaf_iterm getMTerm] getName]
        set clock [get_full_name [lindex [get_property [get_pins $register_pin] clocks] 0]]
      }
    }
  }
  set masters [lmap master $::env(CTS_BUF_LIST) { [ord::get_db] findMaster $master }]
  set largest [expr { [llength $masters] - 1 }]
  set trials {}

  # The hook reads placement wires before hold repair; the routed layout
  # reads the fast corner earlier and the slow corner later by the shifts
  # of the settings, so the hook aims its own reading off by them
  set aim [expr { $target - $::env(SRAM_CLOCK_FAST_SHIFT) }]
  set slow_early [expr { $ss_early - $::env(SRAM_CLOCK_SLOW_SHIFT) }]
  set slow_late [expr { $ss_late - $::env(SRAM_CLOCK_SLOW_SHIFT) }]

  # Fastest build on each level, up to the first that reaches the aim
  set base [expr { [llength $levels] - 1 }]
  for { set level 0 } { $level < [llength $levels] } { incr level } {
    set trial [sram_clock_trial $level [lindex $masters end] 0 $largest]
    if { [lindex $trial 6] <= $aim } {
      set base $level
      break
    }
  }

  # Each copy size, chain length and repeater size on that level and the
  # ones beside it
  foreach level [list [expr { $base - 1 }] $base [expr { $base + 1 }]] {
    if { $level < 0 || $level >= [llength $levels] } {
      continue
    }
    foreach copy_master $masters {
      foreach chain {0 1 2} {
        set trial [sram_clock_trial $level $copy_master $chain $largest]
        if { ![lindex $trial 4] } {
          continue
        }
        for { set size 0 } { $size < $largest } { incr size } {
          sram_clock_trial $level $copy_master $chain $size
        }
      }
    }
  }

  # Keep the trials within the slew aim and the slow corner's window, or
  # else the one with least slew
  set within {}
  foreach trial $trials {
    lassign $trial level copy_master chain size repeated slow fast spread slew
    if { $slew <= $::env(CLOCK_SLEW_AIM) && $slow >= $slow_early && $slow <= $slow_late } {
      lappend within $trial
    }
  }
  if { $within == {} } {
    set within [list [lindex [lsort -real -index 8 $trials] 0]]
  }
  set least [tcl::mathfunc::min {*}[lmap trial $within { lindex $trial 7 }]]
  set chosen ""
  foreach trial $within {
    if { [lindex $trial 7] > $least + 2 } {
      continue
    }
    set miss [expr { abs([lindex $trial 6] - $aim) }]
    if { $chosen == "" || $miss < abs([lindex $chosen 6] - $aim) - 0.05 } {
      set chosen $trial
    }
  }

  # Spend some of the aim on smaller buffers in a bank, whose repeaters
  # each drive one macro clock pin on every cycle. The bank's macros arrive
  # a few ps apart and the routed shift varies by bank, so a cheaper build
  # must keep its latest macro SRAM_CLOCK_BANK_EDGE inside the late FF edge.
  if { [llength $members] > 1 } {
    set limit [expr { abs([lindex $chosen 6] - $aim) + $::env(SRAM_CLOCK_BANK_SLACK) }]
    set latest_allowed [expr { $ff_late - $::env(SRAM_CLOCK_FAST_SHIFT) - $::env(SRAM_CLOCK_BANK_EDGE) }]
    set chosen_cost ""
    foreach trial $within {
      lassign $trial level copy_master chain size
      if { [lindex $trial 7] > $least + 2 || abs([lindex $trial 6] - $aim) > $limit
           || [lindex $trial 9] > $latest_allowed } {
        continue
      }
      set cost [expr { [llength $members] * $size + [lsearch $masters $copy_master] + $chain }]
      if { $chosen_cost == "" || $cost < $chosen_cost } {
        set chosen $trial
        set chosen_cost $cost
      }
    }
  }
  foreach trial $trials {
    lassign $trial level copy_master chain size repeated slow fast spread slew
    puts $::clock_tree_report "  trial $pin: level [expr { $level + 1 }], [$copy_master getName] copy, chain $chain,\
      [expr { $repeated ? "[lindex $::env(CTS_BUF_LIST) $size] repeater" : "no repeater" }],\
      slow [format %+.1f $slow] fast [format %+.1f $fast] ps, spread [format %.1f $spread], slew [format %.1f $slew]"
  }
  lassign $chosen level copy_master chain size
  set count [llength $trials]
  lassign [sram_clock_trial $level $copy_master $chain $size] level copy_master chain size repeated slow fast spread slew
  set within_window [expr { $fast >= $aim - ($target - $ff_early) && $fast <= $aim + ($ff_late - $target) \
    ? "within" : "OUTSIDE" }]
  tree_note "$pin on level [expr { $level + 1 }] of [llength $levels] from [[lindex $levels $level 0] getName],\
    [$copy_master getName] copy, $chain chain buffers,\
    [expr { $repeated ? "[lindex $::env(CTS_BUF_LIST) $size] repeater" : "no repeater" }]:\
    fast [format %+.1f $fast] ps against aim [format %+.1f $aim] (target [format %+.1f $target], $within_window\
    the window shifted), slow [format %+.1f $slow] ps (window [format %+.1f $slow_early] to [format %+.1f $slow_late]\
    shifted), register spread [format %.1f $spread] ps, slew [format %.1f $slew] ps, $count trials"
  if { [llength $members] > 1 } {
    lassign [tree_corner_means $clock] late early
    foreach member_pin $pins {
      set sta_pin [get_pins $member_pin]
      tree_note "  $member_pin: fast [format %+.1f [expr { [get_property $sta_pin arrival_min_rise] - $early }]] ps,\
        slow [format %+.1f [expr { [get_property $sta_pin arrival_max_rise] - $late }]] ps"
    }
  }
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

# SRAM clock arrivals after repair, against their targets
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set pin $inst_name/$pin_name
  set clock [get_full_name [lindex [get_property [get_pins $pin] clocks] 0]]
  lassign [tree_corner_means $clock] late early
  lassign [dict get $::sram_clock_targets [dict get $::sram_clock_entry $inst_name]] target
  tree_note "$pin after repair: fast [format %+.1f [expr { [get_property [get_pins $pin] arrival_min_rise] - $early }]] ps\
    against target [format %+.1f $target], slow [format %+.1f [expr { [get_property [get_pins $pin] arrival_max_rise] - $late }]] ps"
}
close $report
