source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/backend.tcl
open_stage $out/10_droute.odb {slow fast}
set_thread_count $route_threads
set ::clock_tree_built 1
read_mode_sdc func
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]

# parasitics extracted from the routed wires, the same set for both corners
proc extract_routed {name} {
    global out
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $out/$name.spef
    foreach scene {slow fast} { read_spef -corner $scene $out/$name.spef }
}

set report [open $out/eco_summary.rpt w]
proc summary {stage} {
    global report
    foreach scene {slow fast} {
        puts $report [format "%-8s %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage $scene \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]]
    }
    flush $report
}
extract_routed eco_before
summary "routed"

# Only the cells that repair adds or resizes may move: every other placed cell is locked around the
# legalization. Repair can unlock a cell that it tries in another size, so moves are found by place.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# slew and capacitance on the extracted wires, then hold with the test controls free as after the tree
global_route -start_incremental
repair_design
free_test_controls
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
hold_test_controls 0
set added 0
set resized 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
        continue
    }
    lassign [dict get $before [$inst getName]] status master
    if {[[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
        incr resized
    }
}
detailed_placement
global_connect

# the nets of each new, resized or moved cell lose their wires, and everything else keeps its own
set touched {}
set moved 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        lassign [dict get $before [$inst getName]] status master x y
        $inst setPlacementStatus $status
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]} continue
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts $report "cells added $added, resized $resized, resized or moved $moved, nets rerouted [dict size $touched]"

detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 8 -verbose 1
check_antennas -report_file $out/eco_antenna_first.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    check_placement -verbose
    global_connect
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 8 -verbose 1
}
check_antennas -report_file $out/eco_antenna.rpt
puts $report "nets breaking the antenna rule [ant::antenna_violation_count]"
set drc_markers 0
if {[file exists $out/eco_drc.rpt]} {
    set file [open $out/eco_drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr drc_markers }
    }
    close $file
}
puts $report "router DRC markers $drc_markers"

save_stage 11_eco

extract_routed eco_after
summary "eco"
close $report
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/eco_hold_paths.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_electrical.rpt
