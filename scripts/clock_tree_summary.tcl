# Clock tree summary

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc fail { message } {
  puts "clock_tree_summary: FAIL, $message"
  exit 1
}

set input [setting SUMMARY_INPUT ""]
set platform [setting SUMMARY_PLATFORM $root/build/platform/asap7]
set corner [setting SUMMARY_CORNER SS]
set sdc [setting SUMMARY_SDC $root/constraints/func.sdc]
set spef [setting SUMMARY_SPEF ""]
set wire_layer [setting SUMMARY_WIRE_LAYER M5]
foreach name {input platform sdc spef} {
  if { [set $name] != "" } {
    set $name [file normalize [set $name]]
  }
}
if { $input == "" || ![file exists $input] } {
  fail "no database or DEF at '$input' (set SUMMARY_INPUT)"
}
if { ![file isdirectory $platform] } {
  fail "no platform at $platform (set SUMMARY_PLATFORM)"
}

# Read the libraries of one corner, every flavour
puts "clock_tree_summary: $input at $corner"
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*]]
    if { [llength $found] == 0 } {
      fail "no $group $flavour library for $corner in $platform"
    }
    read_liberty [lindex $found 0]
  }
}

# Masters of the components of a DEF
proc def_masters { path } {
  set masters [dict create]
  set inside 0
  set handle [open $path]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*END\s+COMPONENTS} $line] } {
      break
    }
    if { $inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master] } {
      dict set masters $master 1
    } elseif { [regexp {^\s*COMPONENTS\s+\d+} $line] } {
      set inside 1
    }
  }
  close $handle
  return [lsort [dict keys $masters]]
}

# Read the Liberty of one macro master
proc read_macro_liberty { master } {
  set library $::platform/lib/NLDM/$master.lib
  if { ![file exists $library] } {
    fail "no Liberty for the macro $master: $library"
  }
  read_liberty $library
}

# Read the layout and the views of each master with a LEF of its own
# A database names its macros only once it is read, so their Liberty
# follows it there.
if { [file extension $input] == ".odb" } {
  read_db $input
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend blocks [[$inst getMaster] getName]
    }
  }
  foreach master [lsort -unique $blocks] {
    read_macro_liberty $master
  }
} else {
  set masters [def_masters $input]
  set own {}
  foreach master $masters {
    if { [file exists $platform/lef/$master.lef] } {
      lappend own $master
      read_macro_liberty $master
    }
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
  }
  foreach master $own {
    read_lef $platform/lef/$master.lef
  }
  foreach master $masters {
    if { [[ord::get_db] findMaster $master] == "NULL" } {
      fail "no LEF for $master in $platform/lef"
    }
  }
  read_def $input
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macro_count 0
foreach inst [$block getInsts] {
  incr macro_count [[$inst getMaster] isBlock]
}

# Read the constraints against a built tree
set ::clock_tree_built 1
cd $root
source $sdc
set_propagated_clock [all_clocks]

# Take sign-off parasitics, or estimate them from placement as the flow does
if { $spef != "" } {
  read_spef $spef
  set parasitics "parasitics of $spef"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $wire_layer
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement, clock wires as $wire_layer"
}
puts "clock_tree_summary: $parasitics"

# Index the clock pins of registers and macros
set sink_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sink_pins [sta::sta_to_db_pin $pin] $pin
}

proc pin_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Mean of the late and early rising arrival, in ps
proc arrival { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    return ""
  }
  return [expr { ($late + $early) / 2.0 }]
}

proc point_of_iterm { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { $found } {
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc net_points { net } {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [point_of_iterm $iterm]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if { $found } {
      lappend points [list $x $y]
    }
  }
  return $points
}

# Add up the centre lines of a routed wire, in database units
# Walk the paths of the wire rather than call its getLength, because
# OpenROAD hands that 64-bit result to Tcl as a pointer. Vias and the
# patches of a routed DEF add no length.
proc wire_length { wire } {
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $paths $wire
  set total 0
  while { [odb::dbWirePathItr_getNextPath $paths $path] } {
    while { [odb::dbWirePathItr_getNextShape $paths $piece] } {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if { ![odb::dbShape_isVia $shape] } {
        incr total [odb::dbShape_getLength $shape]
      }
    }
  }
  odb::delete_dbWirePathShape $piece
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $total
}

# Length of a net in database units: routed where it has wires, else the
# rectilinear spanning tree of its pins
proc net_length { net } {
  set wire [$net getWire]
  if { $wire != "NULL" && $wire != "" } {
    return [list routed [wire_length $wire]]
  }
  set points [net_points $net]
  set count [llength $points]
  if { $count < 2 } {
    return [list estimated 0]
  }
  if { $count > 1000 } {
    fail "net [$net getName] has $count pins, too many for a built tree"
  }
  set distance [lrepeat $count Inf]
  set done [lrepeat $count 0]
  lset distance 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if { ![lindex $done $index] && ($best < 0 || [lindex $distance $index] < [lindex $distance $best]) } {
        set best $index
      }
    }
    lset done $best 1
    set total [expr { $total + [lindex $distance $best] }]
    lassign [lindex $points $best] x y
    for {set index 0} {$index < $count} {incr index} {
      if { [lindex $done $index] } {
        continue
      }
      lassign [lindex $points $index] other_x other_y
      set length [expr { abs($x - $other_x) + abs($y - $other_y) }]
      if { $length < [lindex $distance $index] } {
        lset distance $index $length
      }
    }
  }
  return [list estimated [expr { int($total) }]]
}

# Buffer, inverter or gate, by the library cell
set ::cell_kinds [dict create]
proc cell_kind { master } {
  set name [$master getName]
  if { ![dict exists $::cell_kinds $name] } {
    set cell [lindex [get_lib_cells */$name] 0]
    set kind gate
    if { $cell != "" && [get_property $cell is_buffer] } {
      set kind buffer
    } elseif { $cell != "" && [get_property $cell is_inverter] } {
      set kind inverter
    }
    dict set ::cell_kinds $name $kind
  }
  return [dict get $::cell_kinds $name]
}

proc micron { value } {
  return [format %.1f [expr { double($value) / $::units }]]
}

proc stats { values } {
  if { [llength $values] == 0 } {
    return [list 0 0 0]
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr { double($sum) / [llength $values] }] \
            [tcl::mathfunc::max {*}$values]]
}

# Mean distance of points from their centroid, in database units
proc spread { points } {
  set count [llength $points]
  set x_sum 0.0
  set y_sum 0.0
  foreach point $points {
    set x_sum [expr { $x_sum + [lindex $point 0] }]
    set y_sum [expr { $y_sum + [lindex $point 1] }]
  }
  set x_mean [expr { $x_sum / $count }]
  set y_mean [expr { $y_sum / $count }]
  set total 0.0
  foreach point $points {
    set total [expr { $total + abs([lindex $point 0] - $x_mean) + abs([lindex $point 1] - $y_mean) }]
  }
  return [expr { $total / $count }]
}

# Walk each clock from its port through buffers, inverters and gates
set faults 0
set clocks 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set frontier {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
      lappend frontier [list [$bterm getNet] 0 port:[$bterm getName] ""]
    }
  }
  if { [llength $frontier] == 0 } {
    puts "$clock_name: no port drives it, passed by"
    continue
  }
  incr clocks
  puts "\nClock $clock_name from port [string range [lindex $frontier 0 2] 5 end]"

  set seen [dict create]
  set level_cells [dict create]
  set level_wire [dict create]
  set level_outputs [dict create]
  set gate_inputs [dict create]
  set wire_kinds [dict create routed 0 estimated 0]
  set trunk_wire 0
  set leaf_wire 0
  set registers {}
  set macros {}
  set leaves {}
  set tree_nets {}
  set root_point ""
  while { [llength $frontier] > 0 } {
    lassign [lindex $frontier 0] net level driver gate
    set frontier [lrange $frontier 1 end]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    if { $root_point == "" } {
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        set root_point [list $x $y]
      }
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $sink_pins $iterm] } {
        incr sinks
        set kind [expr { [[$inst getMaster] getType] == "BLOCK" ? "macros" : "registers" }]
        lappend $kind [list [dict get $sink_pins $iterm] $level $driver [point_of_iterm $iterm] [pin_name $iterm] $gate]
        continue
      }
      if { [[$inst getMaster] getType] == "BLOCK" } {
        continue
      }
      dict lappend level_cells [expr { $level + 1 }] [[$inst getMaster] getName]
      set passed $gate
      if { [cell_kind [$inst getMaster]] == "gate" } {
        set passed [$inst getName]
        dict set gate_inputs $passed [list [expr { $level + 1 }] [pin_name $iterm]]
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend frontier [list [$output getNet] [expr { $level + 1 }] $inst $passed]
          dict lappend level_outputs [expr { $level + 1 }] $output
        }
      }
    }
    lappend tree_nets [list $net $level $sinks]
    if { $sinks > 0 && $level > 0 } {
      lappend leaves [list $driver $sinks]
    }
  }

  # Refuse a clock without a tree
  if { [llength $registers] == 0 } {
    puts "  FAIL $clock_name reaches no register"
    incr faults
    continue
  }
  set bare [llength [lsearch -all -index 1 [concat $registers $macros] 0]]
  if { $bare > 0 } {
    puts "  FAIL $bare clock pins hang on the port net with no tree cell before them"
    incr faults
    continue
  }
  if { [dict size $level_cells] == 0 } {
    puts "  FAIL no buffer, inverter or gate lies on the clock"
    incr faults
    continue
  }

  # Wire by level, trunk and leaf nets
  foreach entry $tree_nets {
    lassign $entry net level sinks
    lassign [net_length $net] kind length
    dict incr wire_kinds $kind
    dict incr level_wire $level $length
    if { $sinks > 0 } {
      incr leaf_wire $length
    } else {
      incr trunk_wire $length
    }
  }

  # Register arrivals
  set times {}
  set depth_times [dict create]
  set group_times [dict create]
  set group_depths [dict create]
  set gate_times [dict create]
  set gate_depths [dict create]
  set gate_points [dict create]
  set stopped 0
  foreach register $registers {
    lassign $register pin depth driver point name gate
    set time [arrival $pin]
    if { $time == "" } {
      incr stopped
      continue
    }
    lappend times $time
    dict lappend depth_times $depth $time
    set group [expr { $gate != "" ? "behind a clock gate" : "on buffers alone" }]
    dict lappend group_times $group $time
    dict lappend group_depths $group $depth
    if { $gate != "" } {
      dict lappend gate_times $gate $time
      dict lappend gate_depths $gate $depth
      dict lappend gate_points $gate $point
    }
  }
  if { $stopped > 0 } {
    puts "  FAIL $stopped register clock pins have no arrival"
    incr faults
  }
  if { [llength $times] == 0 } {
    continue
  }
  lassign [stats $times] earliest mean latest
  puts [format "  %d registers, %d macros, arrival at %s: min %.1f, mean %.1f, max %.1f, skew %.1f ps" \
          [llength $registers] [llength $macros] $corner $earliest $mean $latest [expr { $latest - $earliest }]]

  dict for {group found} $group_times {
    lassign [stats [dict get $group_depths $group]] shallow - deep
    puts [format "  %d registers %s: depth %d to %d, mean arrival %.1f ps" \
            [llength $found] $group $shallow $deep [lindex [stats $found] 1]]
  }

  # Sink depth, counted in cells from the port
  puts "  depth  registers  mean arrival"
  foreach depth [lsort -integer [dict keys $depth_times]] {
    set found [dict get $depth_times $depth]
    puts [format "  %5d  %9d  %12.1f" $depth [llength $found] [lindex [stats $found] 1]]
  }

  # Cells and wire by level
  puts "  level  cells  out arrival  wire um  cell types"
  set levels [lsort -integer -unique [concat [dict keys $level_cells] [dict keys $level_wire]]]
  foreach level $levels {
    set masters {}
    set count 0
    if { [dict exists $level_cells $level] } {
      set names [dict get $level_cells $level]
      set count [llength $names]
      foreach master [lsort -unique $names] {
        lappend masters "$master [llength [lsearch -all -exact $names $master]]"
      }
    }
    set wire [expr { [dict exists $level_wire $level] ? [dict get $level_wire $level] : 0 }]
    set out_times {}
    if { [dict exists $level_outputs $level] } {
      foreach output [dict get $level_outputs $level] {
        set time [arrival [get_pins [pin_name $output]]]
        if { $time != "" } {
          lappend out_times $time
        }
      }
    }
    set shown_time [expr { [llength $out_times] ? [format %.1f [lindex [stats $out_times] 1]] : "-" }]
    puts [format "  %5d  %5d  %11s  %7s  %s" $level $count $shown_time [micron $wire] [join $masters ", "]]
  }

  # Leaves
  set fanouts [lmap leaf $leaves { lindex $leaf 1 }]
  set leaf_masters [lmap leaf $leaves { [[lindex $leaf 0] getMaster] getName }]
  lassign [stats $fanouts] fewest average most
  puts [format "  %d leaf drivers, sinks per leaf min %d, mean %.1f, max %d" \
          [llength $leaves] $fewest $average $most]
  set shown {}
  foreach master [lsort -unique $leaf_masters] {
    lappend shown "$master [llength [lsearch -all -exact $leaf_masters $master]]"
  }
  puts "  leaf cell types: [join $shown {, }]"
  puts "  wire: trunk [micron $trunk_wire] um, leaf nets [micron $leaf_wire] um,\
    total [micron [expr { $trunk_wire + $leaf_wire }]] um\
    ([dict get $wire_kinds routed] nets routed, [dict get $wire_kinds estimated] estimated from placement)"

  # Gate branches with the longest way from gate input to register
  # The tree is balanced to its latest branch, so these set the latency.
  set branches {}
  dict for {gate found} $gate_times {
    lassign [dict get $gate_inputs $gate] level input
    set start [arrival [get_pins $input]]
    if { $start == "" } {
      continue
    }
    set mean_time [lindex [stats $found] 1]
    lappend branches [list $gate $level [tcl::mathfunc::max {*}[dict get $gate_depths $gate]] \
                        [llength $found] $start $mean_time [expr { $mean_time - $start }] \
                        [spread [dict get $gate_points $gate]]]
  }
  if { [llength $branches] > 0 } {
    puts "  [llength $branches] clock gates, the five longest branches below a gate:"
    puts "  gate                                            level  deepest  registers  spread um  gate input  registers  span"
    foreach branch [lrange [lsort -real -decreasing -index 6 $branches] 0 4] {
      lassign $branch gate level deepest count start mean_time span scatter
      puts [format "  %-46s %6d %8d %10d %10s %11.1f %10.1f %5.1f" $gate $level $deepest $count [micron $scatter] \
              $start $mean_time $span]
    }
  }

  # Farthest register from the port
  if { $root_point != "" } {
    set far_name ""
    set far 0
    foreach register $registers {
      lassign $register pin depth driver point name
      set distance [expr { abs([lindex $point 0] - [lindex $root_point 0]) + abs([lindex $point 1] - [lindex $root_point 1]) }]
      if { $distance > $far } {
        set far $distance
        set far_name $name
      }
    }
    puts "  farthest register from the port: $far_name, [micron $far] um"
  }

  # SRAM clock pins against the register mean
  if { [llength $macros] > 0 } {
    puts "  macro clock pin                  depth  driver cell            arrival  from mean  driver distance um"
  }
  foreach macro [lsort -index 4 $macros] {
    lassign $macro pin depth driver point name
    set time [arrival $pin]
    if { $time == "" } {
      puts "  FAIL $name has no arrival"
      incr faults
      continue
    }
    set driver_cell "port"
    set distance 0
    if { $driver != "" && ![string match port:* $driver] } {
      set driver_cell [[$driver getMaster] getName]
      set box [$driver getBBox]
      set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0]) \
                             + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1]) }]
    }
    puts [format "  %-32s %5d  %-21s %8.1f  %+9.1f  %18s" $name $depth $driver_cell $time \
            [expr { $time - $mean }] [micron $distance]]
  }
}

if { $clocks == 0 } {
  fail "no clock of the constraints has a port in the layout"
}
if { $faults > 0 } {
  fail "clock tree faults: $faults, in $input"
}
if { $macro_count == 0 } {
  fail "no SRAM macro in $input"
}
puts "\nclock_tree_summary: PASS, $clocks clocks"
