# Floorplan columns

# West to east: bucket and count column, logic, store column A, read
# channel, store column B, lookup strip. All sizes are in microns.
set ::floorplan_channel_width 20.0
set ::floorplan_east_strip 18.0

proc floorplan_um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc floorplan_dbu { um } {
  return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Find the macros of one column by master and instance name
proc floorplan_macros { master_pattern name_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "BLOCK" } {
      continue
    }
    if { [string match $master_pattern [$master getName]] \
           && [string match $name_pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command floorplan_compare_names $found]
}

proc floorplan_compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc floorplan_master_size { pattern } {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [string match $pattern [$master getName]] } {
        return [list [floorplan_um [$master getWidth]] [floorplan_um [$master getHeight]]]
      }
    }
  }
  error "no master matches $pattern"
}

# Derive the column plan from the core box
proc floorplan_columns { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_lx [floorplan_um [$core xMin]]
  set core_ly [floorplan_um [$core yMin]]
  set core_ux [floorplan_um [$core xMax]]
  set core_uy [floorplan_um [$core yMax]]
  set die_width [floorplan_um [expr { [$die xMax] - [$die xMin] }]]

  lassign [floorplan_master_size fakeram_256x64] small_width small_height
  lassign [floorplan_master_size fakeram_256x128] store_width store_height

  set column_b [expr { $core_ux - $::floorplan_east_strip - $store_width }]
  set column_a [expr { $column_b - $::floorplan_channel_width - $store_width }]
  set logic_lx [expr { $core_lx + $small_width }]

  if { $column_a - $logic_lx < 2 * $::floorplan_channel_width } {
    error "core of [expr { $core_ux - $core_lx }] um leaves no logic region between the columns"
  }
  if { 2 * $store_height > $core_uy - $core_ly || 3 * $small_height > $core_uy - $core_ly } {
    error "core of [expr { $core_uy - $core_ly }] um is lower than a macro column"
  }

  # Widen the band margin until the three bands cover a third of the die
  set halo $::env(MACRO_ROWS_HALO_X)
  set needed [expr { ($die_width / 3.0 - $small_width - 2 * $store_width) / 6.0 }]
  set band_margin [expr { max($halo, ceil($needed / 0.064) * 0.064) }]

  return [dict create \
    core_lx $core_lx core_ly $core_ly core_ux $core_ux core_uy $core_uy \
    west_column $core_lx column_a $column_a column_b $column_b \
    small_width $small_width small_height $small_height \
    store_width $store_width store_height $store_height \
    logic_lx $logic_lx logic_ux $column_a \
    channel_lx [expr { $column_a + $store_width }] channel_ux $column_b \
    east_strip_lx [expr { $column_b + $store_width }] \
    band_margin $band_margin]
}

# Bounding box of the macros of one column, in um: lx ly ux
proc floorplan_macro_box { master pattern } {
  set boxes {}
  foreach inst [floorplan_macros $master $pattern] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if { $boxes == {} } {
    error "no macro of $master matches $pattern"
  }
  set lx [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set ly [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set ux [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  return [lmap value [list $lx $ly $ux] { floorplan_um $value }]
}

# Regions of the spare cells, in um
proc floorplan_spare_regions { halo } {
  set core [[ord::get_db_block] getCoreArea]
  set core_lx [floorplan_um [$core xMin]]
  set core_ly [floorplan_um [$core yMin]]
  set core_ux [floorplan_um [$core xMax]]
  set core_uy [floorplan_um [$core yMax]]
  lassign [floorplan_macro_box fakeram_256x64 *] west_lx west_ly west_ux
  lassign [floorplan_macro_box fakeram_256x128 *store_bank\[01\]*] a_lx a_ly a_ux
  lassign [floorplan_macro_box fakeram_256x128 *store_bank\[23\]*] b_lx b_ly b_ux
  return [dict create \
    count_column [list $core_lx $core_ly [expr { $west_ux + $halo }] [expr { $west_ly - $halo }]] \
    logic [list [expr { $west_ux + $halo }] $core_ly [expr { $a_lx - $halo }] $core_uy] \
    under_store_a [list [expr { $a_lx - $halo }] $core_ly [expr { $a_ux + $halo }] [expr { $a_ly - $halo }]] \
    read_channel [list [expr { $a_ux + $halo }] $core_ly [expr { $b_lx - $halo }] $core_uy] \
    under_store_b [list [expr { $b_lx - $halo }] $core_ly [expr { $b_ux + $halo }] [expr { $b_ly - $halo }]] \
    lookup_strip [list [expr { $b_ux + $halo }] $core_ly $core_ux $core_uy]]
}
