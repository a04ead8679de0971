# Functional mode with a clock slew limit that no tree meets

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# Limit the clock network to 5 ps, far below any buffered edge
set_max_transition -clock_path 5 [all_clocks]
