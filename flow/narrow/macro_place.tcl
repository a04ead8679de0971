# Macro placement, narrow-memory derivative

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set plan [floorplan_columns]
set core_ly [dict get $plan core_ly]
set core_uy [dict get $plan core_uy]
set halo $::env(MACRO_ROWS_HALO_X)
set room_width $::env(MACRO_PIN_ROOM)

# Orientations of a pair, upper macro first
# The macro's address, enables and clock sit at the top of its pin edge, so
# the upper macro of each pair is mirrored about x, and the two macros'
# control pins meet at the pair's middle. One driver and one clock copy then
# serve the pair from a point.
set pair_orientations [dict create west {MX R0} east {R180 MY}]

# Stack macros in pairs from a top edge, pins to the given side
# Origins sit on the 0.048 um M4 grid so that the macro pins lie on tracks.
# Within a pair the control pins face each other 1.3 um apart. Between
# pairs the rd_out[0] pins, 0.048 um from the macro edges, face each other,
# so the gap there is five M4 pitches.
proc place_pairs { macros x side top } {
  global pair_orientations
  set index 0
  foreach inst $macros {
    set height [floorplan_um [[$inst getMaster] getHeight]]
    set orientation [lindex [dict get $pair_orientations $side] [expr { $index % 2 }]]
    set y [expr { floor(($top - $height) / 0.048) * 0.048 }]
    # Lower a mirrored macro by half a pitch, since its pins, 0.06 um off
    # a pitch from the bottom edge, then fall 0.06 um off from the top edge
    if { $orientation in {MX R180} } {
      set y [expr { $y - 0.024 }]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set gap [expr { $index % 2 == 0 ? 0.192 : 0.48 }]
    set top [expr { $y - $gap }]
    puts "Macro [$inst getName]: $orientation at ([format %.3f $x], [format %.3f $y])"
    incr index
  }
}

set bucket [floorplan_macros fakeram7_256x32 *bucket_bank*]
set count [floorplan_macros fakeram7_256x32 *refcount*]
set bank0 [floorplan_macros fakeram7_256x32 *store_bank0*]
set bank1 [floorplan_macros fakeram7_256x32 *store_bank1*]
set bank2 [floorplan_macros fakeram7_256x32 *store_bank2*]
set bank3 [floorplan_macros fakeram7_256x32 *store_bank3*]
set counts [lmap group [list $bucket $count $bank0 $bank1 $bank2 $bank3] { llength $group }]
if { $counts != {4 2 4 4 4 4} || [llength [floorplan_macros * *]] != 22 } {
  error "expected 4 bucket, 2 count and 4 macros a store bank, 22 in all, found $counts"
}

# Snap the column edges to the site grid of the core
set site [floorplan_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set core_lx [dict get $plan core_lx]
foreach key {west_column count_column column_a column_b} {
  dict set plan $key [expr { $core_lx + round(([dict get $plan $key] - $core_lx) / $site) * $site }]
}
set macro_width [dict get $plan macro_width]
set macro_height [dict get $plan macro_height]

# Place the bucket column and the count pair, pins facing across one channel
# The bucket column cannot face the die edge, and the count pair faces it
# across a channel of two halos and one pin room, where both keep their hold
# buffers. The pair sits at the middle height, so that the logic wraps round
# it, and its east edge meets the logic with a halo alone.
place_pairs $bucket [dict get $plan west_column] east $core_uy
set count_top [expr { ($core_ly + $core_uy) / 2 + $macro_height + 0.096 }]
place_pairs $count [dict get $plan count_column] west $count_top

# Place each store column as two banks back to back
# Banks 0 and 2 face west, toward the write data and the read channel;
# banks 1 and 3 face east, toward the read channel and the lookup strip.
place_pairs $bank0 [dict get $plan column_a] west $core_uy
place_pairs $bank1 [expr { [dict get $plan column_a] + $macro_width }] east $core_uy
place_pairs $bank2 [dict get $plan column_b] west $core_uy
place_pairs $bank3 [expr { [dict get $plan column_b] + $macro_width }] east $core_uy

# Keep room for hold buffers beside the macro pins
# The blockage is soft, so global placement keeps most cells out of the strip
# while the hold buffers that repair puts next to the SRAM inputs are later
# legalized into it. A hard one would also fail the tap cells under it.
foreach inst [floorplan_macros * *] {
  set box [$inst getBBox]
  set lx [floorplan_um [$box xMin]]
  set ux [floorplan_um [$box xMax]]
  if { [$inst getOrient] in {MY R180} } {
    set room_lx [expr { $ux + $halo }]
  } else {
    set room_lx [expr { $lx - $halo - $room_width }]
  }
  set blockage [odb::dbBlockage_create $block \
    [floorplan_dbu $room_lx] [$box yMin] \
    [floorplan_dbu [expr { $room_lx + $room_width }]] [$box yMax]]
  $blockage setSoft
}
