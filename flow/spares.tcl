source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
open_stage $out/5_stitch.odb slow

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# keep-outs: macros and hardened blocks with their halos
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set partition [expr {[[$inst getMaster] getName] in $blocks}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $partition]
}

# A grid point inside a keep-out moves to the nearest free edge of it. One over a partition is
# dropped instead: the partition holds its own groups, and the points moved off its 2 mm width
# crowded the channels with groups that the reach never needed.
proc fit_point {x y} {
    global keepouts core_x0 core_y0 core_x1 core_y1 dbu
    set margin [expr {round(5 * $dbu)}]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 partition
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        if {$partition} { return {} }
        set moves {}
        if {$x0 - $margin > $core_x0} { lappend moves [list [expr {$x - $x0 + $margin}] [expr {$x0 - $margin}] $y] }
        if {$x1 + $margin < $core_x1} { lappend moves [list [expr {$x1 + $margin - $x}] [expr {$x1 + $margin}] $y] }
        if {$y0 - $margin > $core_y0} { lappend moves [list [expr {$y - $y0 + $margin}] $x [expr {$y0 - $margin}]] }
        if {$y1 + $margin < $core_y1} { lappend moves [list [expr {$y1 + $margin - $y}] $x [expr {$y1 + $margin}]] }
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# staggered grid: rows 140 um apart, groups 280 um apart in a row, alternate rows offset by half of that
set row_pitch [expr {round($spare_row_pitch * $dbu)}]
set column_pitch [expr {round($spare_column_pitch * $dbu)}]
set points {}
set row 0
for {set y [expr {$core_y0 + $row_pitch / 2}]} {$y < $core_y1} {incr y $row_pitch} {
    set start [expr {$core_x0 + $column_pitch / 4 + ($row % 2) * $column_pitch / 2}]
    for {set x $start} {$x < $core_x1} {incr x $column_pitch} {
        set fitted [fit_point $x $y]
        if {![llength $fitted]} continue
        lassign $fitted fitted_x fitted_y
        set close 0
        foreach point $points {
            if {abs([lindex $point 0] - $fitted_x) + abs([lindex $point 1] - $fitted_y) < $row_pitch / 2} { set close 1 }
        }
        if {!$close} { lappend points [list $fitted_x $fitted_y] }
    }
    incr row
}

# Cells to cover, on a grid of 10 um bins. Decap and fill serve no ECO, and the top's fixed decap
# rows beside the partitions had drawn a row of groups along each of them.
set bin [expr {round(10 * $dbu)}]
set columns [expr {($core_x1 - $core_x0) / $bin + 1}]
set rows [expr {($core_y1 - $core_y0) / $bin + 1}]
set occupied [lrepeat [expr {$columns * $rows}] 0]
set first_cell [lrepeat [expr {$columns * $rows}] {}]
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [physical_only $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr cells

    # cells that global placement left over a keep-out are moved out by legalization
    if {[fit_point $x $y] ne [list $x $y]} continue
    set index [expr {(($y - $core_y0) / $bin) * $columns + ($x - $core_x0) / $bin}]
    lset occupied $index 1
    if {![llength [lindex $first_cell $index]]} { lset first_cell $index [list $x $y] }
}

proc bin_index {point} {
    global columns rows bin core_x0 core_y0
    set column [expr {min($columns - 1, max(0, ([lindex $point 0] - $core_x0) / $bin))}]
    set row [expr {min($rows - 1, max(0, ([lindex $point 1] - $core_y0) / $bin))}]
    return [expr {$row * $columns + $column}]
}

# Manhattan distance in bins from every bin to the nearest source bin (0 in the grid), by two passes
proc transform {grid} {
    global columns rows
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set index [expr {$row * $columns + $column}]
            set value [lindex $grid $index]
            if {$column > 0} { set value [expr {min($value, [lindex $grid [expr {$index - 1}]] + 1)}] }
            if {$row > 0} { set value [expr {min($value, [lindex $grid [expr {$index - $columns}]] + 1)}] }
            lset grid $index $value
        }
    }
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        for {set column [expr {$columns - 1}]} {$column >= 0} {incr column -1} {
            set index [expr {$row * $columns + $column}]
            set value [lindex $grid $index]
            if {$column < $columns - 1} { set value [expr {min($value, [lindex $grid [expr {$index + 1}]] + 1)}] }
            if {$row < $rows - 1} { set value [expr {min($value, [lindex $grid [expr {$index + $columns}]] + 1)}] }
            lset grid $index $value
        }
    }
    return $grid
}

proc distances {points} {
    global columns rows
    set grid [lrepeat [expr {$columns * $rows}] [expr {$columns + $rows}]]
    foreach point $points { lset grid [bin_index $point] 0 }
    return [transform $grid]
}

# The occupied bin farthest from a group, in bins, and the centre of its first cell. The bin's own
# centre can lie in a partition's halo where the bin holds cells in a channel beside it (top, from
# commit c67e335: a cell at x 6,129.0 um, its bin centred at 6,124.6), and no group is placed there.
proc farthest {points} {
    global occupied first_cell columns bin core_x0 core_y0
    set grid [distances $points]
    set worst 0
    set where {}
    set index 0
    foreach used $occupied distance $grid {
        if {$used && $distance > $worst} {
            set worst $distance
            set where [lindex $first_cell $index]
        }
        incr index
    }
    return [list $worst $where]
}

# grid points with no logic within half a column pitch are dropped
set to_logic [transform [lmap used $occupied { expr {$used ? 0 : $columns + $rows} }]]
set points [lmap point $points {
    if {[lindex $to_logic [bin_index $point]] * $bin > $column_pitch / 2} continue
    set point
}]

# a bin still out of reach gets a group of its own; the bin size is taken off the reach
set reach [expr {round($spare_reach * $dbu) / $bin - 1}]
while {1} {
    lassign [farthest $points] worst where
    if {$worst <= $reach} break
    set point [fit_point {*}$where]
    if {![llength $point] || $point in $points} { error "no spare group can reach the cells at $where" }
    lappend points $point
}

set group 0
foreach point $points {
    create_spare_group $block $group {*}$point
    incr group
}
finish_spares $block

set report [open $out/spares.rpt w]
puts $report [format "spare groups %d of %d gates and a tie cell" $group [llength $spare_masters]]
puts $report [format "spare gates %d, %.2f%% of %d cells" [expr {$group * [llength $spare_masters]}] \
    [expr {100.0 * $group * [llength $spare_masters] / $cells}] $cells]
puts $report [format "farthest 10 um bin from a group %.0f um (Manhattan, in whole bins)" [expr {double([lindex [farthest $points] 0] * $bin) / $dbu}]]
close $report

save_stage 6_spares
