# Hand-off constraints of one mode
#
# tclsh merge_constraints.tcl MODE OUTPUT PART... with one part for each
# corner, named *_CORNER.sdc, as flow/mode_constraints.tcl writes them.

lassign $argv mode output
set parts [lrange $argv 2 end]
if { [llength $parts] == 0 } {
  puts stderr "merge_constraints: no corner files for mode $mode"
  exit 1
}

# Split each corner's file into the shared lines and its own
set shared {}
set delays {}
foreach part $parts {
  if { ![regexp {_([A-Z]+)\.sdc$} $part -> corner] } {
    puts stderr "merge_constraints: no corner in the name $part"
    exit 1
  }
  set channel [open $part]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set common {}
  set own {}
  foreach line $lines {
    if { [regexp {^(set_input_delay|set_output_delay) |^# Reference } $line] } {
      lappend own $line
    } else {
      lappend common $line
    }
  }
  if { ![llength $own] } {
    puts stderr "merge_constraints: $part holds no port delay"
    exit 1
  }
  if { [dict size $delays] == 0 } {
    set shared $common
  } elseif { $common != $shared } {
    puts stderr "merge_constraints: $part differs from [lindex $parts 0] outside its port delays"
    exit 1
  }
  dict set delays $corner $own
}
set corners [dict keys $delays]
set name [file tail $output]

# Write the mode's file with the delays of each corner in a switch
set channel [open $output w]
puts $channel "# Pinner-OHT hand-off constraints, mode $mode"
puts $channel "#"
puts $channel "# Written by flow/mode_constraints.tcl and flow/merge_constraints.tcl from"
puts $channel "# constraints/$mode.sdc on the routed layout. Times in ps, loads in fF."
puts $channel "# Port delays are plain numbers from the ideal edge at the clock port, so"
puts $channel "# they include the block's clock tree delay and differ by corner. Set the"
puts $channel "# Tcl variable pinner_oht_corner, or PINNER_OHT_CORNER in the environment,"
puts $channel "# to [join $corners {, }] before reading the file."
puts $channel ""
puts $channel "if {!\[info exists ::pinner_oht_corner\] && \[info exists ::env(PINNER_OHT_CORNER)\]} {"
puts $channel "    set ::pinner_oht_corner \$::env(PINNER_OHT_CORNER)"
puts $channel "}"
puts $channel "if {!\[info exists ::pinner_oht_corner\] || \$::pinner_oht_corner ni {$corners}} {"
puts $channel "    error \"$name: set pinner_oht_corner to one of $corners\""
puts $channel "}"
puts $channel ""
puts $channel [join $shared "\n"]
puts $channel ""
puts $channel "# Port delays at each corner"
puts $channel "switch -- \$::pinner_oht_corner {"
dict for {corner lines} $delays {
  puts $channel "    $corner {"
  foreach line $lines {
    puts $channel "        $line"
  }
  puts $channel "    }"
}
puts $channel "}"
close $channel
puts "merge_constraints: $name with port delays at $corners"
