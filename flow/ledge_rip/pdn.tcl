source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
open_stage $out/2_scan.odb slow

# supplies of the cells, the macros' periphery and array, and the bands
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# global_connect skips dont_touch cells, so the output buffers are released while it runs
set output_buffers [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] mod_out_buffer_*]
foreach name $output_buffers { [[ord::get_db_block] findInst $name] setDoNotTouch 0 }
global_connect
foreach name $output_buffers { [[ord::get_db_block] findInst $name] setDoNotTouch 1 }
set_voltage_domain -name CORE -power VDD -ground VSS

# top logic: Metal1 rails and TopMetal1 straps, under TopMetal2 straps across the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 60.0 -offset 20.0
# Each rail's straps carry the whole die's current from the edge taps over 8 mm, so they are 26 um
# wide: the two rails cover 65% of TopMetal2, under its density limit of 70%. With 20 um straps the
# drop of the top's own logic alone was 1.6% at the slow corner, most of it along the straps.
add_pdn_stripe -grid core -layer TopMetal2 -width 26.0 -spacing 14.0 -pitch 80.0 -offset 28.0 -extend_to_boundary

# The output strip's TopMetal1 straps end 13 um short of the bands, and one wide strap alone cannot
# reach both rails' straps there, so a thin TopMetal2 pair across the strip joins them. Without it
# pdngen finds the strip's rails of one net unconnected (PDN-0179). The wide straps start 8 um higher
# to keep their 5 um spacing from the pair, and the pair stays 5 um clear of the bands' halo.
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -spacing 2.0 -pitch 80.0 -offset 0.5 -starts_with POWER -number_of_straps 2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the bands' supply pins are their TopMetal1 straps, joined from TopMetal2 by vias alone
define_pdn_grid -name bands -macro -cells $block_master -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid bands -layers {TopMetal1 TopMetal2}

# The macros' supply pins run upright on Metal4 and the core grid does not reach them,
# so Metal5 straps cross every macro in a grid of its own.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 18.0 -offset 4.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

pdngen

# Bridges from the output strip to the channels: pdngen ends each channel's TopMetal1 straps at the
# rows beside the bands' halo, so the strip's thin TopMetal2 pair reached the wide straps only through
# Metal1 rails across the channels (pass 8: VDD 17.4 mV, 1.45%, at the strip buffers of u_band3). In
# each channel every rail's TopMetal1 straps are carried down to its thin strap with a TopMetal2 via,
# at least 5 um wide, and no closer than 2 um to the other rail's TopMetal1.
proc strip_bridges {block band_master} {
    set dbu [$block getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]
    set tm1 [$tech findLayer TopMetal1]
    set tm2 [$tech findLayer TopMetal2]
    set bands [lsort -integer -index 0 [lmap inst [lsearch -all -inline -exact -index 1 \
        [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] $band_master] {
        set box [[lindex $inst 0] getBBox]
        list [$box xMin] [$box xMax] [$box yMin]
    }]]
    if {[llength $bands] < 2} { error "strip bridges: [llength $bands] bands" }
    set band_bottom [lindex $bands 0 2]
    set min_width [expr {round(5.0 * $dbu)}]
    set min_space [expr {round(2.0 * $dbu)}]
    set reach [expr {round(50.0 * $dbu)}]
    # the via that joins a 5 um TopMetal1 strap to a thin strap, as pdngen made it for the strip's stubs
    set strip_via ""
    set shapes {}
    foreach net_name {VDD VSS} {
        dict set shapes $net_name tm1 {}
        dict set shapes $net_name vias {}
        set net [$block findNet $net_name]
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} continue
                    if {[string match via6_7_5000_3000_* [$via getName]]} { set strip_via $via }
                    # a via's TopMetal1 enclosure counts as TopMetal1 of its rail
                    if {$tm1 in [list [$via getTopLayer] [$via getBottomLayer]]} {
                        dict set shapes $net_name vias [linsert [dict get $shapes $net_name vias] end [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                    }
                    continue
                }
                set layer [$box getTechLayer]
                if {$layer eq $tm2 && [$box yMax] < $band_bottom} { dict set shapes $net_name thin [list [$box yMin] [$box yMax]] }
                if {$layer eq $tm1} {
                    dict set shapes $net_name tm1 [linsert [dict get $shapes $net_name tm1] end [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
    }
    if {$strip_via eq ""} { error "strip bridges: no 5 by 3 um TopMetal1 to TopMetal2 via in the strip" }
    set bridges 0
    for {set index 0} {$index < [llength $bands] - 1} {incr index} {
        set channel_x0 [lindex $bands $index 1]
        set channel_x1 [lindex $bands [expr {$index + 1}] 0]
        set planned {}
        foreach net_name {VDD VSS} {
            if {![dict exists $shapes $net_name thin]} { error "strip bridges: no thin $net_name strap in the strip" }
            lassign [dict get $shapes $net_name thin] thin_y0 thin_y1
            # the channel's straps of this rail that start near the bands' bottom
            set x0 {}
            set x1 {}
            set top {}
            foreach strap [dict get $shapes $net_name tm1] {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sx0 < $channel_x0 || $sx1 > $channel_x1 || $sy0 > $band_bottom + $reach} continue
                lappend x0 $sx0
                lappend x1 $sx1
                lappend top $sy0
            }
            if {$x0 eq ""} { error "strip bridges: no $net_name strap in the channel at [expr {$channel_x0 / $dbu}] um" }
            set bx0 [tcl::mathfunc::min {*}$x0]
            set bx1 [expr {max([tcl::mathfunc::max {*}$x1], $bx0 + $min_width)}]
            set by1 [expr {[tcl::mathfunc::max {*}$top] + $min_width}]
            dict set planned $net_name [list $bx0 $thin_y0 $bx1 $by1 $thin_y1]
        }
        foreach net_name {VDD VSS} other {VSS VDD} {
            lassign [dict get $planned $net_name] bx0 by0 bx1 by1 thin_y1
            foreach strap [concat [dict get $shapes $other tm1] [dict get $shapes $other vias] [list [lrange [dict get $planned $other] 0 3]]] {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sy0 >= $by1 || $sy1 <= $by0} continue
                if {$sx0 < $bx1 + $min_space && $sx1 > $bx0 - $min_space} {
                    error "strip bridges: $net_name bridge at [expr {$bx0 / $dbu}] um comes within 2 um of $other TopMetal1 at [lmap c $strap { expr {double($c) / $dbu} }]"
                }
            }
            set wire [lindex [[$block findNet $net_name] getSWires] 0]
            odb::dbSBox_create $wire $tm1 $bx0 $by0 $bx1 $by1 STRIPE
            odb::dbSBox_create $wire $strip_via [expr {$bx0 + $min_width / 2}] [expr {($by0 + $thin_y1) / 2}] STRIPE
            puts [format "strip bridge %s %.2f to %.2f um, %.2f to %.2f um" $net_name \
                [expr {double($bx0) / $dbu}] [expr {double($bx1) / $dbu}] [expr {double($by0) / $dbu}] [expr {double($by1) / $dbu}]]
            incr bridges
        }
    }
    return $bridges
}
strip_bridges [ord::get_db_block] $block_master

# Supply taps: three TopMetal2 straps of each rail, spread over the height, get a pin at the
# east and at the west edge. Sign-off takes these points as the supply sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_metal [[[ord::get_db] getTech] findLayer TopMetal2]
set tap_length [expr {round(10 * $dbu)}]
set sources [open $out/supply_taps.rpt w]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_metal} continue
            if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
            lappend straps [list [$box yMin] [$box yMax]]
        }
    }
    set straps [lsort -integer -index 0 -unique $straps]
    if {[llength $straps] < 3} { error "$net_name has [llength $straps] TopMetal2 straps across the die" }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set last [expr {[llength $straps] - 1}]
    foreach index [list 0 [expr {$last / 2}] $last] {
        lassign [lindex $straps $index] y0 y1
        foreach {x0 x1 edge} [list [$die xMin] [expr {[$die xMin] + $tap_length}] west [expr {[$die xMax] - $tap_length}] [$die xMax] east] {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $top_metal $x0 $y0 $x1 $y1
            $pin setPlacementStatus FIRM
            puts $sources [format "%s %s TopMetal2 %.2f %.2f" $net_name $edge [expr {double($x0 + $x1) / 2 / $dbu}] [expr {double($y0 + $y1) / 2 / $dbu}]]
        }
    }
}
close $sources

save_stage 3_pdn
