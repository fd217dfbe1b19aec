source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/backend.tcl
source $flow_dir/$level/eco_settings.tcl
source $flow_dir/eco_timing.tcl
open_stage $out/10_droute.odb {slow fast}
set_thread_count $route_threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_sdc func
set_flow_dont_use
set route_iterations 8
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc count_markers {file_name} {
    if {![file exists $file_name]} { return 0 }
    set count 0
    set file [open $file_name]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $file
    return $count
}

# The router stops after its eighth iteration and may leave a marker or two (pass 5's top: one Metal2
# short to VSS). Each signal net that a marker names loses its wires and is routed again on its own,
# with every other net's wires in place.
proc reroute_marker_nets {block drc_file} {
    global out route_iterations
    set nets {}
    if {[file exists $drc_file]} {
        set file [open $drc_file]
        foreach line [split [read $file] \n] {
            foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
                dict set nets $name $net
            }
        }
        close $file
    }
    puts "nets to route again: [llength [dict keys $nets]] [dict keys $nets]"
    if {[dict size $nets]} {
        global_route -start_incremental
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
    }
    return [dict keys $nets]
}

file delete -force $out/eco_drc.rpt
set marker_nets [reroute_marker_nets $block $out/droute_drc.rpt]

# timing on the routed wires at signoff's scaling, repaired where it misses the level's ECO targets,
# for up to eco_rounds rounds; the router's markers after each round are routed again once more
set eco_nets {}
set eco_cells {}
set eco_marker_nets {}
set eco_rounds_run 0
set eco_round_slacks {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    lassign [eco_timing $block $eco_setup_target $eco_hold_target $eco_setup_margin $eco_hold_margin] \
        nets cells before repaired
    lappend eco_round_slacks $before
    if {![llength $nets]} break
    incr eco_rounds_run
    lappend eco_nets {*}$nets
    lappend eco_cells {*}$cells
    file copy -force $out/eco_drc.rpt $out/eco_timing_drc_$round.rpt
    lappend eco_marker_nets {*}[reroute_marker_nets $block $out/eco_timing_drc_$round.rpt]
}

save_stage 11_eco

# reports
set report [open $out/eco_summary.rpt w]
puts $report "nets routed again for the router's markers [llength $marker_nets]: $marker_nets"
set round 0
foreach slacks $eco_round_slacks {
    incr round
    puts $report [format "timing before repair round %d: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $round {*}$slacks]
}
puts $report "timing repair: $eco_rounds_run rounds, [llength [lsort -unique $eco_cells]] cells added or changed, [llength [lsort -unique $eco_nets]] nets routed again"
puts $report "nets routed again for the markers after timing repair [llength $eco_marker_nets]: $eco_marker_nets"
puts $report "router DRC markers after [count_markers [expr {[file exists $out/eco_drc.rpt] ? "$out/eco_drc.rpt" : "$out/droute_drc.rpt"}]]"
if {$eco_rounds_run} {
    eco_parasitics final
    puts $report [format "timing after the ECO route: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" {*}[eco_slacks]]
    report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/eco_paths.rpt
    report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/eco_hold_paths.rpt
}
close $report
