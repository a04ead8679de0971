# Placement checks for CI

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set failures {}

proc check_fail { message } {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Read the constraints again and catch names that match nothing
# The floorplan's SDC was written back by the timer and has lost such names,
# so the copy of the source SDC is read on top of it.
puts "Checking the constraints"
set check_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
if { [info exists ::env(PLACE_CHECK_SDC)] && $::env(PLACE_CHECK_SDC) != "" } {
  # Read a bad set on top, to see the checks fail on it
  set check_sdc $::env(PLACE_CHECK_SDC)
}
utl::teeStringBegin
read_sdc $check_sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if { [string match -nocase *warning* $line] \
         && ([string match "*not found*" $line] || [string match "*there is no*" $line]) } {
    check_fail "constraint matches nothing: $line"
  }
}

# Find endpoints that no constraint times
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
if { [regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_log -> count] } {
  check_fail "$count unconstrained endpoints"
}

# Hold every macro legal: placed for good, inside the core, on the grid, apart
puts "Checking the macros"
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
if { [llength $macros] != $::env(SRAM_COUNT) } {
  check_fail "[llength $macros] macros instead of $::env(SRAM_COUNT)"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    check_fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    check_fail "macro $name reaches outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    check_fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      check_fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] \
           && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax] } {
      check_fail "macro $name lies on row [$row getName]"
      break
    }
  }
}

# Connect every supply pin, and reach each macro's pins from the grid
puts "Checking the supplies"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    check_fail "$net_name grid: $message"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if { ![$shape isVia] || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax] \
               || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax] } {
          continue
        }
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getBlockVia]
        }
        if { [[$via getBottomLayer] getName] == "M4" } {
          incr vias
        }
      }
    }
    if { $vias == 0 } {
      check_fail "macro [$inst getName] has no via from the grid onto its $net_name pins"
    }
  }
}

if { $failures != {} } {
  puts "Placement checks: [llength $failures] failures"
  exit 1
}
set channel [open $::env(CHECK_PASS) w]
puts $channel "placement checks passed"
close $channel
puts "Placement checks passed"
