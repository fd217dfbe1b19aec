set core_period 40.0
set fab_period 40.0
set scan_shift 1
set bist_port free
set axis_delay 16.0
set mod_delay 16.0
set ahb_delay 16.0

source [file join [file dirname [info script]] ledge_rip.shared.sdc]
