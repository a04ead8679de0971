# Global route checks

source [file join [file dirname [info script]] band_checks.tcl]

set block [ord::get_db_block]

# Fail on overflow left after the last incremental route
set last_report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if { [file exists $last_report] && [file size $last_report] > 0 } {
  error "global route ends with overflow, see $last_report"
}
puts "Global route: no overflow"

set bands [band_boxes]
set top_signal [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]

# Count the guides that lie wholly in a band or above the top signal layer
# A guide that only touches a band still has tracks beside it.
set in_bands 0
set above 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if { [$layer getRoutingLevel] > [$top_signal getRoutingLevel] } {
      incr above
    }
    if { [$layer getName] != "M7" } {
      continue
    }
    set box [$guide getBox]
    foreach band $bands {
      lassign $band band_lx band_ly band_ux band_uy
      if { [$box xMin] >= $band_lx && [$box xMax] <= $band_ux } {
        incr in_bands
        break
      }
    }
  }
}
puts "Global route: $in_bands guides inside the M7 bands, $above above $::env(MAX_ROUTING_LAYER)"
if { $in_bands > 0 || $above > 0 } {
  error "global route left signal guides in the reserved M7 bands or above the top signal layer"
}

# Take the seam blockages of the route preparation out again
foreach obstruction $::seam_obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "Global route: [llength $::seam_obstructions] seam blockages taken out"
