# Floorplan columns, narrow-memory derivative

source [file join [file dirname [info script]] .. floorplan.tcl]

# West to east: bucket column, channel, count pair, logic, store column A,
# read channel, store column B, lookup strip. Each store column holds two banks
# back to back, bank 0 and bank 2 with their pins to the west and bank 1 and
# bank 3 to the east, so no two pin edges face each other. All sizes are in
# microns.
#
# The read channel keeps the product's 20 um. The east strip is the
# product's 18 um and the 5 um of bank 3's halo and pin room, since bank 3
# faces east. The channel between the bucket column and the count pair is
# two halos and one pin room (6 um), which both use for hold buffers.
set ::floorplan_channel_width 20.0
set ::floorplan_east_strip 23.0

proc floorplan_columns { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_lx [floorplan_um [$core xMin]]
  set core_ly [floorplan_um [$core yMin]]
  set core_ux [floorplan_um [$core xMax]]
  set core_uy [floorplan_um [$core yMax]]
  lassign [floorplan_master_size fakeram7_256x32] macro_width macro_height
  set halo $::env(MACRO_ROWS_HALO_X)
  set room $::env(MACRO_PIN_ROOM)

  # Store columns from the east edge, count pair beside the bucket column
  set column_b [expr { $core_ux - $::floorplan_east_strip - 2 * $macro_width }]
  set column_a [expr { $column_b - $::floorplan_channel_width - 2 * $macro_width }]
  set west_column $core_lx
  set count_column [expr { $west_column + $macro_width + 2 * $halo + $room }]
  set logic_lx [expr { $core_lx + $macro_width }]

  if { $column_a - $halo - $room - ($count_column + $macro_width + $halo + $room) < 20 } {
    error "core of [expr { $core_ux - $core_lx }] um leaves no logic region between the columns"
  }
  if { 4 * $macro_height + 1 > $core_uy - $core_ly } {
    error "core of [expr { $core_uy - $core_ly }] um is lower than a bank of four macros"
  }

  return [dict create \
    core_lx $core_lx core_ly $core_ly core_ux $core_ux core_uy $core_uy \
    west_column $west_column count_column $count_column \
    column_a $column_a column_b $column_b \
    macro_width $macro_width macro_height $macro_height \
    logic_lx $logic_lx logic_ux $column_a \
    channel_lx [expr { $column_a + 2 * $macro_width }] channel_ux $column_b \
    east_strip_lx [expr { $column_b + 2 * $macro_width }]]
}

# Regions of the spare cells, in um
# The logic region starts east of the count pair. The logic above and below
# the pair forms two regions of its own, and a narrow column of groups along
# the pair's east edge reaches the channel between the pair and the bucket
# column, where no group can stand.
proc floorplan_spare_regions { halo } {
  set core [[ord::get_db_block] getCoreArea]
  set core_lx [floorplan_um [$core xMin]]
  set core_ly [floorplan_um [$core yMin]]
  set core_ux [floorplan_um [$core xMax]]
  set core_uy [floorplan_um [$core yMax]]
  lassign [floorplan_macro_box fakeram7_256x32 *bucket_bank*] west_lx west_ly west_ux
  lassign [floorplan_macro_box fakeram7_256x32 *refcount*] count_lx count_ly count_ux
  set count_uy [floorplan_um [tcl::mathfunc::max {*}[lmap inst [floorplan_macros fakeram7_256x32 *refcount*] {
    [$inst getBBox] yMax }]]]
  lassign [floorplan_macro_box fakeram7_256x32 *store_bank\[01\]*] a_lx a_ly a_ux
  lassign [floorplan_macro_box fakeram7_256x32 *store_bank\[23\]*] b_lx b_ly b_ux
  set logic_lx [expr { $count_ux + $halo }]
  return [dict create \
    count_column [list $core_lx $core_ly [expr { $west_ux + $halo }] [expr { $west_ly - $halo }]] \
    west_upper [list [expr { $west_ux + $halo }] [expr { $count_uy + $halo }] $logic_lx $core_uy] \
    west_lower [list [expr { $west_ux + $halo }] $core_ly $logic_lx [expr { $count_ly - $halo }]] \
    count_east [list $logic_lx $count_ly [expr { $logic_lx + 3 }] $count_uy] \
    logic [list [expr { $logic_lx + 3 }] $core_ly [expr { $a_lx - $halo }] $core_uy] \
    under_store_a [list [expr { $a_lx - $halo }] $core_ly [expr { $a_ux + $halo }] [expr { $a_ly - $halo }]] \
    read_channel [list [expr { $a_ux + $halo }] $core_ly [expr { $b_lx - $halo }] $core_uy] \
    under_store_b [list [expr { $b_lx - $halo }] $core_ly [expr { $b_ux + $halo }] [expr { $b_ly - $halo }]] \
    lookup_strip [list [expr { $b_ux + $halo }] $core_ly $core_ux $core_uy]]
}
