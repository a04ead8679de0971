# Pin placement from the pin order file

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set plan [floorplan_columns]
set die [$block getDieArea]

# Index the ports by bus
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] } {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}

# Expand a port, a whole bus or a range of bits into port names
proc pin_order_expand { buses token } {
  if { [regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $token -> base high low] } {
    set step [expr { $high >= $low ? -1 : 1 }]
    set names {}
    for { set bit $high } { $bit != $low + $step } { incr bit $step } {
      lappend names "$base\[$bit\]"
    }
    return $names
  }
  if { [regexp {^(.*)\[([0-9]+)\]$} $token] } {
    return [list $token]
  }
  if { ![dict exists $buses $token] } {
    error "pin order names $token, which is no port"
  }
  set bits [dict get $buses $token]
  if { $bits == {} } {
    return [list $token]
  }
  set names {}
  foreach bit [lsort -integer -decreasing $bits] {
    lappend names "$token\[$bit\]"
  }
  return $names
}

# Read the sides and their ports
set sides {}
set channel [open $::env(PIN_ORDER_FILE)]
while { [gets $channel line] >= 0 } {
  set line [string trim $line]
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  if { [lindex $line 0] == "side" } {
    lassign $line - edge - layer - span
    lappend sides [list $edge $layer $span]
    set ports($edge) {}
    continue
  }
  foreach token $line {
    lappend ports($edge) {*}[pin_order_expand $buses $token]
  }
}
close $channel

# Check that every port is placed exactly once
set listed {}
foreach side $sides {
  lappend listed {*}$ports([lindex $side 0])
}
set all_ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if { [llength $listed] != [llength [lsort -unique $listed]] } {
  error "pin order lists a port twice"
}
set missing {}
foreach name $all_ports {
  if { $name ni $listed } {
    lappend missing $name
  }
}
set unknown {}
foreach name $listed {
  if { $name ni $all_ports } {
    lappend unknown $name
  }
}
if { $missing != {} || $unknown != {} } {
  error "pin order leaves out [llength $missing] ports ([lrange $missing 0 9])\
    and names [llength $unknown] unknown ones ([lrange $unknown 0 9])"
}

# Spread each side over its span
foreach side $sides {
  lassign $side edge layer span
  set names $ports($edge)
  if { $edge == "north" || $edge == "south" } {
    if { $span == "logic" } {
      set low [dict get $plan logic_lx]
      set high [dict get $plan logic_ux]
    } else {
      set low [dict get $plan core_lx]
      set high [dict get $plan core_ux]
    }
    set fixed [floorplan_um [expr { $edge == "north" ? [$die yMax] : [$die yMin] }]]
  } else {
    set low [dict get $plan core_ly]
    set high [dict get $plan core_uy]
    set fixed [floorplan_um [expr { $edge == "east" ? [$die xMax] : [$die xMin] }]]
  }
  set pitch [expr { ($high - $low) / [llength $names] }]
  puts "Pins: [llength $names] on the $edge edge ($layer), [format %.3f $pitch] um apart"

  set index 0
  foreach name $names {
    set along [expr { $low + ($index + 0.5) * $pitch }]
    if { $edge == "north" || $edge == "south" } {
      set location [list $along $fixed]
    } else {
      # East and west lists run north to south
      set location [list $fixed [expr { $high - ($index + 0.5) * $pitch }]]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
