# SRAM input paths and clock arrivals of a routed layout, one corner

foreach library $::env(WINDOWS_LIBERTY) {
  read_liberty $library
}
set platform $::env(WINDOWS_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach lef $::env(WINDOWS_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(WINDOWS_DEF)

proc read_parasitics { } {
  set spef $::env(WINDOWS_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# Parasitics before and after the constraints, as the path class tables
# read them: the port delays need the wires, and the port loads need a
# second reading
read_parasitics
set ::clock_tree_built 1
set here [pwd]
cd $::env(WINDOWS_ROOT)
source $::env(WINDOWS_SDC)
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics
puts "sram_windows: $::env(WINDOWS_CORNER) loaded"

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if { [llength $macros] == 0 } {
  error "no SRAM macro in $::env(WINDOWS_DEF)"
}

# Hold buffers on a path: their count and cell delay
proc path_buffers { path } {
  set buffers 0
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous != "" && ![$pin is_top_level_port] && [regexp {^hold\d+$} [get_full_name [$pin instance]]]
         && [sta::pin_direction $pin] == "output" } {
      incr buffers
      set delay [expr { $delay + $arrival - $previous }]
    }
    set previous $arrival
  }
  return [list $buffers [format %.3f $delay]]
}

# Clock pin of the register that launches a path
set ::clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set ::clock_pins [get_full_name [$pin instance]] [get_full_name $pin]
}

proc launch_clock_pin { path } {
  set start [get_property $path startpoint]
  if { [$start is_top_level_port] } {
    return ""
  }
  set cell [get_full_name [$start instance]]
  if { ![dict exists $::clock_pins $cell] } {
    return ""
  }
  return [dict get $::clock_pins $cell]
}

set output [open $::env(WINDOWS_OUT)/paths.tsv w]
puts $output [join {direction macro pin side slack_ps startpoint endpoint start_clock_pin end_clock_pin hold_buffers
  hold_buffer_ps} \t]

# Paths into each SRAM input, up to eight startpoints each
# Address pins take the lookup and the engine through a mux, so each pin
# keeps several startpoints, one path each.
set count 0
foreach macro $macros {
  foreach pin [get_pins $macro/*] {
    if { [sta::pin_direction $pin] != "input" || [get_property $pin is_clock] } {
      continue
    }
    set name [get_full_name $pin]
    foreach side {max min} {
      foreach path [find_timing_paths -to $pin -path_delay $side -group_path_count 8 -endpoint_path_count 8 \
                      -unique_paths_to_endpoint] {
        set end_clock_pin [get_property $path endpoint_clock_pin]
        puts $output [join [list into $macro $name $side [format %.3f [sta::time_sta_ui [$path slack]]] \
          [get_full_name [get_property $path startpoint]] $name [launch_clock_pin $path] \
          [expr { $end_clock_pin == "NULL" ? "" : [get_full_name $end_clock_pin] }] {*}[path_buffers $path]] \t]
        incr count
      }
    }
  }
}
puts "sram_windows: $count paths into the SRAMs"

# Paths from each SRAM's read data, the worst to each endpoint
set count 0
foreach macro $macros {
  foreach side {max min} {
    foreach path [find_timing_paths -from [get_cells $macro] -path_delay $side -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set end_clock_pin [get_property $path endpoint_clock_pin]
      puts $output [join [list read $macro [get_full_name [get_property $path startpoint]] $side \
        [format %.3f [sta::time_sta_ui [$path slack]]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [$path pin]] $macro/clk \
        [expr { $end_clock_pin == "NULL" ? "" : [get_full_name $end_clock_pin] }] {*}[path_buffers $path]] \t]
      incr count
    }
  }
}
puts "sram_windows: $count read paths"

# Each register that launches into an SRAM: its own fan-in, and its fan-out
# to other endpoints than the SRAMs
set launchers [dict create]
foreach macro $macros {
  foreach pin [get_pins $macro/*] {
    if { [sta::pin_direction $pin] != "input" || [get_property $pin is_clock] } {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if { ![$start is_top_level_port] } {
        dict set launchers [get_full_name [$start instance]] 1
      }
    }
  }
}
set count 0
dict for {cell -} $launchers {
  set data_pins {}
  foreach pin [get_pins $cell/*] {
    if { [sta::pin_direction $pin] == "input" && ![get_property $pin is_clock] } {
      lappend data_pins $pin
    }
  }
  foreach side {max min} {
    foreach path [find_timing_paths -to $data_pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set end_clock_pin [get_property $path endpoint_clock_pin]
      puts $output [join [list fanin "" $cell $side [format %.3f [sta::time_sta_ui [$path slack]]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]] [launch_clock_pin $path] \
        [expr { $end_clock_pin == "NULL" ? "" : [get_full_name $end_clock_pin] }] {*}[path_buffers $path]] \t]
      incr count
    }
    set worst ""
    foreach path [find_timing_paths -from [get_cells $cell] -path_delay $side -group_path_count 64 \
                    -endpoint_path_count 1] {
      set end [$path pin]
      if { ![$end is_top_level_port] && [lsearch -exact $macros [get_full_name [$end instance]]] >= 0 } {
        continue
      }
      set worst $path
      break
    }
    if { $worst != "" } {
      set end_clock_pin [get_property $worst endpoint_clock_pin]
      puts $output [join [list fanout "" $cell $side [format %.3f [sta::time_sta_ui [$worst slack]]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]] [launch_clock_pin $worst] \
        [expr { $end_clock_pin == "NULL" ? "" : [get_full_name $end_clock_pin] }] {*}[path_buffers $worst]] \t]
      incr count
    }
  }
}
puts "sram_windows: [dict size $launchers] launch registers, $count paths of their own"
close $output

# Clock arrivals, late and early, at every register and SRAM clock pin
set output [open $::env(WINDOWS_OUT)/clocks.tsv w]
puts $output [join {pin clock late_ps early_ps} \t]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    continue
  }
  puts $output [join [list [get_full_name $pin] [get_full_name [lindex $clocks 0]] \
    [format %.3f [get_property $pin arrival_max_rise]] [format %.3f [get_property $pin arrival_min_rise]]] \t]
}
close $output
puts "sram_windows: DONE"
