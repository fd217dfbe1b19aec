source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
if {![llength [info procs placement_regions]]} { error "the $::env(OUTLINE) outline has no placement regions" }
set stage $::env(UNIT_STAGE)
open_stage $out/$stage.odb slow
read_mode_sdc func
if {[file exists $out/eco_final_slow.spef] && $stage in {11_eco final}} {
    read_spef $out/eco_final_slow.spef
} else {
    estimate_parasitics -placement
}

# worst setup slack at slow into each region's registers, by the stage they belong to
set block [ord::get_db_block]
set report [open $out/unit_paths_$stage.rpt w]
proc worst_into {registers} {
    set pins {}
    foreach inst $registers {
        set pin [get_pins -quiet "[$inst getName]/D"]
        if {![llength $pin]} { error "no D pin on [$inst getName]" }
        lappend pins $pin
    }
    if {![llength $pins]} { return "" }
    set path [lindex [find_timing_paths -to [concat {*}$pins] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} { return "" }
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach index {0 1 2 3} {
    set members [band_unit_members $block [$block findInst u_band$index] $stage_c_registers]
    set stage_c {}
    set later {}
    foreach inst $members {
        if {![is_register $inst]} continue
        if {[regexp $stage_c_registers [plain_inst_name $inst]]} { lappend stage_c $inst } else { lappend later $inst }
    }
    foreach {name registers} [list "stage c" $stage_c "stage d and the band registers" $later] {
        lassign [worst_into $registers] slack from to
        puts $report [format "unit %d, %s (%d registers): worst setup slack %s ns, %s to %s" $index $name [llength $registers] \
            [expr {$slack eq "" ? "none" : [format %.3f [sta::time_sta_ui $slack]]}] $from $to]
    }
}
close $report
