# Macro placement

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set plan [floorplan_columns]
set core_uy [dict get $plan core_uy]
set halo $::env(MACRO_ROWS_HALO_X)
set room_width $::env(MACRO_PIN_ROOM)

# Stack one column down from the north edge of the core
# Origins sit on the 0.048 um M4 grid so that the macro pins lie on tracks.
proc place_column { macros x orientation top } {
  foreach inst $macros {
    set height [floorplan_um [[$inst getMaster] getHeight]]
    set y [expr { floor(($top - $height) / 0.048) * 0.048 }]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    # Leave four M4 pitches below each macro, because rd_out[0] sits 0.048 um
    # above its bottom edge and would crowd the pins of the macro beneath
    set top [expr { $y - 0.192 }]
    puts "Macro [$inst getName]: $orientation at ([format %.3f $x], [format %.3f $y])"
  }
}

set west [floorplan_macros fakeram_256x64 *]
set column_a [floorplan_macros fakeram_256x128 *store_bank\[01\]*]
set column_b [floorplan_macros fakeram_256x128 *store_bank\[23\]*]
if { [llength $west] != 3 || [llength $column_a] != 2 || [llength $column_b] != 2 } {
  error "expected 3 + 2 + 2 macros, found [llength $west] + [llength $column_a] + [llength $column_b]"
}

# Snap the column edges to the site grid of the core
set site [floorplan_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set core_lx [dict get $plan core_lx]
foreach key {west_column column_a column_b} {
  dict set plan $key [expr { $core_lx + round(([dict get $plan $key] - $core_lx) / $site) * $site }]
}

# Place the three columns, pins toward the logic and the read channel
place_column $west [dict get $plan west_column] MY $core_uy
place_column $column_a [dict get $plan column_a] MY $core_uy
place_column $column_b [dict get $plan column_b] R0 $core_uy

# Keep room for hold buffers beside the macro pins
# The blockage is soft, so global placement keeps most cells out of the strip
# while the hold buffers that repair puts next to the SRAM inputs are later
# legalized into it. A hard one would also fail the tap cells under it.
foreach inst [concat $west $column_a $column_b] {
  set box [$inst getBBox]
  set lx [floorplan_um [$box xMin]]
  set ux [floorplan_um [$box xMax]]
  if { [$inst getOrient] == "MY" } {
    set room_lx [expr { $ux + $halo }]
  } else {
    set room_lx [expr { $lx - $halo - $room_width }]
  }
  set blockage [odb::dbBlockage_create $block \
    [floorplan_dbu $room_lx] [$box yMin] \
    [floorplan_dbu [expr { $room_lx + $room_width }]] [$box yMax]]
  $blockage setSoft
}
