source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan controls: held low for functional capture and BIST, high for shift
set_case_analysis $scan_shift [get_ports scan_en]
# test mode holds the resets inactive and opens the clock gates, in shift only
set_case_analysis $scan_shift [get_ports test_mode]

if {$bist_port ne "free"} {
    set bist_select [get_pins -of_objects [get_nets -of_objects [get_pins -hierarchical */u_macro/A_BIST_EN]] -filter "direction == output"]
    # the mbist_ctrl registers that drive the top macros' A_BIST_EN select the BIST or the functional port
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

# stream, modulator bus and core scan chains on clk_core (the top's seventh core chain is 55, after
# the fabric's chain 54)
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set core_chains {}
for {set chain 0} {$chain < 54} {incr chain} { lappend core_chains $chain }
lappend core_chains 55
set core_scan_inputs [get_ports [concat scan_en test_mode [lmap chain $core_chains { string cat scan_in\[$chain\] }]]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $axis_delay $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $axis_delay [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]
set_output_delay {*}$outside -max $mod_delay [get_ports {mod_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {mod_out[*]}]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

# AHB-Lite, interrupt and the fabric scan chain on clk_fab
set fab_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*]}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max $ahb_delay $fab_inputs
set_input_delay {*}$outside -min 0.0 $fab_inputs
set_output_delay {*}$outside -max $ahb_delay $fab_outputs
set_output_delay {*}$outside -min 0.0 $fab_outputs
set_input_delay {*}$outside -max [expr {0.4 * $fab_period}] [get_ports {scan_in[54]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[54]}]
set_output_delay {*}$outside -max [expr {0.4 * $fab_period}] [get_ports {scan_out[54]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[54]}]

# TAP, 40% of TCK outside; TDO leaves on the falling edge and is sampled on the next rising one
set tap_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set tap_outputs [get_ports {jtag_tdo jtag_tdo_en}]
set outside [at_mean_arrival jtag_tck]
set_input_delay {*}$outside -max 20.0 $tap_inputs
set_input_delay {*}$outside -min 0.0 $tap_inputs
set_output_delay {*}$outside -max 20.0 $tap_outputs
set_output_delay {*}$outside -min 0.0 $tap_outputs

# asynchronous inputs: the input delay gives each a launching clock, and the bound below replaces its setup check
set async_inputs [get_ports {sos_in index_in rst_core_n rst_fab_n}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {$scan_shift ? 0.4 * $core_period : 0.0}] [get_ports {sos_in index_in rst_core_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {sos_in index_in rst_core_n}]
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max [expr {$scan_shift ? 0.4 * $fab_period : 0.0}] [get_ports rst_fab_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_fab_n]
# Start-of-scan, index and the resets enter two-flop synchronizers, so only the wire to the first stage is bounded.
# The port's arrival counts from the register at the mean clock arrival, whose latency the bound does not drop,
# so the bound is that latency and the input delay on top of the 4.0 ns of wire.
proc latest_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set latest 0.0
    dict for {corner seconds} $means { set latest [expr {max($latest, [sta::time_sta_ui $seconds])}] }
    return $latest
}
set core_async_bound [expr {[latest_mean_arrival clk_core] + ($scan_shift ? 0.4 * $core_period : 0.0) + 4.0}]
set fab_async_bound [expr {[latest_mean_arrival clk_fab] + ($scan_shift ? 0.4 * $fab_period : 0.0) + 4.0}]
set_max_delay -ignore_clock_latency -from [get_ports {sos_in index_in rst_core_n}] $core_async_bound
# the fabric reset's bound, as above on clk_fab
set_max_delay -ignore_clock_latency -from [get_ports rst_fab_n] $fab_async_bound
# the synchronizers resolve these inputs, so no hold check applies to them
set_false_path -hold -from $async_inputs

# crossings
set crossing_bound [expr {min($core_period, $fab_period)}]
# AHB requests and held data reach clk_core through a request and acknowledge handshake
set_max_delay -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core] $crossing_bound
# acknowledges, read data and the core-in-reset level return to clk_fab through synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab] $crossing_bound
# the BIST start level held in the TAP register enters clk_core through a two-flop synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk_core] $core_period
# BIST status and the core-in-reset level enter jtag_tck through two-flop synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks jtag_tck] $core_period
# the three clocks are asynchronous, so crossings have no hold relation
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks jtag_tck]
