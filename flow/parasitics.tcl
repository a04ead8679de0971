# Parasitics of the final layout

read_db $::env(PARASITICS_ODB)
source [file join [file dirname [info script]] extraction.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PARASITICS_SPEF)
