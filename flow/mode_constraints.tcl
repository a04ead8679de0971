# Constraints of one mode at one corner

source [file join [file dirname [info script]] view_libraries.tcl]
view_read_libraries $::env(VIEW_LIBERTY_DIR) $::env(VIEW_CORNER)
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints on the built tree, the clock ports undriven
# The top level drives the clock ports from its own tree, so the delays
# below count from the ports themselves and leave the test driver out.
rename set_driving_cell mode_set_driving_cell
proc set_driving_cell { args } {
  set data_ports [all_inputs -no_clocks]
  set driven {}
  foreach port [get_ports [lindex $args end]] {
    if { [lsearch -exact $data_ports $port] >= 0 } {
      lappend driven $port
    }
  }
  if { [llength $driven] } {
    mode_set_driving_cell {*}[lrange $args 0 end-1] $driven
  }
}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
rename set_driving_cell ""
rename mode_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
set written $::env(VIEW_OUTPUT).written
write_sdc -no_timestamp -digits 3 $written
set channel [open $written]
set text [regsub -all {\\\n\s*} [read $channel] " "]
close $channel
file delete $written

# Count the bits of each bus port
set ::widths {}
foreach port [concat [all_inputs] [all_outputs]] {
  if { [regexp {^(.+)\[\d+\]$} [get_full_name $port] -> base] } {
    dict incr ::widths $base
  }
}

# Name a whole bus by a wildcard and any other port by itself
proc port_list { names } {
  set bits {}
  set single {}
  foreach name $names {
    if { [regexp {^(.+)\[\d+\]$} $name -> base] } {
      dict lappend bits $base $name
    } else {
      lappend single $name
    }
  }
  set words $single
  dict for {base members} $bits {
    if { [llength $members] == [dict get $::widths $base] } {
      lappend words "$base\[*\]"
    } else {
      lappend words {*}$members
    }
  }
  return "\[get_ports {[lsort -dictionary $words]}\]"
}

# Clock arrival at a reference register, early and late, from the ideal edge
proc reference_arrival { name clock } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "reference pin $name matches [llength $pin] pins"
  }
  with_output_to_variable report { report_arrival -digits 3 $pin }
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late] } {
    error "no rising $clock arrival at $name in: $report"
  }
  return [list $early $late]
}

# Turn each delay from a reference register into a plain number
# An input is launched at the register's clock arrival, late for -max and
# early for -min. An output is captured there, early for -max and late for
# -min, so the arrival is taken off. Outputs lose the credit for the clock
# path that their register shares with the reference one, which the top
# level cannot give either, so their slack reads lower than before.
set body {}
set grouped {}
set delays {}
set port_pattern {^(.+) \[get_ports \{([^{}]+)\}\]$}
set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
foreach line [split $text "\n"] {
  set line [regsub -all { +} [string trim $line] " "]
  if { $line == "" || [string match "#*" $line] } {
    continue
  }
  if { [regexp {^set_(input|output)_delay } $line] } {
    if { ![regexp $delay_pattern $line -> command value clock side pin port] } {
      error "unparsed port delay: $line"
    }
    if { ![info exists arrival($pin)] } {
      set arrival($pin) [reference_arrival $pin $clock]
      set reference($clock) $pin
    }
    lassign $arrival($pin) early late
    if { $command == "set_input_delay" } {
      set shift [expr { $side == "max" ? $late : $early }]
    } else {
      set shift [expr { $side == "max" ? -$early : -$late }]
    }
    dict lappend delays "$command [format %.3f [expr { $value + $shift }]] -clock \[get_clocks {$clock}\] -$side" $port
  } elseif { [regexp {^set_(load|driving_cell) } $line] && [regexp $port_pattern $line -> command port] } {
    if { ![dict exists $grouped $command] } {
      lappend body $command
    }
    dict lappend grouped $command $port
  } else {
    lappend body $line
  }
}
if { [array size reference] == 0 } {
  error "no port delay counts from a reference register"
}

# Write the shared lines, then the reference registers and the delays
set channel [open $::env(VIEW_OUTPUT) w]
foreach line $body {
  if { [dict exists $grouped $line] } {
    puts $channel "$line [port_list [dict get $grouped $line]]"
  } else {
    puts $channel $line
  }
}
foreach clock [lsort [array names reference]] {
  lassign $arrival($reference($clock)) early late
  puts $channel "# Reference $clock: $reference($clock), early $early, late $late"
  puts "Reference $clock: $reference($clock), early $early, late $late"
}
dict for {command ports} $delays {
  puts $channel "$command [port_list $ports]"
}
close $channel
