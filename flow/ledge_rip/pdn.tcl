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
