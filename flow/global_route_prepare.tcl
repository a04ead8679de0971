# Global route preparation

set block [ord::get_db_block]

# Route signals on M2 to M7 and clocks on M4 to M7
# M1 serves pin access alone. M8 and M9 carry the supply straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold back less capacity for detailed routing
# The read and write buses reach the SRAM pins on M4 and cross the columns on
# M5 and M6, so the edges at the macro pins fill first. With the stock
# quarter held back, 80 of them ended over capacity with free tracks left.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.0

# Block the seams between stacked macros below M5 for global routing
# The macros of a column stand 0.19 um apart, and the router took the M2
# and M4 tracks in that seam as a short way across the column, which left
# one edge of the seam between store banks 3 and 2 over capacity. Wires
# that cross a column go over it on M5 and M6. The checks after the route
# take the blockages out again, because detailed routing holds the macro
# pins at the seam to their spacing.
set ::seam_obstructions {}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
set seams 0
foreach lower $macros {
  foreach upper $macros {
    set gap [expr { [$upper yMin] - [$lower yMax] }]
    set left [expr { max([$lower xMin], [$upper xMin]) }]
    set right [expr { min([$lower xMax], [$upper xMax]) }]
    if { $gap <= 0 || $gap >= [$block getDbUnitsPerMicron] || $right <= $left } {
      continue
    }
    foreach layer {M1 M2 M3 M4} {
      lappend ::seam_obstructions [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
        $left [$lower yMax] $right [$upper yMin]]
    }
    incr seams
  }
}
puts "Global route: $seams macro seams blocked below M5"

# Check that the reserved M7 bands are still blocked
set m7 [[[ord::get_db] getTech] findLayer M7]
set bands 0
foreach obstruction [$block getObstructions] {
  if { [[$obstruction getBBox] getTechLayer] == $m7 } {
    incr bands
  }
}
puts "Global route: $bands M7 bands blocked"
if { $bands != $::env(M7_BAND_COUNT) } {
  error "expected $::env(M7_BAND_COUNT) blocked M7 bands, found $bands"
}

# Clear the congestion reports of earlier runs
# The router writes one only where overflow is left, so the checks after
# the route read a report that is there as overflow.
foreach old [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $old
}
