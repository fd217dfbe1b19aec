source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
open_stage $out/1_floorplan.odb slow

# Flip-flops become mux-D scan flip-flops here, ahead of the power grid, because
# OpenROAD's scan_replace crashes on IHP once the grid exists.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master_of {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing" }

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [string map {\\/ /} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_master_of $master]} continue

    # the TAP, and every flop on a clock without chains, keeps a plain flip-flop off the chains
    if {[string match u_jtag_tap/* $name] || ![dict exists $scan_chains [clock_port [$inst findITerm CLK]]]} {
        incr kept
        continue
    }

    # swapMaster refuses masters with more pins, so the instance is rebuilt under its own name
    set raw_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_master_of $master]] $raw_name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

puts "scan flip-flops $swapped, plain flip-flops kept $kept"
set report [open $out/scan_replace.rpt w]
puts $report "scan flip-flops $swapped"
puts $report "plain flip-flops kept (TAP and clocks without chains) $kept"
close $report

save_stage 2_scan
