source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/backend.tcl
if {[file exists $flow_dir/$level/finish_settings.tcl]} {
    source $flow_dir/$level/finish_settings.tcl
}
open_stage $out/11_eco.odb slow

# fill cells in every gap of the rows
filler_placement $fill_masters

# A level whose rows stay empty over long stretches (the top's macro strip and channels) takes the
# fill cells out of those stretches again, so that the GDS's Activ fill squares (65%) stand there in
# place of fill cells (28% Activ): with fill cells in every gap the top's global Activ density was
# 34.35% against the kit's minimum of 35% (AFil.g). Shorter gaps between cells keep their fill cells.
# Rows pair up across each NWell: an R0 row has its NWell at the top, the flipped row above it at the
# bottom. Taking each row's stretches out on its own left the ends of two stretches of such a pair
# 0.96 um apart across the NWell in pass 9, and DRC found NW.b there twice; the fill cells now come
# out only where the other row of the pair holds no cell either.
if {[info exists activ_fill_run]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set partner {}
    foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        dict set partner $y [expr {[$row getOrient] eq "R0" ? $y + $height : $y - $height}]
    }
    set rows {}
    set cells {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] in $fill_masters} {
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
            continue
        }
        # every other cell, macros and partitions too, by each row height that it covers
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            dict lappend cells $y [list [$box xMin] [$box xMax]]
        }
    }
    set removed 0
    set removed_length 0
    dict for {y fills} $rows {
        set others [expr {[dict exists $partner $y] && [dict exists $cells [dict get $partner $y]] ? [dict get $cells [dict get $partner $y]] : {}}]
        # runs of abutting fill cells
        set runs {}
        set run {}
        set run_end -1
        foreach fill [concat [lsort -integer -index 0 $fills] {{-1 -1 {}}}] {
            lassign $fill x_start x_end inst
            if {$x_start == $run_end && $x_start >= 0} {
                lappend run $fill
                set run_end $x_end
                continue
            }
            if {[llength $run]} { lappend runs $run }
            set run [expr {$inst eq {} ? {} : [list $fill]}]
            set run_end $x_end
        }
        foreach run $runs {
            # the run less the partner row's cells, in pieces; each piece long enough loses the fill
            # cells that lie wholly inside it
            set pieces [list [list [lindex $run 0 0] [lindex $run end 1]]]
            foreach other $others {
                lassign $other other_start other_end
                set next {}
                foreach piece $pieces {
                    lassign $piece piece_start piece_end
                    if {$other_end <= $piece_start || $other_start >= $piece_end} { lappend next $piece; continue }
                    if {$other_start > $piece_start} { lappend next [list $piece_start $other_start] }
                    if {$other_end < $piece_end} { lappend next [list $other_end $piece_end] }
                }
                set pieces $next
            }
            foreach piece $pieces {
                lassign $piece piece_start piece_end
                if {$piece_end - $piece_start < $activ_fill_run * $dbu} continue
                foreach fill $run {
                    lassign $fill x_start x_end inst
                    if {$x_start < $piece_start || $x_end > $piece_end} continue
                    odb::dbInst_destroy $inst
                    incr removed
                    incr removed_length [expr {$x_end - $x_start}]
                }
            }
        }
    }
    set activ_report [open $out/finish_activ.rpt w]
    puts $activ_report [format "fill cells taken out of row stretches of %.0f um or more where the row that shares the NWell is empty too: %d cells, %.0f um of rows" \
        $activ_fill_run $removed [expr {double($removed_length) / $dbu}]]
    close $activ_report
}
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def

# reports
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $fill_masters} { dict incr counts fill } elseif {[string match sg13g2_decap* $name]} { dict incr counts decap } \
        elseif {$name eq $antenna_diode} { dict incr counts diode } elseif {[[$inst getMaster] isBlock]} { dict incr counts macro } \
        else { dict incr counts logic }
}
set report [open $out/finish_summary.rpt w]
dict for {kind count} $counts { puts $report "$kind cells $count" }
close $report
