source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/backend.tcl

# The abstract blocks each occupied layer over the core only, which left the partition's 9.6 um side
# margins open to the top's wires; there they met the partition's own fill (22 fill-spacing markers in
# pass 5's top DRC). Each obstruction is widened to the whole outline.
proc widen_obstructions {lef} {
    set file [open $lef]
    set text [read $file]
    close $file
    if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} { error "no SIZE in $lef" }
    set out {}
    set in_obs 0
    set widened 0
    foreach line [split $text \n] {
        if {[regexp {^  OBS} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^  END} $line]} { set in_obs 0 }
        if {$in_obs && [regexp {^(\s+)RECT } $line -> indent]} {
            set line "${indent}RECT  0 0 $width $height ;"
            incr widened
        }
        lappend out $line
    }
    if {!$widened} { error "no obstruction in $lef" }
    set file [open $lef w]
    puts -nonewline $file [join $out \n]
    close $file
}

# One corner a session: with several loaded, every view takes the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
open_stage $out/final.odb $corner
set ::clock_tree_built 1

# The ports' driving cell would be counted into every arc of the model, so the views leave it out.
set ::port_drivers 0
read_mode_sdc func

# Parasitics are extracted by the kit's rules and read at signoff's scaling of the capacitance for
# the corner, as the ECO stage reads them. The unscaled wires made the fast view's clock to output up
# to 0.04 ns slow, which hides as much hold miss at the top.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
file mkdir $out/views
write_spef $out/views/${level}_$corner.unscaled.spef
set file [open $out/views/${level}_$corner.unscaled.spef]
set text [read $file]
close $file
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} { error "no C_UNIT line in the extracted SPEF" }
set file [open $out/views/${level}_$corner.spef w]
puts -nonewline $file $text
close $file
file delete $out/views/${level}_$corner.unscaled.spef
read_spef $out/views/${level}_$corner.spef

# the model carries the tree's own latency, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $out/views/${level}_$corner.lib
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $out/views/final_paths_$corner.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $out/views/final_paths_$corner.rpt
set report [open $out/views/final_slack_$corner.rpt w]
puts $report [format "%s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $report [format "mean clock arrival %.3f ns" [mean_clock_arrival clk_core]]
close $report

# write_timing_model leaves out the SDC's OCV derates: the partition's model came out the same with
# them set to 1.0. Its input checks were then optimistic by about 5% of the partition's clock latency
# and input path (63 ps at prim_data[117] at the fast corner), and flat timing of partition pass 10 and
# top pass 9 found a hold miss of 3 ps at that input, which the top, through the view, read as +0.054
# ns. Each input's checks in the model move by its worst slack inside the partition without the
# derates less that with them: hold and removal by the min slacks, setup and recovery by the max ones.
proc input_slacks {} {
    set slacks {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach side {min max} {
            foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                # the slack inside the partition, from an input arriving at time zero: the port's
                # input delay counts from a reference pin whose clock the derates move too
                set start [get_property [lindex [get_property $path points] 0] arrival]
                set slack [expr {[get_property $path slack] + ($side eq "min" ? -$start : $start)}]
                if {![dict exists $slacks $name $side] || $slack < [dict get $slacks $name $side]} {
                    dict set slacks $name $side $slack
                }
            }
        }
    }
    return $slacks
}

proc derate_checks {lib derated underated} {
    set file [open $lib]
    set lines [split [read $file] \n]
    close $file
    set pin ""
    set side ""
    set moved 0
    set pins 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin] || [regexp {^\s*timing\s*\(} $line]} { set side "" }
        if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
            set side [expr {[regexp {^(hold|removal)_} $type] ? "min" : [regexp {^(setup|recovery)_} $type] ? "max" : ""}]
            set shift 0.0
            if {$side ne "" && [dict exists $derated $pin $side] && [dict exists $underated $pin $side]} {
                set shift [expr {max(0.0, [dict get $underated $pin $side] - [dict get $derated $pin $side])}]
                if {$shift > 0} { incr pins }
            }
        }
        if {$side ne "" && $shift > 0 && [regexp {^(\s*values\()(.*)(\);\s*)$} $line -> head body tail]} {
            set body [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $body "\[format %.5f \[expr {&+$shift}\]\]"]
            set line "$head[subst -novariables -nobackslashes $body]$tail"
            incr moved
        }
        lappend out $line
    }
    set file [open $lib w]
    puts -nonewline $file [join $out \n]
    close $file
    return [list $pins $moved]
}

set derated [input_slacks]
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set underated [input_slacks]
if {![dict size $derated]} { error "no input of $level reaches a check" }
lassign [derate_checks $out/views/${level}_$corner.lib $derated $underated] pins moved
set report [open $out/views/final_derate_$corner.rpt w]
puts $report [format "%s: %d input checks moved for the derates, %d value lines, of %d inputs timed" $corner $pins $moved [dict size $derated]]
foreach name [lsort [dict keys $derated]] {
    foreach side {min max} {
        if {[dict exists $derated $name $side] && [dict exists $underated $name $side]} {
            puts $report [format "%s %s %.3f %.3f" $name $side [dict get $derated $name $side] [dict get $underated $name $side]]
        }
    }
}
close $report
if {$pins == 0} { error "no input check of $level moved for the derates" }

# abstract and netlist are the same at every corner, and come with the last one
if {$corner eq "fast"} {
    write_verilog -remove_cells [concat $fill_masters $decap_masters] $out/views/$level.v
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
    widen_obstructions $out/views/$level.lef
    file copy -force $out/views/${level}_typ.spef $out/views/$level.spef
}
