set mode $::env(MODE)
set corner $::env(CORNER)
set scope $::env(SCOPE)
set report_dir $::env(REPORT_DIR)
set constraints_dir $::env(CONSTRAINTS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {$scope ni {timing clocks}} { error "scope $scope is neither timing nor clocks" }
file mkdir $report_dir
set prefix [format "FLAT %-5s %-4s" $mode $corner]

# libraries of one corner, the memories' fast view being named for -55 C
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# the partition's netlist is read as a module, so each band links as real logic
read_verilog $::env(BAND_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ledge_rip

set bands [get_cells -filter "ref_name == ledge_band" *]
if {[llength $bands] != 4} { error "expected four band instances, found [llength $bands]" }
set band_names {}
foreach band $bands {
    set name [get_full_name $band]
    lappend band_names $name
    set leaves [llength [get_cells $name/*]]
    if {$leaves < 10000} { error "$name holds $leaves cells, so it is not linked as logic" }
    puts "$name: $leaves cells"
}

# parasitics of each level, the band's once for every instance: estimated from placement with
# ideal clocks before the tree is built, extracted after routing with propagated clocks
set top_spef [string map [list @corner@ $corner] $::env(TOP_SPEF)]
set band_spef [string map [list @corner@ $corner] $::env(BAND_SPEF)]
foreach spef [list $top_spef $band_spef] {
    if {$spef eq "" || ![file exists $spef]} { error "no SPEF '$spef' at corner $corner" }
}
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
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        puts "no parasitics on loaded net [get_full_name $net]"
        incr loaded
    }
}
if {$loaded} { error "$loaded loaded nets have no parasitics" }

# arrival at a register in this session's one corner, and the level that holds it
proc single {corners} {
    if {[dict size $corners] != 1} { error "expected one corner, found [dict keys $corners]" }
    return [sta::time_sta_ui [lindex $corners 1]]
}

proc level_of {pin} {
    set first [lindex [split [get_full_name $pin] /] 0]
    if {$first in $::band_names} { return $first }
    return top
}

# The top's own signoff run sees the bands and the SRAMs as abstracts without registers, so its port
# budgets count from the mean clock arrival of the top's own flip-flops. The clock is held at 0 on the
# bands' clock pins and on the top's SRAM clock pins while the constraints are read, so that the
# flat run counts from those same flip-flops, and released before any path is timed.
set held_pins {}
foreach name $band_names {
    set pin [get_pins -quiet $name/clk_core]
    if {$pin eq ""} { error "$name has no clk_core pin" }
    lappend held_pins $pin
}
set top_macros {}
foreach master $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] { lappend top_macros [get_full_name $cell] }
}
if {[llength $top_macros] != 3} { error "expected the top's three SRAMs, found [llength $top_macros]" }
foreach pin [all_registers -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $top_macros} { lappend held_pins $pin }
}
if {[llength $held_pins] != 7} { error "expected four band and three SRAM clock pins, found [llength $held_pins]" }
set_case_analysis 0 $held_pins

set ::sdc_mode $mode
source $constraints_dir/ledge_rip.$mode.sdc

# the top's registers as the constraints saw them, by clock
set top_arrivals {}
set top_means {}
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    dict set top_arrivals $name {}
    dict for {pin corners} $pins {
        if {[level_of $pin] ne "top"} { error "the clock still reaches [get_full_name $pin] while the bands are held" }
        if {[get_full_name [get_cells -of_objects $pin]] in $top_macros} { error "the clock still reaches [get_full_name $pin] while the SRAMs are held" }
        dict set top_arrivals $name [get_full_name $pin] [single $corners]
    }
    if {[dict size $means]} { dict set top_means $name [single $means] }
}
unset_case_analysis $held_pins

# every port delay with the pin that it counts from, as the constraints set them
write_sdc $report_dir/constraints.sdc
set file [open $report_dir/constraints.sdc]
set written [string map [list "\\\n" " "] [read $file]]
close $file
set delay_pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\]( -clock_fall)?( -(min|max))?( -add_delay)?( -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$}
set budgets {}
set bounds {}
foreach line [split $written \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
        if {![regexp $delay_pattern $line -> direction value clock fall - side - - reference port]} {
            error "unparsed port delay: $line"
        }
        if {$side eq ""} { set side "min max" }
        set edge [expr {$fall eq "" ? "rise" : "fall"}]
        if {$reference eq ""} { set reference none }
        dict lappend budgets [list $clock $reference] [list $direction $port $side $value $edge]
    } elseif {[regexp {^set_max_delay .*-from (.*get_ports.*) (-?[0-9.]+)$} $line -> from value]} {
        set ports [lsort [regexp -all -inline {[^\{\}\[\] ]+(?=\}\])} $from]]
        lappend bounds [list $value $ports]
    }
}
if {![dict size $budgets]} { error "the constraints set no port delay" }

set faults 0
set file [open $report_dir/references.rpt w]
dict for {key delays} $budgets {
    lassign $key clock reference
    set ports {}
    foreach delay $delays {
        lassign $delay direction port side value edge
        puts $file "$direction $port $side $value $clock $edge $reference"
        set bus [regsub {\[[0-9]+\]$} $port {}]
        if {$bus ni $ports} { lappend ports $bus }
    }
    set propagated [get_property [get_clocks $clock] is_propagated]
    set registers [dict size [dict get $top_arrivals $clock]]
    set mean none
    if {[dict exists $top_means $clock]} { set mean [format %.3f [dict get $top_means $clock]] }
    set arrival none
    set fault ""
    if {$reference eq "none"} {
        if {$propagated} { set fault "no reference pin, though the clock is propagated" }
    } elseif {![dict exists $top_arrivals $clock $reference]} {
        set fault "not a register of the top"
    } else {
        set arrival [format %.3f [dict get $top_arrivals $clock $reference]]
    }
    if {$propagated && $registers == 0} { set fault "no register of the top on this clock" }
    set line "$prefix reference $clock registers $registers mean $mean pin $reference arrival $arrival delays [llength $delays] ports [lsort $ports]"
    if {$fault ne ""} {
        append line " fault $fault"
        incr faults
    }
    puts $line
}
foreach bound [lsort -index 1 $bounds] {
    lassign $bound value ports
    puts "$prefix bound [format %.3f $value] from $ports"
}
close $file

# Insertion delay of each propagated clock at every flip-flop of both levels, midway between early and
# late arrival as the budgets count it. The SRAMs are left out, as they are from the budgets.
set insertion {}
dict for {clock pins} [::clock_arrival::latencies $macro_masters] {
    if {![get_property [get_clocks $clock] is_propagated]} continue
    dict for {pin corners} $pins {
        set time [single $corners]
        dict lappend insertion [list $clock all] $time
        dict lappend insertion [list $clock [level_of $pin]] $time
    }
}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    if {![get_property [get_clocks $clock] is_propagated]} {
        puts "$prefix insertion $clock ideal, no clock tree"
        continue
    }
    foreach level [concat all top $band_names] {
        if {![dict exists $insertion [list $clock $level]]} {
            if {$clock eq "clk_core"} { error "clk_core reaches no register in $level" }
            continue
        }
        set times [dict get $insertion [list $clock $level]]
        set least [tcl::mathfunc::min {*}$times]
        set most [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%s insertion %s %s registers %d min %.3f mean %.3f max %.3f skew %.3f" \
            $prefix $clock $level [llength $times] $least $mean $most [expr {$most - $least}]]
    }
}

if {$scope eq "clocks"} {
    puts "$prefix timing not checked at this corner, reference faults $faults"
    if {$faults} {
        puts "FLAT FAIL $mode $corner"
        exit 1
    }
    puts "FLAT MEASURED $mode $corner"
    exit 0
}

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
set result [format "%s setup WNS %8.3f TNS %9.3f  hold WNS %8.3f TNS %9.3f  unchecked %d  reference faults %d  parasitics %s" \
    $prefix $setup_wns $setup_tns $hold_wns $hold_tns $problem_lines $faults $parasitics]
puts $result
set file [open $report_dir/summary.rpt w]
puts $file $result
close $file

if {$setup_wns < 0 || $hold_wns < 0 || $problem_lines > 0 || $faults > 0} {
    puts "FLAT FAIL $mode $corner"
    exit 1
}
puts "FLAT PASS $mode $corner"
