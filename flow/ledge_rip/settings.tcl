# outline: the bands in a row along the south edge, the top macros in a strip along the north edge
set block_master ledge_band
# one character after the name, so that the pattern leaves u_band_clip's cells out
set block_pattern u_band?
set block_channel 40.0
set logic_utilization 0.50
set decap_share 0.04
set core_margin_x 9.6
set core_margin_y 7.56
set fixed_core {}

# output strip under the bands: two rows of modulator bit buffers, and a row of decap against the
# bands' halo, whose upper rail the TopMetal1 straps do not reach
set strip_rows 3
set output_buffer sg13g2_buf_2
set aspect_ratio ""

# macros
set macro_halo 10.0
set macro_gap 20.0

# layers
# TopMetal2 is 65% supply straps, and a signal routed in the 14 um gaps broke spacing to them, so
# signals stop at TopMetal1
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set max_supply_layer TopMetal2

# scan: chains of each clock port, by the scan port bit they use
set scan_chains {clk_core {48 49 50 51 52 53 55} clk_fab {54}}
set max_chain_length 600

# spares: the plan's staggered grid
set spare_masters {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_mux2_1 sg13g2_inv_2}
set spare_row_pitch 140.0
set spare_column_pitch 280.0
set spare_reach 150.0

# placement
set place_density 0.60

# the widest part of an edge segment that no blocked span covers
proc widest_free {low high blocked} {
    set pieces [list [list $low $high]]
    foreach {block_low block_high} $blocked {
        set next {}
        foreach piece $pieces {
            lassign $piece piece_low piece_high
            if {$block_low > $piece_low} { lappend next [list $piece_low [expr {min($piece_high, $block_low)}]] }
            if {$block_high < $piece_high} { lappend next [list [expr {max($piece_low, $block_high)}] $piece_high] }
        }
        set pieces $next
    }
    return [lindex [lsort -decreasing -command {apply {{a b} {
        expr {([lindex $a 1] - [lindex $a 0]) - ([lindex $b 1] - [lindex $b 0])}
    }}} $pieces] 0]
}

# s_axis between the top macros, AHB and JTAG east of them, the rest of the north pins west of them,
# and each band's modulator bits under that band's own mod_out pins
proc pin_rules {block} {
    global macro_halo
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    foreach inst [$block getInsts] {
        set name [string map {\\/ /} [$inst getName]]
        set box [$inst getBBox]
        switch -glob $name {
            */u_cell_lo/u_macro { set memory_west [expr {[$box xMin] - $halo}] }
            */u_cell_hi/u_macro { set memory_east [expr {[$box xMax] + $halo}] }
            */u_ftheta/u_macro { set table_west [expr {[$box xMin] - $halo}]; set table_east [expr {[$box xMax] + $halo}] }
            u_band? { set band([string index $name end]) [list [$box xMin] [$box xMax]] }
        }
    }
    set rules {}
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend rules "mod_out\[$bit\]" south {*}$band([expr {$bit / 16}])
    }

    # A band's twelve chains end at pins above that band, beside the macros, since a band's scan
    # output crossing the die missed the func mode's output budget by 1.2 ns after the tree.
    foreach index {0 1 2 3} {
        lassign $band($index) low high
        set widest [widest_free $low $high [list $memory_west $memory_east $table_west $table_east]]
        for {set chain [expr {12 * $index}]} {$chain < 12 * $index + 12} {incr chain} {
            lappend rules "scan_in\[$chain\]" north {*}$widest "scan_out\[$chain\]" north {*}$widest
        }
    }
    # The top's own chains are cut from its flops in slabs by x, so each chain's pins go to its share
    # of the north edge, clear of the macros: chain 52's output at the west corner, 4.8 mm from its
    # last flop, missed the func mode's output budget by 0.34 ns.
    set chains [dict get $::scan_chains clk_core]
    set width [expr {[$die xMax] - [$die xMin]}]
    foreach chain $chains {
        set index [lsearch $chains $chain]
        set low [expr {[$die xMin] + $index * $width / [llength $chains]}]
        set high [expr {[$die xMin] + ($index + 1) * $width / [llength $chains]}]
        set widest [widest_free $low $high [list $memory_west $memory_east $table_west $table_east]]
        if {![llength $widest]} { set widest [list $memory_east $table_west] }
        lappend rules "scan_in\[$chain\]" north {*}$widest "scan_out\[$chain\]" north {*}$widest
    }
    lappend rules {s_axis_*} north $memory_east $table_west
    lappend rules {ahb_*} north $table_east [$die xMax]
    lappend rules irq north $table_east [$die xMax]
    lappend rules {jtag_*} north $table_east [$die xMax]
    lappend rules * north [$die xMin] $memory_west
    return $rules
}

# outline of the north strip: release 1.0's (tall) or the compact one
if {![info exists ::env(OUTLINE)]} { error "OUTLINE is not set (tall or compact)" }
source [file join [file dirname [info script]] outline_$::env(OUTLINE).tcl]
