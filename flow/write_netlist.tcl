# Placed netlist

read_db $::env(NETLIST_ODB)

# Leave out the tap cells, which carry no logic
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match TAPCELL* [$master getName]] } {
      lappend taps [$master getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(NETLIST_FILE)
