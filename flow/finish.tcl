source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/backend.tcl
open_stage $out/11_eco.odb slow

# fill cells in every gap of the rows
filler_placement $fill_masters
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
