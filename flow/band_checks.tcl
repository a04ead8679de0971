# M7 band checks

# Return the boxes of the reserved M7 bands
proc band_boxes { } {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set boxes {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] == $m7 } {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc band_overlaps { boxes lx ly ux uy } {
  foreach box $boxes {
    lassign $box band_lx band_ly band_ux band_uy
    if { $lx < $band_ux && $ux > $band_lx && $ly < $band_uy && $uy > $band_ly } {
      return 1
    }
  }
  return 0
}
