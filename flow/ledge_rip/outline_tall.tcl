# A logic band much thinner than this stretches the clip logic along the die: at 102 um
# one clip adder path spread over 3 mm and missed setup by 1.1 ns after placement.
set min_logic_band 250.0
set axis_gap 100.0

# cell memory west of the centre, f-theta table east of it, the stream's pins between them
proc top_macro_x {block name width} {
    global axis_gap macro_gap
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set centre [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
    switch -glob $name {
        */u_cell_hi/u_macro { return [expr {$centre - $axis_gap / 2 - $width}] }
        */u_cell_lo/u_macro { return [expr {$centre - $axis_gap / 2 - 2 * $width - $macro_gap}] }
        */u_ftheta/u_macro { return [expr {$centre + $axis_gap / 2}] }
    }
    error "no place for macro $name"
}

# spare share that the 150 um reach needs over this outline's logic
set spare_share {1.18 1.48}

# floorplan targets held by the placement check: the top's own cells over the core outside the blocks
set utilization_basis free
set utilization_range {0.10 0.60}
set macro_places {
    u_band0 R0 above_strip
    u_band1 R0 above_strip
    u_band2 R0 above_strip
    u_band3 R0 above_strip
    u_expander/u_cell_lo/u_macro R0 west_of_centre
    u_expander/u_cell_hi/u_macro R0 west_of_centre
    u_sweep_ctrl/u_ftheta/u_macro R0 east_of_centre
}
