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
if {[info exists activ_fill_run]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fill_masters} continue
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
    set removed 0
    set removed_length 0
    dict for {y fills} $rows {
        # runs of abutting fill cells, each removed whole when it is long enough
        set run {}
        set run_end -1
        foreach fill [concat [lsort -integer -index 0 $fills] {{-1 -1 {}}}] {
            lassign $fill x_start x_end inst
            if {$x_start == $run_end && $x_start >= 0} {
                lappend run $inst
                set run_end $x_end
                continue
            }
            if {[llength $run]} {
                set length [expr {$run_end - [lindex [[lindex $run 0] getLocation] 0]}]
                if {$length >= $activ_fill_run * $dbu} {
                    foreach member $run { odb::dbInst_destroy $member }
                    incr removed [llength $run]
                    incr removed_length $length
                }
            }
            set run [expr {$inst eq {} ? {} : [list $inst]}]
            set run_end $x_end
        }
    }
    set activ_report [open $out/finish_activ.rpt w]
    puts $activ_report [format "fill cells taken out of row stretches of %.0f um or more: %d cells, %.0f um of rows" \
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
