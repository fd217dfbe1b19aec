source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl

read_lefs
read_libraries slow
read_verilog $out/synth.v
link_design $level
source $::env(KIT_COPY)/setRC.tcl

# buffers that ABC put in are left to placement repair
remove_buffers

# outline from the synthesized area
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set scan_growth 0.0
set scan_master_of {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[dict exists $scan_master_of [$master getName]]} {
        set scan_master [$db findMaster [dict get $scan_master_of [$master getName]]]
        set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
        incr flops
    }
}
set logic_area [expr {($cell_area + $scan_growth) * (1.0 + $decap_share)}]
set core_area [expr {($logic_area + $macro_area) / $target_utilization}]

set sram_width 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_width [expr {max($sram_width, double([[$inst getMaster] getWidth]) / $dbu)}]
    }
}

if {[llength $fixed_core]} {
    lassign $fixed_core core_width core_height
} else {
    set core_width [expr {sqrt($core_area * $aspect_ratio)}]
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
    set core_height [expr {ceil($core_width / $aspect_ratio / $row_height) * $row_height}]
}

# the north gap carries every input pin, so a small design is widened at the same aspect ratio
set widened 0
if {$core_width < 2 * $sram_width + $min_macro_gap} {
    set widened 1
    set core_width [expr {ceil((2 * $sram_width + $min_macro_gap) / $site_width) * $site_width}]
    set core_height [expr {ceil($core_width / $aspect_ratio / $row_height) * $row_height}]
}

set report [open $out/floorplan.rpt w]
puts $report [format "cells %d, cell area %.0f um2 after removing ABC buffers" $cells $cell_area]
puts $report [format "flip-flops to scan %d, growth %.0f um2" $flops $scan_growth]
puts $report [format "logic area with %.0f%% decap %.0f um2" [expr {100 * $decap_share}] $logic_area]
puts $report [format "macro area %.0f um2" $macro_area]
puts $report [format "core area at %.0f%% %.0f um2" [expr {100 * $target_utilization}] $core_area]
puts $report [format "core %.2f x %.2f um (%.3f:1), gap between north macros %.2f um" $core_width $core_height \
    [expr {$core_width / $core_height}] [expr {$core_width - 2 * $sram_width}]]
if {$widened} {
    puts $report [format "widened to keep %.0f um between the north macros, utilization %.1f%%" $min_macro_gap \
        [expr {100 * ($logic_area + $macro_area) / ($core_width * $core_height)}]]
}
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
$block setMinRoutingLayer [[[$db getTech] findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[[$db getTech] findLayer $max_routing_layer] getRoutingLevel]

# bitmap macros: tile A in the north corners with pins facing south, tile B in the south corners facing north
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [string map {\\/ /} [$inst getName]]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    switch -glob $name {
        */u_sram_nw/u_macro { set place [list $core_x0 [expr {$core_y1 - $height}] R0] }
        */u_sram_ne/u_macro { set place [list [expr {$core_x1 - $width}] [expr {$core_y1 - $height}] R0] }
        */u_sram_sw/u_macro { set place [list $core_x0 $core_y0 MX] }
        */u_sram_se/u_macro { set place [list [expr {$core_x1 - $width}] $core_y0 MX] }
        default { error "no place for macro $name" }
    }
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# tie cells, one per load
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# pins: mod_out through the south gap, every other port through the north gap
constrain_pins $block
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

save_stage 1_floorplan
