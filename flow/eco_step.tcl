# One step of the ECO stage, in an openroad session of its own: ECO_STEP is "markers" (the nets that
# the router's markers name are routed again), "timing" (one round of timing repair on the routed
# wires) or "report". It reads ECO_IN, writes ECO_OUT when it changed the design, and writes its
# figures to ECO_RESULT as a Tcl dict.
source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/backend.tcl
source $flow_dir/$level/eco_settings.tcl
source $flow_dir/eco_timing.tcl
set step $::env(ECO_STEP)
open_stage $::env(ECO_IN) {slow fast}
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

proc write_result {result} {
    set file [open $::env(ECO_RESULT) w]
    puts $file $result
    close $file
}

switch $step {
    markers {
        # Each signal net that a marker names loses its wires and is routed again, with every
        # other net's wires in place.
        set nets {}
        set file [open $::env(ECO_DRC)]
        foreach line [split [read $file] \n] {
            foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
                dict set nets $name $net
            }
        }
        close $file
        puts "nets to route again: [dict size $nets] [dict keys $nets]"
        if {[dict size $nets]} {
            global_route -start_incremental
            dict for {name net} $nets {
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
            global_route -end_incremental
            detailed_route -output_drc $::env(ECO_DRC_OUT) -droute_end_iter $route_iterations -verbose 1
            write_db $::env(ECO_OUT)
        }
        write_result [dict create nets [dict keys $nets]]
    }
    timing {
        lassign [eco_timing $block $eco_setup_target $eco_hold_target $eco_setup_margin $eco_hold_margin] \
            nets cells before repaired
        if {[llength $nets]} { write_db $::env(ECO_OUT) }
        write_result [dict create nets $nets cells $cells before $before repaired $repaired]
    }
    report {
        eco_parasitics final
        set slacks [eco_slacks]
        report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/eco_paths.rpt
        report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/eco_hold_paths.rpt
        write_result [dict create slacks $slacks]
    }
    default { error "unknown ECO step $step" }
}
