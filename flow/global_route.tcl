source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/backend.tcl
open_stage $out/8_cts.odb {slow fast}
set ::clock_tree_built 1
read_mode_sdc func
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]

# The top sees this block through an abstract without antenna values, so a long wire at the top
# into one of its inputs goes unchecked there. Each input gets a diode next to its pin.
set diode_master [$db findMaster $antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [set net [$bterm getNet]] eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set pin_box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], [$pin_box xMin]))}]
    set y [expr {[$pin_box yMin] > [$core yMax] - $row_height ? [$core yMax] - $row_height : [$core yMin]}]
    set diode [odb::dbInst_create $block $diode_master "port_diode_$diodes"]
    connect_fixed [$diode findITerm A] $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}

# A hardened block's abstract has no antenna values either, so at a level with blocks a diode goes
# beside each block input and beside each gate that a block output drives.
set block_diodes 0
set block_insts {}
if {[info exists block_pattern]} { set block_insts [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $block_pattern] }
foreach name $block_insts {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set targets {}
        if {[$iterm isInputSignal]} {
            lappend targets $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {$sink ne $iterm && [$sink isInputSignal]} { lappend targets $sink }
            }
        }
        foreach target $targets {
            lassign [$target getAvgXY] found x y
            if {!$found} { lassign [[$target getInst] getLocation] x y }
            set diode [odb::dbInst_create $block $diode_master "block_diode_$block_diodes"]
            [$diode findITerm A] connect $net
            $diode setLocation [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], $x))}] \
                [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
            $diode setPlacementStatus PLACED
            incr block_diodes
        }
    }
}
global_connect
detailed_placement
check_placement -verbose

# decap: each cell's value is its area, so the target is the share of the cells' area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set decap_cells {}
foreach name $decap_masters {
    set master [$db findMaster $name]
    lappend decap_cells $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
analyze_power_grid -net VDD
# insert_decap refuses to run beside spacer cells, the kit's decap cells among them, so the fixed decap
# cells that keep a row clear (row_decap_*, from the floorplan) come out just for it, with no placement
# in between, and go back wherever insert_decap left their place free; what it took of a row's span is
# filled again with the smallest decap. Pass 8 took them out ahead of the diodes' legalisation, which
# moved tie cells into the emptied row above the partitions, and repair later put two buffers in its
# gaps, on a rail that no strap reaches. The placer keeps the cells that it has seen, so they come out
# by its own remove_fillers, which takes every spacer cell (no other stands here yet), and a second
# legalisation, with every cell already legal, lets it forget them before insert_decap.
set row_decaps {}
set spacers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr spacers }
    if {![string match row_decap_* [$inst getName]]} continue
    lappend row_decaps [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}
if {$spacers != [llength $row_decaps]} { error "$spacers spacer cells ahead of insert_decap, [llength $row_decaps] of them row decap cells" }
remove_fillers
foreach inst [$block getInsts] {
    if {[string match row_decap_* [$inst getName]]} { error "remove_fillers left [$inst getName]" }
}
detailed_placement
insert_decap -target_cap [expr {$decap_area_share * $cell_area}] -cells $decap_cells
set row_ys [lsort -unique [lmap row_decap $row_decaps { lindex $row_decap 4 }]]
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] in $row_ys} { lappend taken [list [$box xMin] [$box xMax] [$box yMin]] }
}
set restored 0
set unrestored {}
foreach row_decap $row_decaps {
    lassign $row_decap name master orient x y
    set width [[$db findMaster $master] getWidth]
    set free 1
    foreach span $taken {
        if {[lindex $span 2] == $y && [lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set free 0; break }
    }
    if {!$free} {
        lappend unrestored [list $orient $x $y $width]
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr restored
}
set smallest [$db findMaster [lindex $decap_masters end]]
set step [$smallest getWidth]
set refilled 0
foreach span $unrestored {
    lassign $span orient x0 y width
    for {set x $x0} {$x + $step <= $x0 + $width} {incr x $step} {
        set free 1
        foreach taken_span $taken {
            if {[lindex $taken_span 2] == $y && [lindex $taken_span 0] < $x + $step && [lindex $taken_span 1] > $x} { set free 0; break }
        }
        if {!$free} continue
        set inst [odb::dbInst_create $block $smallest "row_decap_refill_$refilled"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr refilled
    }
}
puts "row decap cells put back: $restored of [llength $row_decaps], with $refilled [$smallest getName] in the rest"
global_connect
check_placement -verbose

# global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# A probe (flow/groute_probe.tcl) stops after a short route that may leave congestion, to judge a
# placement by its overflow and congestion report without waiting for the full route.
if {[info exists ::groute_probe_iterations]} {
    global_route -congestion_report_file $out/groute_probe_congestion.rpt \
        -congestion_iterations $::groute_probe_iterations -allow_congestion -verbose
    return
}
global_route -congestion_report_file $out/groute_congestion.rpt -congestion_iterations 100 -verbose

# Repair on the routed estimate, hold last: with the slew repair after it, two SRAM data pins of the
# partition missed hold by 0.12 ns once routed.
estimate_parasitics -global_routing
align_port_budgets
repair_design -max_wire_length $max_wire_length
hold_test_controls 0
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin -cap_margin $route_slew_margin

# The route margin is for func paths. The scan flops' shift-data checks are timed in func too, so they
# are left out of that pass, and shift paths take the tree's margin with the test controls free.
set scan_flops [get_lib_cells */sg13g2_sdfrbpq*]
set_disable_timing $scan_flops -from CLK -to SCD
repair_timing -hold -hold_margin $route_hold_margin
unset_disable_timing $scan_flops -from CLK -to SCD
free_test_controls
repair_timing -hold -hold_margin $hold_margin
hold_test_controls 0
puts "spare groups added after repair at global route: [cover_repaired_cells $block [expr {$spare_reach - 5}]]"

# Hold repair puts delay cells on the input ports after their diodes were placed, so a port diode can
# stand tens of um from the gate that it guards and join it only above Metal3: the kit's antenna deck,
# counting a diode only from the metal where it joins the gate, found ratios of 270 and 512 at such
# cells in the top's GDS of pass 9. Every gate on an input port's net gets a diode beside it, and so
# does an SRAM input on a long net, as one at the top was, with a ratio of 230.
proc sink_diodes {block diode_master} {
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set targets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [set net [$bterm getNet]] eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne [$diode_master getName]} { lappend targets $iterm }
        }
    }
    # SRAM inputs only on nets that span more than the level's sram_diode_span: a diode on every
    # SRAM input of the partition (1,323 in all) cost its setup 2 ns at global route
    set long [expr {round($::sram_diode_span * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::sram_masters} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set xs {}
            set ys {}
            foreach other [$net getITerms] {
                lassign [$other getAvgXY] found x y
                if {!$found} { lassign [[$other getInst] getLocation] x y }
                lappend xs $x
                lappend ys $y
            }
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$span > $long} { lappend targets $iterm }
        }
    }
    set count 0
    foreach target $targets {
        lassign [$target getAvgXY] found x y
        if {!$found} { lassign [[$target getInst] getLocation] x y }
        set diode [odb::dbInst_create $block $diode_master "sink_diode_$count"]
        connect_fixed [$diode findITerm A] [$target getNet]
        $diode setLocation [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], $x))}] \
            [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
        $diode setPlacementStatus PLACED
        incr count
    }
    return $count
}
set sink_diodes [sink_diodes $block $diode_master]
global_connect
puts "diodes beside the gates of input ports and the SRAM inputs: $sink_diodes"
# The repaired design is routed again in full: at the top the incremental route after repair ran
# for over 45 minutes in its maze router, where the first full route had taken two. The top's full
# route after repair then ended 100 iterations later with two tiles over capacity by one track, which
# the detailed router can take, so some congestion is allowed here.
detailed_placement
global_route -congestion_report_file $out/groute_congestion_repaired.rpt -congestion_iterations 30 -allow_congestion

# antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect
check_antennas -report_file $out/groute_antenna.rpt

save_stage 9_groute

# reports
estimate_parasitics -global_routing
align_port_budgets
set decap_area 0.0
set decaps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $decap_masters} continue
    set master [$inst getMaster]
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr decaps
}
set report [open $out/groute_summary.rpt w]
puts $report [format "port diodes %d, block pin diodes %d, diodes beside input gates and SRAM inputs %d" $diodes $block_diodes $sink_diodes]
puts $report [format "decap cells %d, %.0f um2, %.2f%% of %.0f um2 of cells" $decaps $decap_area [expr {100 * $decap_area / $cell_area}] $cell_area]
foreach scene {slow fast} {
    puts $report [format "%s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]]
}
puts $report [format "cells %d" [llength [$block getInsts]]]
close $report
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/groute_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/groute_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/groute_electrical.rpt
report_design_area > $out/groute_area.rpt
