set core_period 40.0
set scan_shift 1
set bist_port free
set port_delay 16.0

source [file join [file dirname [info script]] ledge_band.shared.sdc]
