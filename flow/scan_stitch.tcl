source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
open_stage $out/4_gplace.odb slow

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain must not end on a synchronizer's first stage, and its last flop must not already drive a port.
proc bad_chain_end {inst} {
    set name [string map {\\/ /} [$inst getName]]
    if {[regexp {(^|/)stage1(\$|\[|$)} $name]} { return 1 }
    set net [[$inst findITerm Q] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]]}]
}

# scan flip-flops by clock port
set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} { error "no clock port found for [$inst getName]" }
    dict lappend domains $port $inst
}

set report [open $out/scan_chains.rpt w]
dict for {port flops} $domains {
    if {![dict exists $scan_chains $port]} { error "[llength $flops] scan flip-flops on $port, which has no chains" }
    set chains [dict get $scan_chains $port]
    set count [llength $chains]

    # equal slabs from west to east, each walked down its west half and up its east half,
    # so that every chain starts and ends near the north edge
    set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center $inst] }]]
    set total [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
        set slab [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set half [expr {[llength $slab] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $slab 0 [expr {$half - 1}]]]
        set up [lsort -integer -index 2 [lrange $slab $half end]]
        set order [lmap item [concat $down $up] { lindex $item 0 }]

        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [bad_chain_end [lindex $order $last]]} { incr last -1 }
        if {$last < 0 || [bad_chain_end [lindex $order $last]]} { error "chain $index of $port has no valid last flop" }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set chain [lindex $chains $index]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan ports for chain $chain" }

        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $previous
        }
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
            }
            set previous [$q getNet]
        }

        # the RTL ties scan_out low: drop the tie and drive the port from the last flop
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
        $scan_out connect $previous

        puts $report [format "chain %2d  %-8s %4d flops  first %s  last %s" $chain $port [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        if {[llength $order] > $max_chain_length} { puts $report "chain $chain is longer than $max_chain_length" }
    }
}
close $report

save_stage 5_stitch
