# Region members are found from the netlist: a band unit by its connections to its band, the
# centre by the names that synthesis keeps on the expander's and the clip's front registers.

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

proc signal_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL"}]
}

# cells on the other side of a net, without clock and scan pins and antenna diodes
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        lappend sinks [$iterm getInst]
    }
    return $sinks
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [signal_net [$iterm getNet]]} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
        if {[signal_net [$iterm getNet]]} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc plain_inst_name {inst} {
    return [string map {\\/ / \\[ [ \\] ]} [$inst getName]]
}

# The registers, macros and blocks that a cell reaches through gates, memoized by name in
# ::reached. A register counts from its output, so its own enable loop brings itself back.
proc reached {inst} {
    set name [$inst getName]
    if {[info exists ::reached($name)]} { return $::reached($name) }
    set ends {}
    foreach net [output_nets $inst] {
        if {[$net getBTermCount] > 0} { lappend ends port }
        foreach sink [net_sinks $net] {
            if {[is_register $sink] || [is_macro $sink]} {
                lappend ends [$sink getName]
            } else {
                lappend ends {*}[reached $sink]
            }
        }
    }
    set ::reached($name) [lsort -unique $ends]
    return $::reached($name)
}

proc reaches_only {inst allowed} {
    set ends [reached $inst]
    if {![llength $ends]} { return 0 }
    foreach end $ends {
        if {$end ne [$inst getName] && ![dict exists $allowed $end]} { return 0 }
    }
    return 1
}

# A band unit holds the registers from the clip's stage c to the band (those that reach only
# the band and the unit's own registers, none of them a stage-c register), the registers that
# take a band output straight, and every gate that drives only the unit.
proc band_unit_members {block band stop_pattern} {
    set allowed [dict create [$band getName] $band]
    set registers {}
    foreach inst [$block getInsts] {
        if {[is_register $inst]} { lappend registers $inst }
    }
    foreach iterm [$band getITerms] {
        if {![$iterm isOutputSignal] || ![signal_net [set net [$iterm getNet]]]} continue
        foreach sink_pin [$net getITerms] {
            if {[[$sink_pin getMTerm] getName] eq "D"} { dict set allowed [[$sink_pin getInst] getName] [$sink_pin getInst] }
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $registers {
            if {[dict exists $allowed [$inst getName]] || ![reaches_only $inst $allowed]} continue
            set feeds_stage_c 0
            foreach end [reached $inst] {
                if {$end ne [$inst getName] && [regexp $stop_pattern [string map {\\/ /} $end]]} { set feeds_stage_c 1 }
            }
            if {$feeds_stage_c} continue
            dict set allowed [$inst getName] $inst
            set changed 1
        }
    }
    set members [dict values [dict remove $allowed [$band getName]]]
    foreach inst [$block getInsts] {
        if {[is_register $inst] || [is_macro $inst] || ![llength [input_nets $inst]]} continue
        if {[reaches_only $inst $allowed]} { lappend members $inst }
    }
    return $members
}

# The centre holds the registers that match the pattern, less those already taken, and every
# gate that drives only them and the macros.
proc centre_members {block register_pattern taken} {
    set allowed [dict create]
    foreach inst [$block getInsts] {
        if {[is_macro $inst] && [[$inst getMaster] getName] ne $::block_master} { dict set allowed [$inst getName] $inst }
    }
    set members {}
    foreach inst [$block getInsts] {
        if {[dict exists $taken [$inst getName]]} continue
        if {[is_register $inst] && [regexp $register_pattern [plain_inst_name $inst]]} {
            dict set allowed [$inst getName] $inst
            lappend members $inst
        }
    }
    foreach inst [$block getInsts] {
        if {[is_register $inst] || [is_macro $inst] || ![llength [input_nets $inst]]} continue
        if {[reaches_only $inst $allowed]} { lappend members $inst }
    }
    return $members
}

proc cells_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# a box less the macros and their halos, as rectangles
proc free_boxes {block box} {
    global macro_halo
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set pieces [list $box]
    foreach inst [$block getInsts] {
        if {![is_macro $inst]} continue
        set macro [$inst getBBox]
        lassign [list [expr {[$macro xMin] - $halo}] [expr {[$macro yMin] - $halo}] [expr {[$macro xMax] + $halo}] [expr {[$macro yMax] + $halo}]] hx0 hy0 hx1 hy1
        set next {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
                lappend next $piece
                continue
            }
            if {$hx0 > $x0} { lappend next [list $x0 $y0 $hx0 $y1] }
            if {$hx1 < $x1} { lappend next [list $hx1 $y0 $x1 $y1] }
            if {$hy0 > $y0} { lappend next [list [expr {max($x0, $hx0)}] $y0 [expr {min($x1, $hx1)}] $hy0] }
            if {$hy1 < $y1} { lappend next [list [expr {max($x0, $hx0)}] $hy1 [expr {min($x1, $hx1)}] $y1] }
        }
        set pieces $next
    }
    return $pieces
}

proc create_placement_regions {block} {
    set created {}
    foreach entry [placement_regions $block] {
        lassign $entry name box members
        set region [odb::dbRegion_create $block $name]
        # global placement sees no macro inside a region: it put centre cells over the cell memory
        if {[free_boxes $block $box] ne [list $box]} { error "region $name overlaps a macro or its halo" }
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region $name]
        set added 0
        foreach inst $members {
            if {[$inst getGroup] ne "NULL"} { error "[$inst getName] is in region [[$inst getGroup] getName] and $name" }
            if {[$inst isFixed]} continue
            $group addInst $inst
            incr added
        }
        puts "region $name: $added cells"
        lappend created $name
    }

    # The repair inside timing-driven placement stopped (RSZ-2008, "wire step options empty") at
    # the driver of band 2's piece_valid, which stands outside unit 2 and has 233 loads in it, and
    # at the clip's stall, whose loads span the centre and the units. With the regions in, nets of
    # 100 loads or more are held from that repair and buffered by the placement stage's.
    set ::held_nets {}
    foreach net [$block getNets] {
        if {![signal_net $net] || [llength [$net getITerms]] < 100 || [net_driver $net] eq "NULL"} continue
        $net setDoNotTouch 1
        lappend ::held_nets $net
    }
    puts "nets held from repair in global placement: [llength $::held_nets]"
    return $created
}

# each region's cells against its rows, and the cells that global placement left outside it
proc report_placement_regions {block file_name} {
    set dbu [$block getDbUnitsPerMicron]
    set report [open $file_name w]
    foreach region [$block getRegions] {
        set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        set rows 0.0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set rows [expr {$rows + double($x1 - $x0) * ($y1 - $y0)}]
        }
        set members {}
        set outside 0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                lappend members $inst
                set cell [$inst getBBox]
                set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
                set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
                set inside 0
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
                }
                if {!$inside} { incr outside }
            }
        }
        set area [cells_area $members]
        puts $report [format "region %s: %d boxes from x %.2f to %.2f um, %d cells, %.0f um2 in %.0f um2 of rows, %.1f%%, %d outside" \
            [$region getName] [llength $boxes] [expr {double([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]) / $dbu}] \
            [expr {double([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]) / $dbu}] \
            [llength $members] $area [expr {$rows / $dbu / $dbu}] [expr {100 * $area * $dbu * $dbu / $rows}] $outside]
    }
    close $report
}

proc remove_placement_regions {block} {
    foreach net $::held_nets { $net setDoNotTouch 0 }
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] { $group removeInst $inst }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
    if {[llength [$block getRegions]]} { error "placement regions left: [llength [$block getRegions]]" }
}

# A copy of a cell for each band unit that it drives takes over the loads inside that unit. The
# copy's inputs are the cell's, but for a net named in the copies given, whose copy for the same
# unit it takes. Returns the new output nets by unit.
proc split_by_unit {block inst units {input_copies {}}} {
    set net [lindex [output_nets $inst] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} { set output $iterm }
    }
    set nets [dict create]
    foreach unit $units {
        lassign $unit name members
        set inside [dict create]
        foreach member $members { dict set inside [$member getName] 1 }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [dict exists $inside [[$iterm getInst] getName]]} { lappend loads $iterm }
        }
        if {![llength $loads]} continue
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$name"]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set source [$iterm getNet]] eq "NULL"} continue
            if {[dict exists $input_copies [$source getName] $name]} { set source [dict get $input_copies [$source getName] $name] }
            [$copy findITerm [[$iterm getMTerm] getName]] connect $source
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_$name"]
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $copy_net
        }
        puts "[plain_inst_name $inst]: [llength $loads] loads in $name to its copy"
        dict set nets $name $copy_net
    }
    return $nets
}

# The gates between some registers and a band unit: those in the registers' fan-out, through
# gates, that drive the unit's cells, through gates, and are not the unit's own.
proc unit_cone {sources members} {
    set forward [dict create]
    set frontier {}
    foreach register $sources { lappend frontier {*}[output_nets $register] }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach sink [net_sinks $net] {
                if {[is_register $sink] || [is_macro $sink] || [dict exists $forward [$sink getName]]} continue
                dict set forward [$sink getName] $sink
                lappend next {*}[output_nets $sink]
            }
        }
        set frontier $next
    }
    set inside [dict create]
    foreach member $members { dict set inside [$member getName] 1 }
    set cone [dict create]
    set frontier $members
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach net [input_nets $inst] {
                set driver [net_driver $net]
                if {$driver eq "NULL"} continue
                set name [$driver getName]
                if {![dict exists $forward $name] || [dict exists $cone $name] || [dict exists $inside $name]} continue
                dict set cone $name $driver
                lappend next $driver
            }
        }
        set frontier $next
    }
    return [dict values $cone]
}

# A band unit gets its own copy of some registers and of the gates between them and the unit
# (unit_cone), and its cells take their inputs from the copies. Originals left without loads are
# removed. Returns the copies.
proc copy_cone_for_unit {block sources unit} {
    lassign $unit name members
    set cone [unit_cone $sources $members]
    set inside [dict create]
    foreach member $members { dict set inside [$member getName] 1 }
    set cells [dict create]
    foreach inst $cone { dict set cells [$inst getName] $inst }
    foreach register $sources {
        foreach net [output_nets $register] {
            foreach sink [net_sinks $net] {
                if {[dict exists $inside [$sink getName]] || [dict exists $cells [$sink getName]]} { dict set cells [$register getName] $register }
            }
        }
    }
    set nets [dict create]
    set pairs {}
    dict for {cell_name inst} $cells {
        set copy [odb::dbInst_create $block [$inst getMaster] "${cell_name}_$name"]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || ![signal_net [set net [$iterm getNet]]]} continue
            set copy_net [odb::dbNet_create $block "[$net getName]_$name"]
            [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
            dict set nets [$net getName] $copy_net
        }
        lappend pairs [list $inst $copy]
    }
    foreach pair $pairs {
        lassign $pair inst copy
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set source [$iterm getNet]] eq "NULL"} continue
            if {[dict exists $nets [$source getName]]} { set source [dict get $nets [$source getName]] }
            [$copy findITerm [[$iterm getMTerm] getName]] connect $source
        }
    }
    set moved 0
    foreach pair $pairs {
        set inst [lindex $pair 0]
        foreach net [output_nets $inst] {
            set copy_net [dict get $nets [$net getName]]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![dict exists $inside [[$iterm getInst] getName]]} continue
                $iterm disconnect
                $iterm connect $copy_net
                incr moved
            }
        }
    }
    set removed 0
    set alive [dict create]
    foreach inst $cone { dict set alive [$inst getName] $inst }
    set changed 1
    while {$changed} {
        set changed 0
        foreach cell_name [dict keys $alive] {
            set inst [dict get $alive $cell_name]
            set loaded 0
            foreach net [output_nets $inst] {
                if {[llength [net_sinks $net]] || [$net getBTermCount] > 0} { set loaded 1 }
            }
            if {$loaded} continue
            set dead [output_nets $inst]
            dict unset alive $cell_name
            odb::dbInst_destroy $inst
            foreach net $dead { odb::dbNet_destroy $net }
            incr removed
            set changed 1
        }
    }
    set registers [llength [lmap pair $pairs { if {[is_register [lindex $pair 1]]} { set pair } else continue }]]
    puts "$name: copied $registers registers and [expr {[llength $pairs] - $registers}] gates, $moved loads moved to the copies, $removed originals without loads removed"
    return [lmap pair $pairs { lindex $pair 1 }]
}
