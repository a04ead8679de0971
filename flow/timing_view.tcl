# Timing view of one corner

source [file join [file dirname [info script]] view_libraries.tcl]
view_read_libraries $::env(VIEW_LIBERTY_DIR) $::env(VIEW_CORNER)
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Read the functional constraints without the port drivers
# A driving cell on the clock port would be counted into every arc of the
# model, which shows the top level a better hold than flat timing does.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell { args } {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
rename set_driving_cell ""
rename view_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name pinner_oht_$::env(VIEW_CORNER) -cell_name pinner_oht $::env(VIEW_LIB)
