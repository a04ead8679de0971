# Parasitics of the final layout

# Extract from the DEF in OpenROAD, the engine and input of the sign-off
# extraction. The router's own extraction read the AHB input paths about
# 2 % faster, which the timing model then carried.
foreach lef $::env(PARASITICS_LEFS) {
  read_lef $lef
}
read_def $::env(PARASITICS_DEF)
source [file join [file dirname [info script]] extraction.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PARASITICS_SPEF)
