# Block abstract

source [file join [file dirname [info script]] band_checks.tcl]

read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Give each supply pin the net's M8 straps as well as its M9 ones
# The grid makes pins on M9 alone. The added shapes stay in this session.
set m8 [[[ord::get_db] getTech] findLayer M8]
foreach name {VDD VSS} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $m8 } {
        odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  if { $straps == 0 } {
    error "$name has no M8 strap to make a pin of"
  }
  puts "Abstract: $name pin on M9 and on $straps M8 straps"
}

# Write the abstract with every layer in use blocked over the die
set full $::env(ABSTRACT_LEF).full
write_abstract_lef -bloat_occupied_layers $full

# Find the stretches of M7 between the reserved bands
# Each stretch stops one database unit short of a band, so that a track on
# the band's edge stays open to the top level.
set bands [lsort -integer -index 0 [band_boxes]]
if { [llength $bands] == 0 } {
  error "the database holds no reserved M7 band"
}
set open {}
set x [$die xMin]
foreach band $bands {
  lassign $band lx ly ux uy
  if { $lx - 1 > $x } {
    lappend open [list $x [expr { $lx - 1 }]]
  }
  set x [expr { max($x, $ux + 1) }]
}
if { $x < [$die xMax] } {
  lappend open [list $x [$die xMax]]
}

# Replace the M7 obstruction with the open stretches alone
# The top level routes its own wires over the bands, so the abstract leaves
# them open and blocks the rest of M7, where the block routes and has straps.
set channel [open $full]
set lines [split [read $channel] "\n"]
close $channel
set output {}
set in_obs 0
set skipping 0
set found_obs 0
foreach line $lines {
  set words [string map {";" " "} $line]
  set first [lindex $words 0]
  if { $first == "OBS" } {
    set in_obs 1
    set found_obs 1
    lappend output $line
    lappend output "    LAYER M7 ;"
    foreach stretch $open {
      lassign $stretch lx ux
      lappend output [format "      RECT %.3f %.3f %.3f %.3f ;" \
        [expr { double($lx - [$die xMin]) / $units }] 0.0 \
        [expr { double($ux - [$die xMin]) / $units }] [expr { double([$die dy]) / $units }]]
    }
    continue
  }
  if { $in_obs && $first == "LAYER" } {
    set skipping [expr { [lindex $words 1] == "M7" }]
  } elseif { $in_obs && $first == "END" } {
    set in_obs 0
    set skipping 0
  }
  if { !$skipping } {
    lappend output $line
  }
}
if { !$found_obs } {
  error "the abstract written has no OBS section"
}
set channel [open $::env(ABSTRACT_LEF) w]
puts -nonewline $channel [join $output "\n"]
close $channel
file delete $full
puts "Abstract: M7 blocked on [llength $open] stretches beside [llength $bands] open bands"
