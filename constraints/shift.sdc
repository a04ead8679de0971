# Scan shift mode

set core_period 10000
set fabric_period 10000
set scan_enable 1

source [file join [file dirname [info script]] common.sdc]
