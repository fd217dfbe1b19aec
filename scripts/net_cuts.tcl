# Signal nets whose pins lie on both sides of each cut x (um), from the pins' places in a placed
# or routed database: the horizontal wiring that a cut must carry. A report, not a check.
# Environment: ODB, CUTS (x positions in um, space separated), and optionally YMIN (um): only nets
# whose pins all lie above it.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cuts $::env(CUTS)
set y_min [expr {[info exists ::env(YMIN)] ? round($::env(YMIN) * $dbu) : -1}]
if {![llength $cuts]} { error "net_cuts: no cut given" }
set counts [dict create]
foreach cut $cuts { dict set counts $cut 0 }
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set below 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$y < $y_min} { set below 1 }
        lappend xs $x
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        if {[$box yMax] < $y_min} { set below 1 }
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {$below || [llength $xs] < 2} continue
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    foreach cut $cuts {
        set position [expr {round($cut * $dbu)}]
        if {$low < $position && $high > $position} { dict incr counts $cut }
    }
}
foreach cut $cuts { puts [format "cut at x = %.1f um: %d nets" $cut [dict get $counts $cut]] }
