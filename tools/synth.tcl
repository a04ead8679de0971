# Synthesis of pinner_oht

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [file normalize $env(PLATFORM_DIR)]
set contexts $env(CONTEXTS)
set out [file normalize $env(SYNTH_DIR)]
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# Read the slow corner, RVT first because the first library sets the units
set liberty_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}

# Read the SRAM macros last, because their views are in ns and pF
read_liberty {*}[lmap macro $env(SYNTH_MACROS) { string cat $liberty_dir/ $macro .lib }]

# Bar the cells that the platform bars, scan flops, which the layout swaps
# in, and clock gates other than the one that clock_gate places
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# Keep to DFFHQNx1 to x3, the flops with an SDFH scan twin
set_dont_use {DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Name the two synchronous resets
set_reset_inputs {core_rst_n fabric_rst_n}

# Keep registers by name and polarity for the RTL comparison at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL at the chosen number of contexts
if {[info exists env(SYNTH_RTL)] && $env(SYNTH_RTL) ne ""} {
    set sources $env(SYNTH_RTL)
} else {
    set sources [lsort [glob $root/rtl/*.v]]
}
read_rtl -top pinner_oht -parameter CONTEXTS=$contexts {*}$sources
link_design pinner_oht

# Keep every clock gate, the always-open ones too
set clock_gates {}
foreach cell [get_cells -hierarchical *u_cell] {
    if {[get_property $cell ref_name] eq "ICGx1_ASAP7_75t_R"} {
        lappend clock_gates $cell
    }
}
puts "synth: keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

synthesize -stages $out/stages

# Write the netlist and the register record
write_netlist -flat $out/pinner_oht.v
write_register_record $out/registers.tsv

# Report cells, area and timing at SS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate -path_count 40 > $out/estimate.txt

# Count cells by kind
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 inverters 0 macros 0]
set area [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set kind cells
    dict incr counts cells
    switch -glob -- $master {
        DFF* { dict incr counts flops }
        ICG* { dict incr counts clock_gates }
        BUF* { dict incr counts buffers }
        INV* { dict incr counts inverters }
        fakeram* { dict incr counts macros; set kind macros }
    }
    dict set area $kind [expr {[dict get $area $kind] + [get_property $cell area]}]
}
set handle [open $out/summary.txt w]
puts $handle "contexts $contexts"
dict for {kind count} $counts {
    puts $handle "$kind $count"
}
puts $handle [format "cell_area_um2 %.1f" [dict get $area cells]]
puts $handle [format "macro_area_um2 %.1f" [dict get $area macros]]
close $handle
puts "synth: CONTEXTS=$contexts $counts cell area [format %.1f [dict get $area cells]] um2"
