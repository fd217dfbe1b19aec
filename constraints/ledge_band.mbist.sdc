set core_period 8.333
set scan_shift 0
set bist_port 1

# the top keeps 3.3 ns of each cycle, so the band sees 5.0 ns outside its pins
set port_delay 5.0

source [file join [file dirname [info script]] ledge_band.shared.sdc]
