# Detailed route checks

source [file join [file dirname [info script]] band_checks.tcl]

set block [ord::get_db_block]
set bands [band_boxes]
set top_level [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# Find signal wires in the reserved M7 bands or above the top signal layer
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set in_bands 0
set above 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  $walker begin [$net getWire]
  while { [$walker next $shape] } {
    if { [$shape isVia] } {
      continue
    }
    set layer [$shape getTechLayer]
    if { [$layer getRoutingLevel] > $top_level } {
      incr above
    }
    if { [$layer getName] == "M7" \
           && [band_overlaps $bands [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
      incr in_bands
      puts "Route: [$net getName] has an M7 wire in a reserved band"
    }
  }
}
puts "Route: $in_bands wires in the M7 bands, $above above $::env(MAX_ROUTING_LAYER)"
if { $in_bands > 0 || $above > 0 } {
  error "signal wires in the reserved M7 bands or above the top signal layer"
}
