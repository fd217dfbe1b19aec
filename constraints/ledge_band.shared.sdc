source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan controls: held low for functional capture and BIST, high for shift
set_case_analysis $scan_shift [get_ports scan_en]
# test mode holds the resets inactive and opens the clock gates, in shift only
set_case_analysis $scan_shift [get_ports test_mode]

if {$bist_port ne "free"} {
    set bist_select [get_pins -of_objects [get_nets -of_objects [get_pins */u_macro/A_BIST_EN]] -filter "direction == output"]
    # the bitmap registers that drive every macro's A_BIST_EN select the BIST or the functional port
    set_case_analysis $bist_port $bist_select
}

# drive and load
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# every port is registered next to its pin
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $port_delay [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
