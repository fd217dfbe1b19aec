source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/backend.tcl
open_stage $out/7_place.odb {slow fast}
read_mode_sdc func
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# clock tree
# The tree's default non-default rule doubles the root's spacing, which the pins one track apart on
# the north edge cannot give, so the tree is built on the default rule.
repair_clock_inverters
clock_tree_synthesis -apply_ndr none -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers -repair_clock_nets
# A tree buffer at the top drove six fabric-clock registers 1,100 um away (224 ps of slew at typical).
repair_clock_nets -max_wire_length $max_wire_length
set_propagated_clock [all_clocks]

# Useful skew: each register listed in late_clock_pins takes its clock through a chain of
# late_clock_buffers buffers of its own, which the tree builder would not give it.
foreach pin_name $late_clock_pins {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} { error "late clock pin $pin_name: [llength $pin] pins found" }
    set index [lsearch -exact $late_clock_pins $pin_name]
    for {set i 0} {$i < $late_clock_buffers} {incr i} {
        insert_buffer -buffer_cell $late_clock_buffer -load_pins $pin \
            -buffer_name late_clock_${index}_$i -net_name late_clock_${index}_$i
    }
    puts "late clock: $pin_name behind $late_clock_buffers $late_clock_buffer"
}
detailed_placement

# Port budgets count from the mean arrival at the registers, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_mode_sdc func
estimate_parasitics -placement
align_port_budgets

set report [open $out/cts_summary.rpt w]
proc summary {stage} {
    global report
    foreach scene {slow fast} {
        puts $report [format "%-12s %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage $scene \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]]
    }
    flush $report
}
summary "tree"

# setup in func, then hold with the test controls free so that shift and BIST paths are repaired too
hold_test_controls 0
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
summary "setup repair"
free_test_controls
repair_timing -hold -hold_margin $hold_margin
hold_test_controls 0
# The tree's own wire buffers can stand where no logic stood at the spares stage: pass 5's top left
# one on the clock input's wire 200.5 um from the nearest group, north of the logic band.
puts "spare groups added after the tree: [cover_repaired_cells [ord::get_db_block] [expr {$spare_reach - 5}]]"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
align_port_budgets
summary "final"
close $report

save_stage 8_cts

# reports
set block [ord::get_db_block]
set buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} { incr buffers }
    }
}
set report [open $out/cts_summary.rpt a]
puts $report "clock buffers $buffers"
puts $report [format "cells %d" [llength [$block getInsts]]]
close $report
report_clock_skew -setup -scenes slow > $out/cts_skew.rpt
report_clock_skew -hold -scenes fast >> $out/cts_skew.rpt
report_clock_latency -scenes slow >> $out/cts_skew.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/cts_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts_electrical.rpt
report_design_area > $out/cts_area.rpt
