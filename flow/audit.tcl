source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
set mode $::env(MODE)
open_stage $::env(ODB) slow

set failures 0
proc result {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

# constraints: every query must match, which the make rule reads from the STA messages below
puts "reading $level.$mode.sdc"
read_mode_sdc $mode
puts "read $level.$mode.sdc"

# every endpoint constrained, every register clocked
check_setup -verbose > $out/audit_${mode}_setup.rpt
set file [open $out/audit_${mode}_setup.rpt]
set setup_lines [string trim [read $file]]
close $file
result [expr {$setup_lines eq ""}] "$mode: check_setup is clean"
if {$setup_lines ne ""} { puts [join [lrange [split $setup_lines \n] 0 20] \n] }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# macros: inside the core, on the manufacturing grid, fixed, apart and in a legal orientation
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] > 0}] "$mode: [llength $macros] macros found"
foreach inst $macros {
    set name [string map {\\/ /} [$inst getName]]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    lassign [$inst getLocation] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set orient [expr {[$inst getOrient] in {R0 MX}}]
    set apart 1
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} { set apart 0 }
    }
    set rows_clear 1
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$box xMin] < [$r xMax] && [$r xMin] < [$box xMax] && [$box yMin] < [$r yMax] && [$r yMin] < [$box yMax]} { set rows_clear 0 }
    }
    result [expr {$inside && $on_grid && $fixed && $orient && $apart && $rows_clear}] \
        "$mode: macro $name legal (inside $inside, grid $on_grid, fixed $fixed, orientation [$inst getOrient], apart $apart, no rows $rows_clear)"
}

# supplies: every supply pin on a supply net, and every macro pin reached by the grid's Metal4 to Metal5 vias
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
result [expr {[llength $loose] == 0}] "$mode: every supply pin is connected ([llength $loose] loose)"
if {[llength $loose]} { puts [join [lrange $loose 0 20] \n] }

proc macro_supply_layer {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "POWER"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { return [[$box getTechLayer] getName] }
        }
    }
}

foreach net_name {VDD VSS} {
    set vias {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} { lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$box getTechVia] [$box getBlockVia]] }
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set count 0
        foreach via $vias {
            lassign $via x y tech_via block_via
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            set bottom [expr {$tech_via ne "NULL" ? [[$tech_via getBottomLayer] getName] : [[$block_via getBottomLayer] getName]}]
            if {$bottom eq [macro_supply_layer $inst]} { incr count }
        }
        result [expr {$count > 0}] "$mode: $net_name reaches [string map {\\/ /} [$inst getName]] through $count vias"
    }
}

puts "audit $mode: $failures failures"
if {$failures} { exit 1 }
