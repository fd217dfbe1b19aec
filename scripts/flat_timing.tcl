set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set constraints_dir $::env(CONSTRAINTS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $report_dir

# libraries of one corner, the memories' fast view being named for -55 C
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# the partition's netlist is read as a module, so each band links as real logic
read_verilog $::env(BAND_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ledge_rip

set bands [get_cells -filter "ref_name == ledge_band" *]
if {[llength $bands] != 4} { error "expected four band instances, found [llength $bands]" }
foreach band $bands {
    set name [get_full_name $band]
    set leaves [llength [get_cells $name/*]]
    if {$leaves < 10000} { error "$name holds $leaves cells, so it is not linked as logic" }
    puts "$name: $leaves cells"
}

# parasitics of each level, the band's once for every instance: estimated from placement with
# ideal clocks before the tree is built, extracted after routing with propagated clocks
set top_spef [string map [list @corner@ $corner] $::env(TOP_SPEF)]
set band_spef [string map [list @corner@ $corner] $::env(BAND_SPEF)]
if {$top_spef eq "" || $band_spef eq ""} { error "no SPEF for each level" }
read_spef $top_spef
foreach band $bands { read_spef -path [get_full_name $band] $band_spef }
if {$::env(CLOCK_TREE)} {
    set ::clock_tree_built 1
    set parasitics "routed, propagated clocks"
} else {
    set parasitics "estimated, ideal clocks"
}
puts "parasitics: $parasitics"

# drivers without parasitics are allowed only where they drive nothing (spare cells, unused inputs)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "unannotated driver $name not found"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        puts "no parasitics on loaded net [get_full_name $net]"
        incr loaded
    }
}
if {$loaded} { error "$loaded loaded nets have no parasitics" }

set ::sdc_mode $mode
source $constraints_dir/ledge_rip.$mode.sdc

# endpoints that no constraint reaches, and registers without a clock
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set unconstrained [string trim $unconstrained]
set problem_lines [expr {$unconstrained eq "" ? 0 : [llength [split $unconstrained \n]]}]
set file [open $report_dir/check_setup.rpt w]
puts $file $unconstrained
close $file

report_checks -path_delay max -group_path_count 20 -format end > $report_dir/setup_end.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/hold_end.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $report_dir/hold_paths.rpt

# paths through the band ports, which only flat timing sees, and the failing endpoints by level
set boundary [get_pins -of_objects $bands]
set file [open $report_dir/endpoints.rpt w]
foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
    set in_bands 0
    set in_top 0
    foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $file "$side [format %.3f [get_property $path slack]] $endpoint"
        if {[regexp {^u_band[0-9]/} $endpoint]} { incr in_bands } else { incr in_top }
    }
    set check [dict get {max setup min hold} $side]
    if {$worst eq ""} { error "no $check path through the band ports" }
    puts [format "%s through band ports: worst %.3f ns, %s" $check $worst $worst_path]
    puts "$check failing endpoints: $in_bands in the bands, $in_top in the top"
}
close $file

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set result [format "FLAT %-5s %-4s setup WNS %8.3f TNS %9.3f  hold WNS %8.3f TNS %9.3f  unchecked %d  parasitics %s" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $problem_lines $parasitics]
puts $result
set file [open $report_dir/summary.rpt w]
puts $file $result
close $file

if {$setup_wns < 0 || $hold_wns < 0 || $problem_lines > 0} {
    puts "FLAT FAIL $mode $corner"
    exit 1
}
puts "FLAT PASS $mode $corner"
