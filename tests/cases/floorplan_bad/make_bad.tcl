# Breaks a placed partition in five ways that the floorplan check must catch:
# a south macro turned to face the die edge, a modulator pin moved to the north edge,
# a scan chain cut open at its first flop, two gates taken out of every spare group,
# and the VDD rails' vias taken out over the lower half of the core.
read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match *u_sram_sw* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus LOCKED
    }
}

set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2000.0}]
place_pin -pin_name {mod_out[0]} -layer Metal2 -location [list $x [expr {[$die yMax] / 1000.0}]] -pin_size {0.2 0.72} -force_to_die_boundary

# the pin's own input buffer and the repair buffers of a long wire stand between the pin and the first flop
set net [[$block findBTerm {scan_in[0]}] getNet]
for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
            set next ""
            break
        }
        if {[$iterm isInputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set net $next
}

foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_(mux2|inv)_} [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        }
        odb::dbInst_destroy $inst
    }
}

set core [$block getCoreArea]
set half [expr {([$core yMin] + [$core yMax]) / 2}]
set doomed {}
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] || [$box yMax] > $half} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] eq "Metal1"} { lappend doomed $box }
    }
}
foreach box $doomed { odb::dbSBox_destroy $box }

write_db $::env(BAD_ODB)
