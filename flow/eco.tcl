source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/backend.tcl
open_stage $out/10_droute.odb {slow fast}
set_thread_count $route_threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# The router stops after its eighth iteration and may leave a marker or two (pass 5's top: one Metal2
# short to VSS). Each signal net that a marker names loses its wires and is routed again on its own,
# with every other net's wires in place.
set nets {}
if {[file exists $out/droute_drc.rpt]} {
    set file [open $out/droute_drc.rpt]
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

set markers_before [llength [dict keys $nets]]
if {[dict size $nets]} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 8 -verbose 1
}

save_stage 11_eco

# reports
set drc_markers 0
if {[dict size $nets] && [file exists $out/eco_drc.rpt]} {
    set file [open $out/eco_drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr drc_markers }
    }
    close $file
}
set report [open $out/eco_summary.rpt w]
puts $report "nets routed again [dict size $nets]: [dict keys $nets]"
puts $report "router DRC markers after [expr {[dict size $nets] ? $drc_markers : 0}]"
close $report
