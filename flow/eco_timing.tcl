# Timing ECO on the routed database, sourced by the ECO stage with the design open at {slow fast}.
#
# The routed wires are extracted by the kit's rules, and each corner reads them at signoff's scaling of
# the capacitance (1.12 at slow and 0.88 at fast, the C_UNIT of its SPEF files). Pass 5 of the top
# read -0.089 ns on the platform's scaling and -0.474 ns at signoff. Where slack misses the target,
# repair works on those parasitics: new and resized cells are legalised with every other cell locked,
# only the nets whose pins changed lose their wires, and the router routes them again with every
# other wire in place.

# Extraction runs in a session of its own on a copy of the database: in the routing session it
# rewrote some wires at pins into diagonal segments, which the detailed router then refused
# (DRT-1010 on 29 untouched nets).
proc eco_parasitics {tag} {
    global out
    write_db $out/eco_$tag.odb
    set script [open $out/eco_extract_$tag.tcl w]
    puts $script "read_db $out/eco_$tag.odb"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
    puts $script "write_spef $out/eco_$tag.spef"
    close $script
    file delete -force $out/eco_$tag.spef
    exec openroad -no_init -no_splash -exit -threads 8 $out/eco_extract_$tag.tcl > $out/eco_extract_$tag.log 2>@1
    file delete -force $out/eco_$tag.odb
    if {![file exists $out/eco_$tag.spef]} { error "extraction wrote no $out/eco_$tag.spef" }
    eco_read_parasitics $tag
}

proc eco_read_parasitics {tag} {
    global out
    set file [open $out/eco_$tag.spef]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "no C_UNIT line in $out/eco_$tag.spef"
        }
        set file [open $out/eco_${tag}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $out/eco_${tag}_$corner.spef
    }
    align_port_budgets
}

proc eco_slacks {} {
    set slacks {}
    foreach {scene kind} {slow max fast min} {
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]]
        lappend slacks [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $kind]]
    }
    return $slacks
}

proc eco_net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        dict set pins [$net getName] [lsort [concat \
            [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
            [lmap bterm [$net getBTerms] { list [$bterm getName] }]]]
    }
    return $pins
}

# signal nets with two or more pins and no wires
proc eco_unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend names [$net getName] }
    }
    return $names
}

proc eco_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Chains of four or more rebuffer cells in a row on a path that misses setup. Repair after the tree
# left 34 sg13g2_buf_1 in a row on the top's worst path of pass 6 (-0.687 ns at global route), which
# later repair did not take out.
proc eco_buffer_chains {block} {
    set names {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0.0 -scenes slow] {
        set run {}
        foreach point [get_property $path_end points] {
            set pin_name [get_full_name [get_property $point pin]]
            set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [string match rebuffer* $inst_name] && [[$inst getMaster] getName] eq "sg13g2_buf_1"} {
                if {[lindex $run end] ne $inst_name} { lappend run $inst_name }
                continue
            }
            if {[llength $run] >= 4} { foreach name $run { dict set names $name 1 } }
            set run {}
        }
        if {[llength $run] >= 4} { foreach name $run { dict set names $name 1 } }
    }
    return [dict keys $names]
}

# Returns a list: nets routed again, cells added or changed, slacks before, slacks after repair.
# Driver pins over their capacitance limit, on the extracted wires at signoff's scaling of each
# corner. Top pass 12's signoff run found the f-theta SRAM's A_DOUT[0] driving 68.89 fF at slow (at
# most 64) over 250 um of wire to its first buffer, which the estimates of placement and global route
# had kept under the limit, so repair_design, which estimates the nets that it repairs, left it.
proc eco_cap_violators {} {
    with_output_to_variable text { report_check_types -max_capacitance -violators -no_line_splits }
    set pins {}
    foreach line [split $text \n] {
        if {[string match "*VIOLATED*" $line]} { lappend pins [lindex $line 0] }
    }
    set pins [lsort -unique $pins]
    if {[sta::max_capacitance_violation_count] && ![llength $pins]} {
        error "max capacitance: [sta::max_capacitance_violation_count] violations, but none read from the report"
    }
    return $pins
}

proc eco_electrical {} {
    return [llength [eco_cap_violators]]
}

# Each driver pin over its capacitance limit gets a buffer of its own at the pin, which takes over
# the whole net; legalisation puts it on the nearest free site.
proc eco_cap_buffers {block} {
    set count 0
    foreach name [eco_cap_violators] {
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} { error "max capacitance: no database pin for $name" }
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { error "max capacitance: no place for $name" }
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::eco_cap_buffer -net [$net getName] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_cap_$count -net_name eco_cap_$count
        puts "ECO electrical: $name ([$net getName]) takes a $::eco_cap_buffer at its pin"
        incr count
    }
    return $count
}

proc eco_timing {block setup_target hold_target setup_margin hold_margin} {
    global out route_iterations
    eco_parasitics routed
    set before [eco_slacks]
    set electrical [eco_electrical]
    lassign $before setup_wns - hold_wns -
    puts [format "ECO timing before: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" {*}$before]
    puts "ECO electrical before: $electrical pins over their capacitance limit"
    if {$setup_wns >= $setup_target && $hold_wns >= $hold_target && !$electrical} {
        return [list {} {} $before $before $electrical]
    }

    set pins_before [eco_net_pins $block]
    set cells_before [eco_cells $block]
    # Repair estimates the nets that it changes from placement (the level's wire figures); the others
    # keep their extracted parasitics, read again after that estimate. On a routed design repair_timing
    # builds its buffer trees from global routes, and there it stopped (RSZ-0074, a route to one pin
    # of two, with the router's routes loaded or made afresh) or crashed (none loaded), so for repair
    # the design is taken as placed. The incremental route starts ahead of repair, since it routes
    # only the nets that change while it runs: started after repair, it left pass 6's 61 new nets
    # without wires.
    set unrouted_before [eco_unrouted_nets $block]
    estimate_parasitics -placement
    eco_read_parasitics routed
    est::set_parasitics_src placement
    rename ::design_is_routed ::eco_design_is_routed
    proc ::design_is_routed {} { return 0 }
    # A buffer removed while the incremental route runs joins two routed nets, and the router then
    # stopped, finding no route to the joined pin (GRT-0703, pass 6, also with the nets' wires taken
    # off first). The chains go before the route starts, their joined nets without wires; the route
    # takes up only nets that change while it runs, so each joined net is made again as a new net,
    # and repair's own buffer removal is left out.
    set chains [eco_buffer_chains $block]
    puts "ECO timing: [llength $chains] buffers in chains on failing paths removed"
    foreach name $chains {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    if {[llength $chains]} { remove_buffers {*}$chains }
    set joined {}
    foreach name [eco_unrouted_nets $block] {
        if {$name ni $unrouted_before} { lappend joined $name }
    }
    global_route -start_incremental
    foreach name $joined {
        set old [$block findNet $name]
        set new [odb::dbNet_create $block "eco_joined_$name"]
        foreach iterm [$old getITerms] {
            $iterm disconnect
            $iterm connect $new
        }
        foreach bterm [$old getBTerms] {
            $bterm disconnect
            $bterm connect $new
        }
        odb::dbNet_destroy $old
        $new rename $name
    }
    puts "ECO timing: [llength $joined] joined nets made again"
    hold_test_controls 0
    if {$electrical} { eco_cap_buffers $block }
    # Setup repair here sizes, swaps pins and clones, and adds no buffers: with buffering it strung 30
    # and more buffers in a row within 30 um on one path of pass 6 (delay that no hold check needed),
    # which its estimate read as met and the routed wires missed by 0.65 to 0.72 ns.
    if {$setup_wns < $setup_target} {
        repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,clone"
    }
    if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] < $hold_target} {
        repair_timing -hold -hold_margin $hold_margin
    }
    rename ::design_is_routed {}
    rename ::eco_design_is_routed ::design_is_routed
    set repaired [eco_slacks]
    puts [format "ECO timing after repair (estimate on new nets): setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" {*}$repaired]

    # only new and changed cells move
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $name
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_connect

    # nets whose pins changed, or that reach a cell that was added, resized or moved
    set moved {}
    foreach name $changed { dict set moved $name 1 }
    set cells_after [eco_cells $block]
    dict for {name cell} $cells_after {
        if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 end] ne [lrange $cell 1 end]} {
            dict set moved $name 1
        }
    }
    set pins_after [eco_net_pins $block]
    set dirty {}
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set dirty $name 1
            continue
        }
        foreach pin $pins {
            if {[llength $pin] == 2 && [dict exists $moved [lindex $pin 0]]} {
                dict set dirty $name 1
                break
            }
        }
    }
    # Each changed net loses its wires, and one of its pins is connected again so that the
    # incremental route sees the net as changed.
    foreach name [dict keys $dirty] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        reconnect_first_pin $net
    }
    puts "ECO timing: [llength $changed] cells added or changed, [dict size $moved] moved or changed, [dict size $dirty] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set unrouted {}
    foreach name [eco_unrouted_nets $block] {
        if {$name ni $unrouted_before} { lappend unrouted $name }
    }
    if {[llength $unrouted]} {
        error "the ECO route left [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
    }
    return [list [dict keys $dirty] $changed $before $repaired $electrical]
}
