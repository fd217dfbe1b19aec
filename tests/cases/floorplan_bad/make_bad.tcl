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

set scan_in [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$scan_in getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect }
}

write_db $::env(BAD_ODB)
