# Functional mode

# Core clock period in ps. The layout is built for the 1,200 MHz speed
# grade (833 ps). Each sign-off configuration's modes set CORE_PERIOD_PS,
# as a Tcl variable and in the environment, so that one layout is timed at
# 833 ps and at the mission's 909 ps.
if {[info exists ::CORE_PERIOD_PS]} {
    set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 833
}
set fabric_period 2500
set scan_enable 0

source [file join [file dirname [info script]] common.sdc]
