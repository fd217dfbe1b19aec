source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl

read_lefs
read_libraries slow
read_verilog $out/synth.v
link_design $level
source $::env(KIT_COPY)/setRC.tcl

# buffers that ABC put in are left to placement repair
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# the top's own logic area, with scan flip-flops and decap
set cells 0
set cell_area 0.0
set scan_growth 0.0
set scan_master_of {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[dict exists $scan_master_of [$master getName]] && ![string match u_jtag_tap\\/* [$inst getName]]} {
        set scan_master [$db findMaster [dict get $scan_master_of [$master getName]]]
        set scan_growth [expr {$scan_growth + double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu - $area}]
    }
}
set logic_area [expr {($cell_area + $scan_growth) * (1.0 + $decap_share)}]

# outline: four bands and three channels wide; band, channel, logic band and macro strip high
set band [$db findMaster $block_master]
set band_width [expr {double([$band getWidth]) / $dbu}]
set band_height [expr {double([$band getHeight]) / $dbu}]
set sram_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && $master ne $band} {
        set sram_height [expr {max($sram_height, double([$master getHeight]) / $dbu)}]
    }
}
set core_width [expr {ceil((4 * $band_width + 3 * $block_channel) / $site_width) * $site_width}]
if {[info exists logic_band_depth]} {
    set logic_band $logic_band_depth
} else {
    set logic_band [expr {max($min_logic_band, $logic_area / $logic_utilization / $core_width)}]
}
set strip [expr {ceil(($strip_rows * $row_height + $macro_halo) / $row_height) * $row_height}]
set core_height [expr {$strip + ceil(($band_height + $block_channel + $logic_band + $sram_height + $macro_halo) / $row_height) * $row_height}]
if {[llength $fixed_core]} {
    lassign $fixed_core core_width core_height
}

set report [open $out/floorplan.rpt w]
puts $report [format "top cells %d, cell area %.0f um2 after removing ABC buffers" $cells $cell_area]
puts $report [format "logic area with scan flip-flops and %.0f%% decap %.0f um2" [expr {100 * $decap_share}] $logic_area]
puts $report [format "band %.2f x %.2f um, four in a row with %.0f um channels" $band_width $band_height $block_channel]
if {[info exists logic_band_depth]} {
    puts $report [format "logic band %.1f um as the outline sets it, macro strip %.2f um" $logic_band $sram_height]
} else {
    puts $report [format "logic band %.1f um at %.0f%%, macro strip %.2f um" $logic_band [expr {100 * $logic_utilization}] $sram_height]
}
puts $report [format "output strip %.2f um, %d rows and the halo" $strip $strip_rows]
puts $report [format "core %.2f x %.2f um" $core_width $core_height]
close $report

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
$block setMinRoutingLayer [[[$db getTech] findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[[$db getTech] findLayer $max_routing_layer] getRoutingLevel]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo [expr {round($macro_halo * $dbu)}]

# bands west to east above the output strip, all in the orientation they were hardened in
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $band} continue
    set index [string index [$inst getName] end]
    set x [expr {$core_x0 + $index * ($band_width + $block_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y0 + $strip}]] -orientation R0 -exact
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# north strip: the top's macros where the outline puts them, pins facing south
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || $master eq $band} continue
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [top_macro_x $block [string map {\\/ /} [$inst getName]] $width]
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y1 - $height}]] -orientation R0 -exact
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Above the bands the core grid's TopMetal1 straps stop 13 um (VDD) and 18 um (VSS) over their edge,
# so the lowest row there gets no via on its lower (VSS) rail. That row is filled with fixed decap
# cells, which draw no more than leakage: a hard blockage did not keep the clock tree's buffers off
# it, with the row taken out insert_decap stopped on the gap ("bad optional access"), and it refuses
# to run beside filler cells (DPL-0054). A row end shorter than the smallest decap stays empty.
# The strip's top row, against the halo under the bands, is filled the same way.
set band_top 0
set band_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $band} continue
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
}
set lowest_row [expr {$band_top + $halo + [$site getHeight]}]
set strip_top [expr {$band_bottom - $halo - [$site getHeight]}]
set fillers 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set above [expr {[$box yMin] >= $band_top && [$box yMin] < $lowest_row}]
    set below [expr {[$box yMax] <= $band_bottom - $halo && [$box yMax] > $strip_top}]
    if {!$above && !$below} continue
    set x [$box xMin]
    foreach name {sg13g2_decap_8 sg13g2_decap_4} {
        set master [$db findMaster $name]
        while {$x + [$master getWidth] <= [$box xMax]} {
            set filler [odb::dbInst_create $block $master "row_decap_$fillers"]
            $filler setOrient [$row getOrient]
            $filler setLocation $x [$box yMin]
            $filler setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            incr fillers
        }
    }
}
puts "decap cells on the rows beside the bands' halo: $fillers"

# tie cells, one per load
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# pins: each modulator bit straight under its band pin, the north pins by interface
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $band} continue
    set index [string index [$inst getName] end]
    for {set bit 0} {$bit < 16} {incr bit} {
        set iterm [$inst findITerm "mod_out\[$bit\]"]
        set box [$iterm getBBox]
        set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        place_pin -pin_name "mod_out\[[expr {16 * $index + $bit}]\]" -layer $layer -location [list $x 0] \
            -pin_size {0.2 0.72} -force_to_die_boundary
    }
}

# output buffers: one for each modulator bit in the strip's two lower rows, each over its band
# pin's x so that the band pin and the port both lie within its width. They are fixed and dont_touch,
# so buffer_ports and repair leave them as placed.
set buffer_master [$db findMaster $output_buffer]
set buffer_width [$buffer_master getWidth]
set bits {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $band} continue
    set index [string index [$inst getName] end]
    for {set bit 0} {$bit < 16} {incr bit} {
        set iterm [$inst findITerm "mod_out\[$bit\]"]
        set box [$iterm getBBox]
        lappend bits [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {16 * $index + $bit}] $iterm]
    }
}
set strip_rows_free {}
set buffer_rows_top 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $strip_top} {
        lappend strip_rows_free [list $row [$box xMin]]
        set buffer_rows_top [expr {max($buffer_rows_top, [$box yMax])}]
    }
}
set strip_rows_free [lsort -integer -index 1 $strip_rows_free]
set strip_windows {}
# A buffer is centred on its pin, or packed to the left where the next pin is closer than a buffer
# width, since pins of a band can stand one track apart.
set site_dbu [$site getWidth]
set core_left [$core xMin]
set bits [lsort -integer -index 0 $bits]
for {set entry 0} {$entry < [llength $bits]} {incr entry} {
    lassign [lindex $bits $entry] pin_x port iterm
    set wanted [expr {$core_left + (($pin_x - $buffer_width / 2 - $core_left) / $site_dbu) * $site_dbu}]
    set leftmost [expr {$core_left + (($pin_x - $buffer_width - $core_left + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set next_x [lindex $bits [expr {$entry + 1}] 0]
    set crowded [expr {$next_x ne "" && $next_x - $pin_x < $buffer_width}]
    set best ""
    for {set index 0} {$index < [llength $strip_rows_free]} {incr index} {
        lassign [lindex $strip_rows_free $index] row free
        set x [expr {max($crowded ? $leftmost : $wanted, $free)}]
        if {$x > $pin_x || $x + $buffer_width < $pin_x} continue
        if {$best eq "" || abs($x - $wanted) < abs([lindex $best 1] - $wanted)} { set best [list $index $x] }
    }
    if {$best eq ""} { error "no room in the output strip for mod_out\[$port\] at [expr {double($pin_x) / $dbu}] um" }
    lassign $best index x
    set row [lindex $strip_rows_free $index 0]
    lset strip_rows_free $index 1 [expr {$x + $buffer_width}]

    set port_net [$iterm getNet]
    set band_net [odb::dbNet_create $block "mod_out_band_$port"]
    $iterm disconnect
    $iterm connect $band_net
    set buffer [odb::dbInst_create $block $buffer_master "mod_out_buffer_$port"]
    [$buffer findITerm A] connect $band_net
    [$buffer findITerm X] connect $port_net
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    dict lappend strip_windows [expr {$port / 16}] $x
}

# Global placement spread logic all along the strip, which then needed 40 spare groups of its own, so
# the strip is blocked but for a window around each band's buffers, where their spare group goes.
set window_margin [expr {round(40 * $dbu)}]
set free_x [$core xMin]
foreach band_index [lsort -integer [dict keys $strip_windows]] {
    set xs [lsort -integer [dict get $strip_windows $band_index]]
    set low [expr {[lindex $xs 0] - $window_margin}]
    set high [expr {[lindex $xs end] + $buffer_width + $window_margin}]
    odb::dbBlockage_create $block $free_x [$core yMin] $low $buffer_rows_top
    set free_x $high
}
odb::dbBlockage_create $block $free_x [$core yMin] [$core xMax] $buffer_rows_top

constrain_pins $block
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

save_stage 1_floorplan
