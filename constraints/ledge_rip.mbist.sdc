set core_period 8.333
set fab_period 12.5
set scan_shift 0
set bist_port 1
set axis_delay 3.7
set mod_delay 3.3
set ahb_delay 6.2

source [file join [file dirname [info script]] ledge_rip.shared.sdc]
