source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/backend.tcl
open_stage $out/9_groute.odb {slow fast}
set_thread_count $route_threads

# The stubborn-tile passes after the eighth iteration took minutes each and left two to sixteen markers,
# so routing stops there and the markers are reported.
set route_iterations 8
set_routing_layers -signal $min_routing_layer-$max_routing_layer

detailed_route -output_drc $out/droute_drc.rpt -droute_end_iter $route_iterations -verbose 1

# A diode that repair adds after routing needs another pass of the router, and that pass can lengthen
# other wires past the ratio again, so repair repeats for a few rounds.
check_antennas -report_file $out/droute_antenna_first.rpt
set antenna_round 0
while {[ant::antenna_violation_count] > 0 && $antenna_round < $antenna_rounds} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    check_placement -verbose
    global_connect
    detailed_route -output_drc $out/droute_drc.rpt -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $out/droute_antenna.rpt
    incr antenna_round
}
check_antennas -report_file $out/droute_antenna.rpt
set antenna_nets [ant::antenna_violation_count]

save_stage 10_droute

# reports on the router's own parasitics estimate
set ::clock_tree_built 1
read_mode_sdc func
estimate_parasitics -global_routing
align_port_budgets
set drc_markers 0
if {[file exists $out/droute_drc.rpt]} {
    set file [open $out/droute_drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr drc_markers }
    }
    close $file
}
set report [open $out/droute_summary.rpt w]
puts $report [format "router DRC markers %d" $drc_markers]
puts $report [format "nets breaking the antenna rule %d" $antenna_nets]
foreach scene {slow fast} {
    puts $report [format "%s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]]
}
close $report
