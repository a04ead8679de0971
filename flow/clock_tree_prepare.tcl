# Clock tree preparation

set block [ord::get_db_block]

# Take the SRAM clock pins off their nets
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers that they talk to. The finish hook hangs each one on
# the register tree next to it.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { ![get_property $pin is_clock] } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
    puts "Clock tree: [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
  }
}
if { [llength $::sram_clock_pins] != $::env(SRAM_COUNT) } {
  error "expected $::env(SRAM_COUNT) SRAM clock pins, found [llength $::sram_clock_pins]"
}

# Price clock wires on the layer that carries the tree
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Aim the tree at the clock pin slew limit
set_max_transition -clock_path $::env(CLOCK_SLEW_AIM) [all_clocks]
