# SRAM clock arrivals

# Read the libraries and the layout
foreach library $::env(ARRIVALS_LIBERTY) {
  read_liberty $library
}
set platform $::env(ARRIVALS_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach lef $::env(ARRIVALS_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ARRIVALS_DEF)

proc read_parasitics { } {
  set spef $::env(ARRIVALS_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# Read the parasitics before the constraints and again after them
# The port delays need the wires, and the timer takes the port loads set by
# the constraints only from a second reading.
read_parasitics
set ::clock_tree_built 1
set here [pwd]
cd $::env(ARRIVALS_ROOT)
source $::env(ARRIVALS_SDC)
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics
puts "sram_clock_arrivals: $::env(ARRIVALS_CORNER) loaded"

# Index the macros
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [$inst getName] 0
  }
}
puts "sram_clock_arrivals: [dict size $macros] macros"
if { [dict size $macros] == 0 } {
  puts "sram_clock_arrivals: no SRAM macro in $::env(ARRIVALS_DEF)"
  exit 1
}

# Write the arrivals at every register clock pin
set output [open $::env(ARRIVALS_OUT) w]
puts $output [join {pin clock late_ps early_ps kind} \t]
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_full_name [$pin instance]]
  set kind register
  if { [dict exists $macros $cell] } {
    set kind macro
    dict incr macros $cell
  }
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $output [join [list [get_full_name $pin] [join $clocks ,] [format %.3f $late] [format %.3f $early] $kind] \t]
  incr count
}
close $output
puts "sram_clock_arrivals: $count register clock pins"

# Stop on a macro that has no clock pin among the registers
set lost 0
dict for {name pins} $macros {
  if { $pins == 0 } {
    puts "sram_clock_arrivals: macro $name has no register clock pin"
    incr lost
  }
}
if { $lost } {
  exit 1
}
puts "sram_clock_arrivals: DONE"
