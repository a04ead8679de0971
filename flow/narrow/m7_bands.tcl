# Reserved M7 bands, narrow-memory derivative

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set m7 [[[ord::get_db] getTech] findLayer M7]
set halo [floorplan_dbu $::env(MACRO_ROWS_HALO_X)]

# Cover each macro and its halo
# The pin rooms stay outside the bands, as in the product. With the rooms
# inside (trial N1) the west band ran 29.9 um from the die edge with no M7
# strap in it, and the bucket column dropped 3.6 % of the supply.
set spans {}
foreach inst [floorplan_macros * *] {
  set box [$inst getBBox]
  lappend spans [list [expr { [$box xMin] - $halo }] [expr { [$box xMax] + $halo }]]
}
if { $spans == {} } {
  error "no macro to put a band over"
}

# Merge the spans that touch into bands
# Spans less than one M7 pitch apart merge too, since no track fits between.
set pitch [$m7 getPitch]
set bands {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span lx ux
  if { $bands != {} && $lx < [lindex $bands end 1] + $pitch } {
    lset bands end 1 [expr { max([lindex $bands end 1], $ux) }]
  } else {
    lappend bands [list $lx $ux]
  }
}

# Block signal routing on M7 over each band, full die height
# A band that ends within the core margin runs on to the die edge.
set reserved 0
foreach band $bands {
  lassign $band band_lx band_ux
  if { $band_lx < [$core xMin] } {
    set band_lx [$die xMin]
  }
  if { $band_ux > [$core xMax] } {
    set band_ux [$die xMax]
  }
  odb::dbObstruction_create $block $m7 $band_lx [$die yMin] $band_ux [$die yMax]
  incr reserved [expr { $band_ux - $band_lx }]
  puts "M7 band: [format %.3f [floorplan_um $band_lx]] to [format %.3f [floorplan_um $band_ux]] um"
}

set share [expr { double($reserved) / ([$die xMax] - [$die xMin]) }]
puts "M7 bands reserve [format %.1f [expr { 100 * $share }]] % of the die width"
if { $share < 1.0 / 3 } {
  error "M7 bands cover less than a third of the die width"
}
