# ECO stage on the routed database. Each step runs in an openroad session of its own (flow/eco_step.tcl):
# on pass 6's top, a second incremental route in the session that had already routed the markers'
# nets crashed (signal 11) after the first timing repair.
#
# The router stops after its eighth iteration and may leave a marker or two (pass 5's top: one Metal2
# short to VSS); the nets that they name are routed again. Then the routed wires are timed at
# signoff's capacitance scaling and repaired where they miss the level's ECO targets, for up to
# eco_rounds rounds, each followed by the markers step again.
source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/backend.tcl
source $flow_dir/$level/eco_settings.tcl

proc count_markers {file_name} {
    if {![file exists $file_name]} { return 0 }
    set count 0
    set file [open $file_name]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $file
    return $count
}

# Runs one step on the database in_odb and returns its result dict; the step's database, if it
# wrote one, becomes the current one.
proc eco_step {step tag in_odb args} {
    global out flow_dir route_threads
    set result_file $out/eco_$tag.result
    set out_odb $out/eco_$tag.odb
    file delete -force $result_file $out_odb
    set env_vars [list ECO_STEP=$step ECO_IN=$in_odb ECO_OUT=$out_odb ECO_RESULT=$result_file {*}$args]
    exec env {*}$env_vars openroad -no_init -no_splash -exit -threads $route_threads \
        $flow_dir/eco_step.tcl > $out/eco_$tag.log 2>@1
    if {![file exists $result_file]} { error "ECO step $tag wrote no result" }
    set file [open $result_file]
    set result [string trim [read $file]]
    close $file
    set next [expr {[file exists $out_odb] ? $out_odb : $in_odb}]
    return [list $result $next]
}

# A net named by markers again after it was routed again gets its cells at the marker moved
# (ECO_NUDGE).
set marker_nets {}
proc markers_step {tag drc} {
    global current out marker_nets
    lassign [eco_step markers $tag $current ECO_DRC=$drc ECO_DRC_OUT=$out/eco_${tag}_drc.rpt \
        ECO_NUDGE=[lsort -unique $marker_nets]] result current
    lappend marker_nets {*}[dict get $result nets]
    if {[llength [dict get $result nets]]} { return $out/eco_${tag}_drc.rpt }
    return $drc
}

set current $out/10_droute.odb
set drc $out/droute_drc.rpt
if {[count_markers $drc]} {
    set drc [markers_step markers_0 $drc]
    if {[count_markers $drc]} { set drc [markers_step markers_0b $drc] }
}

set eco_nets {}
set eco_cells {}
set eco_rounds_run 0
set eco_round_slacks {}
# each round's starting database with its slacks and markers, for the choice after the last round
set eco_starts {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set round_odb $current
    set round_drc $drc
    lassign [eco_step timing timing_$round $current] result current
    lappend eco_round_slacks [dict get $result before]
    lappend eco_starts [list $round $round_odb [dict get $result before] $round_drc [dict get $result electrical]]
    if {![llength [dict get $result nets]]} break
    incr eco_rounds_run
    lappend eco_nets {*}[dict get $result nets]
    lappend eco_cells {*}[dict get $result cells]
    file copy -force $out/eco_drc.rpt $out/eco_timing_${round}_drc.rpt
    set drc $out/eco_timing_${round}_drc.rpt
    if {[count_markers $drc]} {
        set drc [markers_step markers_$round $drc]
        if {[count_markers $drc]} { set drc [markers_step markers_${round}b $drc] }
    }
}

# A round can end worse than it began (top pass 11: -0.069 ns before round 3, -0.105 ns after it), so
# the ECO keeps the database with the fewest pins over their capacitance limit and, among
# those, the best of the worse of setup WNS and hold WNS: the last one unless a round's starting
# database was better.
proc worst_slack {slacks} { return [expr {min([lindex $slacks 0], [lindex $slacks 2])}] }
proc better {electrical slacks best_electrical best} {
    if {$electrical != $best_electrical} { return [expr {$electrical < $best_electrical}] }
    return [expr {[worst_slack $slacks] > $best}]
}
set kept_round 0
set final_slacks {}
if {$eco_rounds_run} {
    lassign [eco_step report report $current] result -
    set final_slacks [dict get $result slacks]
    set best [worst_slack $final_slacks]
    set best_electrical [dict get $result electrical]
    set final_electrical $best_electrical
    foreach start $eco_starts {
        lassign $start round odb slacks round_drc electrical
        if {[better $electrical $slacks $best_electrical $best]} {
            set best [worst_slack $slacks]
            set best_electrical $electrical
            set kept_round $round
            set current $odb
            set drc $round_drc
        }
    }
    if {$kept_round} {
        # the reports of paths are written again from the kept database
        lassign [eco_step report report_kept $current] result -
    }
}
file copy -force $current $out/11_eco.odb

# reports
set report [open $out/eco_summary.rpt w]
puts $report "nets routed again for the router's markers [llength [lsort -unique $marker_nets]]: [lsort -unique $marker_nets]"
foreach start $eco_starts {
    lassign $start round - slacks - electrical
    puts $report [format "timing before repair round %d: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns; %d pins over their capacitance limit" $round {*}$slacks $electrical]
}
puts $report "timing repair: $eco_rounds_run rounds, [llength [lsort -unique $eco_cells]] cells added or changed, [llength [lsort -unique $eco_nets]] nets routed again"
if {$eco_rounds_run} {
    puts $report [format "timing after the last round: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns; %d pins over their capacitance limit" {*}$final_slacks $final_electrical]
    if {$kept_round} {
        puts $report "kept the database from before round $kept_round, which was better: the rounds from it on are undone"
    }
    puts $report [format "timing after the ECO: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns; %d pins over their capacitance limit" {*}[dict get $result slacks] [dict get $result electrical]]
}
puts $report "router DRC markers after [count_markers $drc]"
close $report
foreach tag [glob -nocomplain -directory $out eco_markers_*.odb eco_timing_*.odb] { file delete -force $tag }
