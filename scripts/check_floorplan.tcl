read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set level [$block getName]
source flow/$level/settings.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc check {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc plain_name {object} {
    return [string map {\\/ /} [$object getName]]
}

# utilization and outline
# fill cells are left out, decap is counted as cell area
set cell_area 0.0
set decap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict set macros [plain_name $inst] $inst
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_decap_* [$master getName]]} { set decap_area [expr {$decap_area + $area}] }
    }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {$utilization_basis eq "core"} {
    set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    set basis "cells and macros over the core"
} else {
    set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
    set basis "cells over the core outside macros and blocks"
}
# the placed block against the range its settings give, the routed one against the target below
if {![info exists ::env(FINAL)] || !$::env(FINAL)} {
    lassign $utilization_range low high
    check [expr {$utilization >= $low && $utilization <= $high}] \
        [format "utilization %.1f%% (%s) within %.0f%% to %.0f%%" [expr {100 * $utilization}] $basis [expr {100 * $low}] [expr {100 * $high}]]
}

# the routed block against the outline's own targets: utilization at the planned figure, and decap
if {[info exists ::env(FINAL)] && $::env(FINAL)} {
    if {[info exists target_utilization]} {
        check [expr {abs($utilization - $target_utilization) <= 0.01}] \
            [format "routed utilization %.1f%% against %.0f%% (within one point)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
    }
    set decap_pct [expr {100 * $decap_area / ($cell_area - $decap_area)}]
    check [expr {$decap_pct >= 100 * $decap_share}] [format "decap %.2f%% of the other cells' area, at least %.0f%%" $decap_pct [expr {100 * $decap_share}]]
}
if {$aspect_ratio ne ""} {
    set aspect [expr {$core_width / $core_height}]
    check [expr {abs($aspect - $aspect_ratio) <= 0.01 * $aspect_ratio}] [format "core %.2f x %.2f um, aspect %.3f:1 against %.1f:1" $core_width $core_height $aspect $aspect_ratio]
}

# macros: orientation, place and keep-out
set placements [dict create]
foreach {pattern orient corner} $macro_places {
    set found 0
    dict for {name inst} $macros {
        if {![string match $pattern $name]} continue
        set found 1
        set box [$inst getBBox]
        switch [lindex $corner 0] {
            north_west { set placed [expr {[$box xMin] == [$core xMin] && [$box yMax] == [$core yMax]}] }
            north_east { set placed [expr {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]}] }
            south_west { set placed [expr {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]}] }
            south_east { set placed [expr {[$box xMax] == [$core xMax] && [$box yMin] == [$core yMin]}] }
            north { set placed [expr {[$box yMax] == [$core yMax]}] }
            south { set placed [expr {[$box yMin] == [$core yMin]}] }
            above_strip {
                set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
                set strip [expr {int(ceil(($strip_rows * $row_height + $macro_halo * $dbu) / $row_height)) * $row_height}]
                set placed [expr {[$box yMin] == [$core yMin] + $strip}]
            }
            west_of_centre { set placed [expr {[$box yMax] == [$core yMax] && [$box xMax] <= ([$core xMin] + [$core xMax]) / 2}] }
            east_of_centre { set placed [expr {[$box yMax] == [$core yMax] && [$box xMin] >= ([$core xMin] + [$core xMax]) / 2}] }
            between_gaps {
                set halo [expr {round($macro_halo * $dbu)}]
                set west [lindex [band_gap $block [lindex $corner 1]] 1]
                set east [lindex [band_gap $block [lindex $corner 2]] 0]
                set placed [expr {[$box yMax] == [$core yMax] && [$box xMin] - $halo >= $west && [$box xMax] + $halo <= $east}]
            }
        }
        check [expr {[$inst getOrient] eq $orient && $placed}] "macro $name [$inst getOrient] at $corner (expected $orient)"
    }
    check $found "macro $pattern present"
}

dict for {name inst} $macros {
    set halo [$inst getHalo]
    set box [$inst getBBox]
    set margin [expr {round($macro_halo * $dbu) - 1}]
    set keepout [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set clear 1
    foreach row [$block getRows] {
        if {[overlaps [corners [$row getBBox]] $keepout]} { set clear 0 }
    }
    check [expr {$halo ne "NULL" && $clear}] "macro $name has a halo and no rows within $macro_halo um"
}

# channels between hardened blocks in a row
if {[info exists block_channel]} {
    set blocks [lsort -integer -index 1 [lmap inst [dict values $macros] {
        if {![string match $block_pattern [plain_name $inst]]} continue
        list $inst [[$inst getBBox] xMin]
    }]]
    for {set index 1} {$index < [llength $blocks]} {incr index} {
        set gap [um [expr {[[[lindex $blocks $index 0] getBBox] xMin] - [[[lindex $blocks [expr {$index - 1}] 0] getBBox] xMax]}]]
        check [expr {$gap <= $block_channel + 0.01}] [format "channel %.2f um between blocks %d and %d, at most %.0f um" $gap [expr {$index - 1}] $index $block_channel]
    }
}

# pins: edge by name, and the x range that the settings give them
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side ""
    if {[$box yMax] == [$die yMax]} { set side north }
    if {[$box yMin] == [$die yMin]} { set side south }
    set want north
    set range {}
    foreach {pattern edge low_x high_x} [pin_rules $block] {
        # a rule names a bus bit as the timer does, with plain brackets
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
            set want $edge
            set range [list $low_x $high_x]
            break
        }
    }
    set inside 1
    if {[llength $range]} {
        lassign $range low_x high_x
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set inside [expr {$centre >= $low_x && $centre <= $high_x}]
    }
    if {$side ne $want || !$inside} { lappend wrong "$name ($side, expected $want)" }
}
check [expr {[llength $wrong] == 0}] "every signal pin on its edge and segment ([llength $wrong] misplaced)"
if {[llength $wrong]} { puts "  [join [lrange $wrong 0 9] {, }]" }

# routing layers: rails on Metal1, nothing above the top layer
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
check [expr {[$block getMaxRoutingLayer] == $top_level}] "top routing layer $max_routing_layer"
check [expr {[$block getMinRoutingLayer] == [[$tech findLayer $min_routing_layer] getRoutingLevel]}] "lowest signal layer $min_routing_layer"
set supply_layer [expr {[info exists max_supply_layer] ? $max_supply_layer : $max_routing_layer}]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set rails 0
set above {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getName] eq "Metal1"} { incr rails }
            if {[$layer getRoutingLevel] > $supply_level} { lappend above [$layer getName] }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $supply_level} { lappend above [[$box getTechLayer] getName] }
        }
    }
}
check [expr {$rails > 0}] "supply rails on Metal1 ($rails shapes)"
check [expr {[llength $above] == 0}] "no supply wire or pin above $supply_layer ([llength [lsort -unique $above]] layers)"

# Rails: each rail of a row reaches a via to the grid at least every two TopMetal1 strap pitches,
# but in rows that hold no logic, such as the fixed decap beside a halo. Decap, fill and antenna
# diodes draw no current, and the top places block-pin diodes in its decap rows.
set rail_gap 120.0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y0 [$core yMin]
set rail_vias {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "Metal1"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set rail [expr {$core_y0 + round(double($y - $core_y0) / $row_height) * $row_height}]
            dict lappend rail_vias $rail [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set active {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match row_decap_* [$inst getName]]} continue
    if {[regexp {^sg13g2_(fill|decap|antennanp)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend active [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set rail_limit [expr {round($rail_gap * $dbu)}]
set decap_rows 0
set unstrapped {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set used 0
    if {[dict exists $active [$box yMin]]} {
        foreach x [dict get $active [$box yMin]] {
            if {$x >= $x0 && $x <= $x1} { set used 1; break }
        }
    }
    if {!$used} {
        incr decap_rows
        continue
    }
    foreach rail [list [$box yMin] [$box yMax]] {
        set xs {}
        if {[dict exists $rail_vias $rail]} {
            foreach x [dict get $rail_vias $rail] {
                if {$x >= $x0 && $x <= $x1} { lappend xs $x }
            }
        }
        set last $x0
        set gap 0
        foreach x [lsort -integer $xs] {
            set gap [expr {max($gap, $x - $last)}]
            set last $x
        }
        set gap [expr {max($gap, $x1 - $last)}]
        if {$gap > $rail_limit} { lappend unstrapped [format "%s rail at %.2f um: %.1f um without a via" [$row getName] [um $rail] [um $gap]] }
    }
}
check [expr {[llength $unstrapped] == 0}] [format "every row's rails strapped at most %.0f um apart (%d rails over), %d rows without logic left out" $rail_gap [llength $unstrapped] $decap_rows]
if {[llength $unstrapped]} { puts "  [join [lrange $unstrapped 0 9] {, }]" }

# scan chains: traced from each scan input through the flops' SCD and Q pins
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} return
        set input "NULL"
        foreach pin {CLK A} {
            if {[set input [[$driver getInst] findITerm $pin]] ne "NULL"} break
        }
        if {$input eq "NULL"} return
        set net [$input getNet]
    }
}

# the next flop on a chain, or whether the chain reaches its scan output, through repair buffers and
# the hold delay cells of a routed block
proc chain_step {net scan_out {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [list [$iterm getInst] 0] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $scan_out} { return [list NULL 1] }
    }
    if {$depth < 64} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
            if {![$iterm isInputSignal]} continue
            set result [chain_step [[$inst findITerm X] getNet] $scan_out [expr {$depth + 1}]]
            if {[lindex $result 0] ne "NULL" || [lindex $result 1]} { return $result }
        }
    }
    return [list NULL 0]
}

set chained {}
dict for {port chains} $scan_chains {
    foreach chain $chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        set domains {}
        set ended 0
        while {$net ne "NULL" && $length <= 2 * $max_chain_length} {
            lassign [chain_step $net "scan_out\[$chain\]"] next ended
            if {$next eq "NULL"} break
            incr length
            set last $next
            dict set chained [$next getName] 1
            dict set domains [clock_port [$next findITerm CLK]] 1
            set net [[$next findITerm Q] getNet]
        }
        set first_stage [expr {$last ne "" && [regexp {(^|/)stage1(\$|\[|$)} [plain_name $last]]}]
        check [expr {$ended && $length > 0 && $length <= $max_chain_length && [dict keys $domains] eq [list $port] && !$first_stage}] \
            "chain $chain: $length flops on [join [dict keys $domains] {, }], ends at scan_out\[$chain\] $ended, last flop a synchronizer first stage $first_stage"
    }
}
set off_chain 0
set tap_on_chain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master] && ![dict exists $chained [$inst getName]]} { incr off_chain }
    if {[string match u_jtag_tap/* [plain_name $inst]] && [dict exists $chained [$inst getName]]} { incr tap_on_chain }
}
check [expr {$off_chain == 0}] "every scan flip-flop on a chain ($off_chain off)"
check [expr {$tap_on_chain == 0}] "no TAP flip-flop on a chain ($tap_on_chain on)"

# spare cells: count, dont_touch, off the chains, and the farthest cell from a group
set groups {}
set spares 0
set touchable 0
set logic {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group [list $x $y]
        if {![string match *_tie [$inst getName]]} { incr spares }
        if {![$inst isDoNotTouch]} { incr touchable }
        if {[dict exists $chained [$inst getName]]} { incr touchable }
    } elseif {![regexp {^sg13g2_(fill|decap|antennanp)} [[$inst getMaster] getName]]} {
        lappend logic [list $x $y [plain_name $inst]]
    }
}
set centres {}
dict for {group points} $groups {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set share [expr {[llength $logic] ? 100.0 * $spares / [llength $logic] : 0}]
lassign $spare_share share_low share_high
check [expr {$share >= $share_low && $share <= $share_high}] [format "%d spare gates in %d groups, %.2f%% of %d cells, %.2f%% to %.2f%%" $spares [dict size $groups] $share [llength $logic] $share_low $share_high]
check [expr {$touchable == 0}] "every spare cell dont_touch and off the chains"
set worst 0
set farthest ""
foreach cell $logic {
    lassign $cell x y name
    set best inf
    foreach centre $centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$distance < $best} { set best $distance }
    }
    if {$best > $worst} {
        set worst $best
        set farthest [format "%s at (%.1f, %.1f)" $name [um $x] [um $y]]
    }
}
check [expr {[llength $centres] && [um $worst] <= $spare_reach}] [format "farthest cell %.1f um from a spare group (Manhattan), at most %.0f um: %s" [um $worst] $spare_reach $farthest]

puts "check_floorplan $level: $failures failures"
if {$failures} { exit 1 }
