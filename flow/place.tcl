source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/backend.tcl
open_stage $out/6_spares.odb {slow fast}
read_mode_sdc func

free_test_controls
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# port buffers and electrical repair with the test controls free, since buffer_ports passes over an
# input that case analysis holds, then setup repair on the legalized placement in func
if {$input_port_buffer eq $port_buffer} {
    buffer_ports -inputs -outputs -buffer_cell $port_buffer
} else {
    buffer_ports -inputs -buffer_cell $input_port_buffer
    buffer_ports -outputs -buffer_cell $port_buffer
}
# A level with fixed input nets keeps each input port's net to its port buffer and diodes: left to
# repair, the tree stage's hold repair put delay cells (sg13g2_dlygate4sd3_1, with a small gate) on
# the partition's input nets, and the top's wire into the pin then brought three of them to antenna
# ratios of 330 to 387 in the strict deck (top pass 12). Delay for hold goes behind the port buffer,
# whose output protects the rest of the net.
if {$input_port_nets_fixed} {
    set fixed_nets [fixed_input_nets]
    puts "input port nets kept from repair: [llength $fixed_nets]"
}
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
hold_test_controls 0
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
puts "spare groups added after repair: [cover_repaired_cells [ord::get_db_block] [expr {$spare_reach - 5}]]"
detailed_placement
optimize_mirroring
check_placement -verbose

# buffers added by repair take their supplies here
global_connect

save_stage 7_place

# reports: slow corner, func mode
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die [$block getDieArea]

set summary [open $out/place_summary.rpt w]
puts $summary [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_width $core_height]
puts $summary [format "cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
puts $summary [format "utilization %.1f%% (cells and macros over the core), %.1f%% (cells over the core outside macros and blocks)" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts $summary [format "func slow setup WNS %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
close $summary

report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack -format summary > $out/place_worst.rpt
report_checks -scenes slow -path_delay max -group_path_count 20 -format end > $out/place_endpoints.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/place_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/place_hold_paths.rpt
report_design_area > $out/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.rpt
