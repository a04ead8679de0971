# Spare cells

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set plan_file $::env(SPARE_PLAN)

# Read the plan
set spare_cells {}
set spare_grid {}
set spare_limit ""
set plan [open $plan_file]
while { [gets $plan line] >= 0 } {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if { $words == {} } {
    continue
  }
  switch -- [lindex $words 0] {
    cell { lappend spare_cells [lrange $words 1 end] }
    grid { lappend spare_grid [lrange $words 1 end] }
    max_distance_um { set spare_limit [lindex $words 1] }
    default { error "spare plan: cannot read '$line'" }
  }
}
close $plan
if { $spare_cells == {} || $spare_grid == {} || $spare_limit == "" } {
  error "spare plan $plan_file lacks cells, grid or distance"
}

set halo $::env(SPARE_MACRO_HALO)
set core [$block getCoreArea]
set regions [floorplan_spare_regions $halo]

# Collect the boxes that no spare may overlap
# Taps, macros with their halo, and the hold-buffer rooms beside the SRAM
# pins are kept clear; the placed logic is legalized around the spares.
set obstacles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [string match TAPCELL* [$master getName]] } {
    set box [$inst getBBox]
    set margin [expr { [$master getType] == "BLOCK" ? [floorplan_dbu $halo] : 0 }]
    lappend obstacles [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free { obstacles lx ly ux uy } {
  foreach box $obstacles {
    lassign $box box_lx box_ly box_ux box_uy
    if { $lx < $box_ux && $ux > $box_lx && $ly < $box_uy && $uy > $box_ly } {
      return 0
    }
  }
  return 1
}

# Index the rows by height
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
}
set row_ys [lsort -integer [dict keys $rows_at]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x [$core xMin]

# Find the row segment under an x range at one height
proc spare_row { rows_at y lx ux } {
  if { ![dict exists $rows_at $y] } {
    return ""
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if { $lx >= [$box xMin] && $ux <= [$box xMax] } {
      return $row
    }
  }
  return ""
}

# Width of each row of a group
set group_rows [dict create]
foreach cell $spare_cells {
  lassign $cell role master_name count row tie
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "spare cells: no library holds $master_name"
  }
  dict incr group_rows $row [expr { $count * [$master getWidth] }]
  if { $role == "tielo" } {
    dict incr group_rows $row $site_width
  }
}
set group_height [dict size $group_rows]

# Find room for a group near a point, three rows tall, the rows nearest first
proc spare_room { x y } {
  upvar 1 rows_at rows_at row_ys row_ys group_rows group_rows group_height group_height
  upvar 1 obstacles obstacles site_width site_width row_height row_height core_x core_x
  set bases [lsort -command [list apply {{y a b} {
    expr { abs($a - $y) < abs($b - $y) ? -1 : (abs($a - $y) > abs($b - $y) ? 1 : 0) }
  }} [expr { $y - $group_height * $row_height / 2 }]] $row_ys]
  foreach base [lrange $bases 0 7] {
    set starts {}
    dict for {index width} $group_rows {
      set row_y [expr { $base + $index * $row_height }]
      set ideal [expr { $x - $width / 2 }]
      set found ""
      for { set step 0 } { $step < 200 && $found == "" } { incr step } {
        foreach sign {1 -1} {
          set lx [expr { $core_x + round(double($ideal - $core_x) / $site_width + $sign * $step) * $site_width }]
          set ux [expr { $lx + $width }]
          set row [spare_row $rows_at $row_y $lx $ux]
          if { $row != "" && [spare_free $obstacles $lx $row_y $ux [expr { $row_y + $row_height }]] } {
            set found [list $row $lx]
            break
          }
        }
      }
      if { $found == "" } {
        break
      }
      dict set starts $index $found
    }
    if { [dict size $starts] == $group_height } {
      return $starts
    }
  }
  return ""
}

# Nearest functional scan flop on a free clock, whose clock a spare flop shares
# Most flops sit behind clock gates, and a spare flop under a gate could
# only serve logic that loads under that gate's enable.
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && [llength [[[$inst findITerm CLK] getNet] getBTerms]] > 0 } {
    set box [$inst getBBox]
    lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
proc spare_clock_of { flops x y } {
  set best ""
  set best_distance -1
  foreach flop $flops {
    lassign $flop inst flop_x flop_y
    set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return [[$best findITerm CLK] getNet]
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Place the groups, region by region, and wire their ties
set group 0
set placed [dict create]
foreach entry $spare_grid {
  lassign $entry region columns rows
  if { ![dict exists $regions $region] } {
    error "spare plan names region $region, which the floorplan lacks"
  }
  lassign [dict get $regions $region] lx ly ux uy
  for { set column 0 } { $column < $columns } { incr column } {
    for { set row 0 } { $row < $rows } { incr row } {
      set x [floorplan_dbu [expr { $lx + ($column + 0.5) * ($ux - $lx) / $columns }]]
      set y [floorplan_dbu [expr { $ly + ($row + 0.5) * ($uy - $ly) / $rows }]]
      set starts [spare_room $x $y]
      if { $starts == "" } {
        error "spare cells: no room for a group in $region near\
          ([format %.2f [floorplan_um $x]], [format %.2f [floorplan_um $y]]) um"
      }
      set name [format spare_g%02d $group]
      set high [odb::dbNet_create $block ${name}_hi]
      set low [odb::dbNet_create $block ${name}_lo]
      set next_x $starts

      foreach cell $spare_cells {
        lassign $cell role master_name count cell_row tie
        set master [$db findMaster $master_name]
        for { set index 0 } { $index < $count } { incr index } {
          set inst_name ${name}_$role
          if { $count > 1 } {
            append inst_name _$index
          }
          set inst [odb::dbInst_create $block $master $inst_name]
          lassign [dict get $next_x $cell_row] segment cell_x

          # Leave a site free ahead of the TIELO, since a TIELO that abuts
          # the TIEHI breaks the LISD spacing rule (LIG.LISD.S.7)
          if { $role == "tielo" } {
            set cell_x [expr { $cell_x + $site_width }]
          }
          $inst setOrient [$segment getOrient]
          $inst setLocation $cell_x [[$segment getBBox] yMin]
          $inst setPlacementStatus FIRM
          dict set next_x $cell_row [list $segment [expr { $cell_x + [$master getWidth] }]]
          lappend obstacles [list $cell_x [[$segment getBBox] yMin] \
            [expr { $cell_x + [$master getWidth] }] [[$segment getBBox] yMax]]

          # Tie the inputs; a flop ties D alone and joins scan and clock
          if { $role == "tiehi" } {
            [$inst findITerm H] connect $high
          } elseif { $role == "tielo" } {
            [$inst findITerm L] connect $low
          } elseif { [string match SDF* $master_name] } {
            [$inst findITerm D] connect $low
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect [spare_clock_of $flops $cell_x [[$segment getBBox] yMin]]
          } else {
            foreach iterm [$inst getITerms] {
              if { [$iterm isInputSignal] } {
                $iterm connect [expr { $tie == "hi" ? $high : $low }]
              }
            }
          }
          if { ![string match SDF* $master_name] } {
            $inst setDoNotTouch 1
          }
          dict incr placed $role
        }
      }
      $high setDoNotTouch 1
      $low setDoNotTouch 1
      puts "Spare cells: $name in $region at ([format %.2f [floorplan_um $x]], [format %.2f [floorplan_um $y]]) um"
      incr group
    }
  }
}

set total 0
dict for {role count} $placed {
  incr total $count
}
puts "Spare cells: $group groups, $total cells, [join [lmap {role count} $placed { string cat $count " " $role }] {, }]"
global_connect
