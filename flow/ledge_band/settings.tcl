# outline
set target_utilization 0.56
set aspect_ratio 1.6
set decap_share 0.04
set core_margin_x 9.6
set core_margin_y 7.56

# The outline is re-derived from the routed pass 6: 782,039 um2 of cells with decap and 600,410 um2
# of macros at 56% and 1.6:1, rounded to whole sites and rows (the first pass's outline routed at 58.0%).
set fixed_core {1989.60 1243.62}

# macros
set macro_halo 10.0
set min_macro_gap 140.0

# layers
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# scan: chains of each clock port, by the scan port bit they use
set scan_chains {clk_core {0 1 2 3 4 5 6 7 8 9 10 11}}
set max_chain_length 600

# spares: the plan's staggered grid
# The reach alone needs 0.81% of the cells in groups of four, so a fifth gate brings the share to
# about 1%.
set spare_masters {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_mux2_1 sg13g2_inv_2 sg13g2_a21oi_1}
set spare_row_pitch 140.0
set spare_column_pitch 280.0
set spare_reach 150.0
set spare_share {0.85 1.15}

# placement
set place_density 0.60

# floorplan targets held by the placement check: cells and macros over the core
set utilization_basis core
# the placed block lies below the routed 56% by the tree, hold repair and decap
set utilization_range {0.47 0.58}
set macro_places {
    */u_sram_nw/u_macro R0 north_west
    */u_sram_ne/u_macro R0 north_east
    */u_sram_sw/u_macro MX south_west
    */u_sram_se/u_macro MX south_east
}

# mod_out leaves through the south gap between the macro pairs, every other pin enters through the north gap
proc pin_rules {block} {
    global macro_halo
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set west 0
    set east [[$block getDieArea] xMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[string match *u_sram_nw* [$inst getName]]} { set west [expr {[$box xMax] + $halo}] }
        if {[string match *u_sram_ne* [$inst getName]]} { set east [expr {[$box xMin] - $halo}] }
    }
    return [list {mod_out*} south $west $east * north $west $east]
}
