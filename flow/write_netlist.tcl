# Netlist of a layout

read_db $::env(NETLIST_ODB)

# Find the taps, fillers and decaps, which carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if { $type == "CORE_SPACER" || $type == "CORE_WELLTAP" || [string match ENDCAP* $type] } {
      lappend physical [$master getName]
    }
  }
}

# Write them with the supply connections, or leave them out
if { [info exists ::env(NETLIST_PHYSICAL)] && $::env(NETLIST_PHYSICAL) } {
  write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
} else {
  write_verilog -remove_cells $physical $::env(NETLIST_FILE)
}
