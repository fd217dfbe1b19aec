# The band of rows under the macros, above the bands' channel. The centre region needs 36 um of it
# at a density of 0.60, and the crossing of the cell memory's span needs its horizontal tracks: at
# 75 um the die after rounding to whole rows is 13,193,992 um2.
set logic_band_depth 75.0

# a partition's north gap, between its north macros (partition coordinates, um)
set band_north_gap {794.08 1214.72}

# The expander, the clip's shared front (every clip register that no band unit holds) and one unit
# of the clip for each band. The shared front takes stage c's shared registers and the stall: on
# the first timing-driven placement they stood outside the regions, and c_covered[3] missed setup
# by 2.37 ns after repair. The memory BIST's controller joins it: outside the regions on placed
# trial 10 its registers stood from x 447 to 7,340 um, and expected[2] to compare_fail[0] missed
# setup by 1.10 ns.
set centre_registers {^(u_expander/|u_axis_in/|u_band_clip/|u_mbist_ctrl/|trap_|beat_|cell_capture_)}
set stage_c_registers {^u_band_clip/(c_|g_piece)}
source [file join [file dirname [info script]] regions.tcl]

# The north gap of a band in die coordinates (dbu). Every north pin of the band must lie in it.
proc band_gap {block index} {
    global band_north_gap
    set dbu [$block getDbUnitsPerMicron]
    set band [$block findInst u_band$index]
    set box [$band getBBox]
    lassign $band_north_gap low high
    set low [expr {[$box xMin] + round($low * $dbu)}]
    set high [expr {[$box xMin] + round($high * $dbu)}]
    foreach iterm [$band getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin yMax] < [$box yMax] - round(2 * $dbu)} continue
        if {[$pin xMin] < $low || [$pin xMax] > $high} { error "u_band$index pin [[$iterm getMTerm] getName] outside the north gap" }
    }
    return [list $low $high]
}

# Global placement reads a region as one rectangle and sees no macro inside it, so every region
# is a rectangle clear of the macros: each band unit in the macro row over its own gap, units 1
# and 2 against the cell memory's halo, and the centre in the rows under the macros, centred on
# the cell memory. Global placement also counts the die's
# fixed decap rows (55,793 um2) against each region and raises the region's density to fit, so a
# unit is 640 um wide, where 410 um would hold its cells at 0.60. At 1,000 um (placed trial 16)
# the units' cells spread, and setup before repair missed by 5.05 ns at unit 1's stall copy,
# against 1.81 ns at 640 um.
set unit_width 640.0

# The centre's cells (152,000 um2 on the first placement) filled 2.9 mm of the band under the
# macros to 0.85 and left 57 cells that legalization could not place once repair had buffered the
# clip's broadcast to the units. At 4.2 mm the band holds them at 0.60 with the fixed decap
# counted as global placement counts it.
set centre_width 4200.0

proc macro_row_bottom {block} {
    global macro_halo
    set bottom {}
    foreach inst [$block getInsts] {
        if {![is_macro $inst] || [[$inst getMaster] getName] eq $::block_master} continue
        lappend bottom [[$inst getBBox] yMin]
    }
    return [expr {[tcl::mathfunc::min {*}$bottom] - round($macro_halo * [$block getDbUnitsPerMicron])}]
}

# The cell memory pair is centred between the gaps of bands 1 and 2, on the site grid: its span
# with halos (dbu).
proc cell_memory_span {block} {
    global macro_halo macro_gap
    set dbu [$block getDbUnitsPerMicron]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set width [[[$block findInst {u_expander\/u_cell_lo\/u_macro}] getMaster] getWidth]
    set gap [expr {round($macro_gap * $dbu)}]
    set halo [expr {round($macro_halo * $dbu)}]
    set west_gap [lindex [band_gap $block 1] 1]
    set east_gap [lindex [band_gap $block 2] 0]
    set low_x [expr {round(double($west_gap + $east_gap - $gap) / 2 - $width) / $site * $site}]
    set west [expr {$low_x - $halo}]
    set east [expr {$low_x + 2 * $width + $gap + $halo}]
    if {$west < $west_gap || $east > $east_gap} { error "the cell memory does not fit between the gaps of bands 1 and 2" }
    return [list $west $east]
}

proc unit_span {block index} {
    global unit_width
    set width [expr {round($unit_width * [$block getDbUnitsPerMicron])}]
    switch -- $index {
        1 {
            set east [lindex [cell_memory_span $block] 0]
            return [list [expr {$east - $width}] $east]
        }
        2 {
            set west [lindex [cell_memory_span $block] 1]
            return [list $west [expr {$west + $width}]]
        }
        default {
            lassign [band_gap $block $index] low high
            return [list [expr {($low + $high - $width) / 2}] [expr {($low + $high + $width) / 2}]]
        }
    }
}
# cell memory pair between the gaps of bands 1 and 2, f-theta table beside unit 2
proc top_macro_x {block name width} {
    global macro_halo
    set dbu [$block getDbUnitsPerMicron]
    lassign [cell_memory_span $block] west east
    switch -glob $name {
        */u_cell_lo/u_macro { return [expr {double($west) / $dbu + $macro_halo}] }
        */u_cell_hi/u_macro { return [expr {double($east) / $dbu - $macro_halo - $width}] }
        */u_ftheta/u_macro {
            set site [[[lindex [$block getRows] 0] getSite] getWidth]
            set x [expr {[lindex [unit_span $block 2] 1] + round($macro_halo * $dbu)}]
            return [expr {double(($x + $site - 1) / $site * $site) / $dbu}]
        }
    }
    error "no place for macro $name"
}

# Legalization in the band under the cell memory found no site for 55 cells within its default
# reach of 240 um after setup repair, with the macros above and the partitions below, so every
# stage legalizes with a reach of 960 um along the rows.
if {![llength [info commands detailed_placement_in_reach]]} {
    rename detailed_placement detailed_placement_in_reach
    proc detailed_placement {args} {
        detailed_placement_in_reach -max_displacement {2000 100} {*}$args
    }
}

# The clip's stall enables every clip register in one stage. On placed trial 7 its loads in the
# units of bands 0 and 3, about 3 mm from the centre, missed setup by up to 2.24 ns, so each unit
# takes its loads from a copy of the register and of the gates that it drives (the enable's
# inverter among them), which placement puts beside the unit, and the distance falls on the
# stall's inputs.
set split_registers {^u_band_clip/stall\$}

# Each band's first line and line count are computed from the stage-b registers b_t0, b_end,
# b_eot and b_visible, which the shared c_covered also reads. On placed trial 8 band 3's line
# count took them from the centre, about 3 mm away, through the span logic in the same stage, and
# missed setup by 2.23 ns. Each unit takes a copy of those registers and of the gates between them
# and the unit, so that the distance falls on the copies' inputs, where only the enable stands.
set line_span_registers {^u_band_clip/b_(t0|end|eot|visible)(\[|\$)}

proc placement_regions {block} {
    global macro_halo centre_registers stage_c_registers centre_width split_registers line_span_registers
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set rows_bottom [expr {[[[$block findInst u_band0] getBBox] yMax] + round($macro_halo * $dbu)}]
    set macro_row [macro_row_bottom $block]
    set units {}
    set taken [dict create]
    foreach index {0 1 2 3} {
        set members [band_unit_members $block [$block findInst u_band$index] $stage_c_registers]
        lassign [unit_span $block $index] low high
        lappend units [list unit$index [list $low $macro_row $high [$core yMax]] $members]
    }
    set line_span {}
    foreach inst [$block getInsts] {
        if {[is_register $inst] && [regexp $line_span_registers [plain_inst_name $inst]]} { lappend line_span $inst }
    }
    if {![llength $line_span]} { error "no register matches $line_span_registers" }
    set units [lmap unit $units {
        lassign $unit name box members
        list $name $box [concat $members [copy_cone_for_unit $block $line_span [list $name $members]]]
    }]
    foreach unit $units {
        foreach inst [lindex $unit 2] { dict set taken [$inst getName] 1 }
    }
    set unit_members [lmap unit $units { list [lindex $unit 0] [lindex $unit 2] }]
    foreach inst [$block getInsts] {
        if {![is_register $inst] || ![regexp $split_registers [plain_inst_name $inst]]} continue
        set net [lindex [output_nets $inst] 0]
        if {$net eq ""} continue
        set copies [dict create [$net getName] [split_by_unit $block $inst $unit_members]]
        foreach sink [net_sinks $net] {
            if {![is_register $sink]} { split_by_unit $block $sink $unit_members $copies }
        }
    }
    # the memo of what each cell reaches predates the copies
    array unset ::reached
    set regions {}
    lassign [cell_memory_span $block] west east
    set half [expr {round($centre_width / 2 * $dbu)}]
    lappend regions [list centre [list [expr {($west + $east) / 2 - $half}] $rows_bottom [expr {($west + $east) / 2 + $half}] $macro_row] \
        [centre_members $block $centre_registers $taken]]
    return [concat $regions $units]
}

# The staggered grid reaches every cell within 150 um with about 100 groups (102 on trial 7),
# about 0.9% of its 46,000 placed cells, so the compact top keeps the share near 1%.
set spare_share {0.85 1.15}

# floorplan targets held by the placement check
set utilization_basis free
set utilization_range {0.10 0.60}
set macro_places {
    u_band0 R0 above_strip
    u_band1 R0 above_strip
    u_band2 R0 above_strip
    u_band3 R0 above_strip
    u_expander/u_cell_lo/u_macro R0 {between_gaps 1 2}
    u_expander/u_cell_hi/u_macro R0 {between_gaps 1 2}
    u_sweep_ctrl/u_ftheta/u_macro R0 {between_gaps 2 3}
}
