# Timing view of one corner

# Refuse constraints that drive a port
# A driving cell on the clock port would be counted into every arc of the
# model, which shows the top level a better hold than flat timing does.
set channel [open $::env(VIEW_SDC)]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  if { [regexp {(^|[^A-Za-z_])set_driving_cell([^A-Za-z_]|$)} $line] } {
    error "$::env(VIEW_SDC) line $number sets a driving cell; write the timing view without one"
  }
}
close $channel
puts "Timing view: no driving cell in $::env(VIEW_SDC)"

source [file join [file dirname [info script]] view_libraries.tcl]
view_read_libraries $::env(VIEW_LIBERTY_DIR) $::env(VIEW_CORNER)
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Read the hand-off constraints at this corner alone
set ::pinner_oht_corner $::env(VIEW_CORNER)
read_sdc $::env(VIEW_SDC)

# Apply the router's own settings for the view
if { [info exists ::env(VIEW_SETTINGS)] } {
  source $::env(VIEW_SETTINGS)
}

write_timing_model -library_name pinner_oht_$::env(VIEW_CORNER) -cell_name pinner_oht $::env(VIEW_LIB)
