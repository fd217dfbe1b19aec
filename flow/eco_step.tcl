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
        # other net's wires in place. A net whose marker came back once already (ECO_NUDGE, pass 6's
        # top: _18083_ shorted to a VSS via stack between two pins on either side of a rail, four
        # times) also has the cells at its marker moved along the row by legalisation, with every
        # other cell locked, and their nets routed again too.
        set nets {}
        set boxes {}
        set file [open $::env(ECO_DRC)]
        set names {}
        foreach line [split [read $file] \n] {
            set found [regexp -all -inline {net:(\S+)} $line]
            if {[llength $found]} { set names [lmap {- name} $found { set name }] }
            if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
                foreach name $names { dict lappend boxes $name [list $x0 $y0 $x1 $y1] }
            }
            foreach name $names {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
                dict set nets $name $net
            }
        }
        close $file
        puts "nets to route again: [dict size $nets] [dict keys $nets]"
        set nudge [expr {[info exists ::env(ECO_NUDGE)] ? $::env(ECO_NUDGE) : {}}]
        set moved {}
        set unrouted_before [eco_unrouted_nets $block]
        if {[dict size $nets]} {
            global_route -start_incremental
            set dbu [$block getDbUnitsPerMicron]
            set locked {}
            dict for {name net} $nets {
                if {$name ni $nudge || ![dict exists $boxes $name]} continue
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set box [$inst getBBox]
                    foreach marker [dict get $boxes $name] {
                        lassign $marker x0 y0 x1 y1
                        if {[$box xMax] >= $x0 * $dbu && [$box xMin] <= $x1 * $dbu && [$box yMax] >= $y0 * $dbu - 2 * $dbu && [$box yMin] <= $y1 * $dbu + 2 * $dbu} {
                            dict set moved [$inst getName] $inst
                        }
                    }
                }
            }
            if {[dict size $moved]} {
                set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
                foreach inst [$block getInsts] {
                    if {[dict exists $moved [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
                # Legalisation may put a cell back where it stood, so the shift grows until it moves.
                dict for {name inst} $moved {
                    lassign [$inst getLocation] x y
                    foreach shift {4 -4 8 -8 16 -16} {
                        $inst setLocation [expr {$x + $shift * $site_width}] $y
                        detailed_placement
                        lassign [$inst getLocation] new_x new_y
                        if {abs($new_x - $x) >= 2 * $site_width || $new_y != $y} break
                    }
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                    puts "nudged $name from [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] to [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]"
                }
                foreach inst $locked { $inst setPlacementStatus PLACED }
                check_placement -verbose
                dict for {name inst} $moved {
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
                        dict set nets [$net getName] $net
                    }
                }
            }
            dict for {name net} $nets {
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
                # one pin connected again, so that the incremental route sees the net as changed
                reconnect_first_pin $net
            }
            global_route -end_incremental
            detailed_route -output_drc $::env(ECO_DRC_OUT) -droute_end_iter $route_iterations -verbose 1
            foreach name [eco_unrouted_nets $block] {
                if {$name ni $unrouted_before} { error "the markers step left net $name without wires" }
            }
            write_db $::env(ECO_OUT)
        }
        write_result [dict create nets [dict keys $nets] nudged [dict keys $moved]]
    }
    timing {
        lassign [eco_timing $block $eco_setup_target $eco_hold_target $eco_setup_margin $eco_hold_margin] \
            nets cells before repaired electrical
        if {[llength $nets]} { write_db $::env(ECO_OUT) }
        write_result [dict create nets $nets cells $cells before $before repaired $repaired electrical $electrical]
    }
    report {
        eco_parasitics final
        set slacks [eco_slacks]
        set electrical [eco_electrical]
        report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/eco_paths.rpt
        report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/eco_hold_paths.rpt
        write_result [dict create slacks $slacks electrical $electrical]
    }
    default { error "unknown ECO step $step" }
}
