# Functional mode

set core_period 909
set fabric_period 2500
set scan_enable 0

source [file join [file dirname [info script]] common.sdc]
