# Breaks a placed partition in three ways that the floorplan check must catch:
# a south macro turned to face the die edge, a modulator pin moved to the north edge,
# and a scan chain cut open at its first flop.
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

write_db $::env(BAD_ODB)
