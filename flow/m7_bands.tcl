# Reserved M7 bands

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set plan [floorplan_columns]
set die [$block getDieArea]
set margin [floorplan_dbu [dict get $plan band_margin]]
set m7 [[[ord::get_db] getTech] findLayer M7]

# Find the x extent of each macro column
set columns {}
foreach {master pattern} {fakeram_256x64 * fakeram_256x128 *store_bank\[01\]* fakeram_256x128 *store_bank\[23\]*} {
  set macros [floorplan_macros $master $pattern]
  if { $macros == {} } {
    error "no macro of $master matches $pattern"
  }
  set lx [lindex [lsort -integer [lmap inst $macros { [$inst getBBox] xMin }]] 0]
  set ux [lindex [lsort -integer [lmap inst $macros { [$inst getBBox] xMax }]] end]
  lappend columns [list $lx $ux]
}

# Block signal routing on M7 over each column and its halo, full die height
# A band that ends within the core margin runs on to the die edge.
set core [$block getCoreArea]
set reserved 0
foreach column $columns {
  lassign $column lx ux
  set band_lx [expr { $lx - $margin }]
  set band_ux [expr { $ux + $margin }]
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
