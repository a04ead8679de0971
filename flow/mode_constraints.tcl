# Constraints of one mode

source [file join [file dirname [info script]] view_libraries.tcl]
view_read_libraries $::env(VIEW_LIBERTY_DIR) SS
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Write the mode's constraints as the timer holds them on the built tree
# Port delays then name the register nearest the mean clock arrival.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_OUTPUT)
