set level $::env(LEVEL)
set out $::env(OUT)
set flow_dir $::env(FLOW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 8

set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set sram_lefs [lmap master $sram_masters { string cat $kit/sg13g2_sram/lef/$master.lef }]

# corner names of the cells, with the memories' own fast corner
set corner_libs [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
    typ  [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]

# hardened blocks used by this level, as views written by their own runs
set blocks $::env(BLOCKS)
set views_root $::env(BUILD)

proc read_libraries {corners} {
    global corner_libs sram_masters kit blocks views_root
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $corner_libs $corner] cell_lib sram_corner
        read_liberty -corner $corner $cell_lib
        foreach master $sram_masters {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_${sram_corner}.lib
        }
        foreach name $blocks {
            read_liberty -corner $corner $views_root/$name/$::env(BLOCK_VIEW_DIR)/${name}_$corner.lib
        }
    }
}

proc read_lefs {} {
    global tech_lef cell_lef sram_lefs blocks views_root
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
    foreach name $blocks { read_lef $views_root/$name/$::env(BLOCK_VIEW_DIR)/$name.lef }
}

proc open_stage {odb corners} {
    read_libraries $corners
    read_db $odb
    source $::env(KIT_COPY)/setRC.tcl
}

proc read_mode_sdc {mode} {
    global level
    set ::sdc_mode $mode
    source $::env(CONSTRAINTS_DIR)/$level.$mode.sdc
}

# Port budgets count from the register nearest the mean clock arrival (at_mean_arrival), which the
# constraints choose when they are read: in the flow that is ahead of the parasitics, and with the
# slow and fast corners together. In top pass 14 the ECO's register stood 0.1 ns ahead of the slow
# mean once the extracted wires were read, so it read +0.094 ns on an input path (s_axis_tdata[11])
# where signoff, which reads the wires first and one corner at a time, read +0.054 ns and flat timing
# -0.041 ns. Called once the parasitics are in, this moves each port delay that has a reference pin
# by the pin's distance from the mean, its max delays at the slow corner and its min delays at the
# fast one (with one corner, at that corner): an input's later by that distance, an output's
# earlier. The constraints' own values are kept, so that a later call moves them from there.
proc align_port_budgets {} {
    global out
    set offsets {}
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $means]} continue
        switch -- [lsort [dict keys $means]] {
            {fast slow} { set sides {max slow min fast} }
            default {
                if {[dict size $means] != 1} { error "align_port_budgets: corners [dict keys $means]" }
                set corner [lindex [dict keys $means] 0]
                set sides [list max $corner min $corner]
            }
        }
        dict for {pin corners} $pins {
            set offset {}
            foreach {side corner} $sides {
                if {![dict exists $corners $corner]} continue
                dict set offset $side [expr {[dict get $means $corner] - [dict get $corners $corner]}]
            }
            dict set offsets $name [sta::get_full_name $pin] $offset
        }
    }
    if {![dict size $offsets]} return
    set file_name $out/aligned_budgets.sdc
    write_sdc $file_name
    set file [open $file_name]
    set written [string map [list "\\\n" " "] [read $file]]
    close $file
    set pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\]( -clock_fall)?( -(min|max))?( -add_delay)?( -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$}
    set moved 0
    set largest 0.0
    foreach line [split $written \n] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp $pattern $line -> direction value clock fall - side - - reference port]} { error "align_port_budgets: unparsed port delay: $line" }
        if {$reference eq ""} continue
        if {![dict exists $offsets $clock $reference]} { error "align_port_budgets: $reference is no register of $clock" }
        foreach this_side [expr {$side eq "" ? {min max} : $side}] {
            set key [list $direction $port $clock $fall $this_side $reference]
            if {![dict exists $::port_budget_base $key]} { dict set ::port_budget_base $key $value }
            if {![dict exists $offsets $clock $reference $this_side]} { error "align_port_budgets: no $this_side arrival at $reference" }
            set offset [sta::time_sta_ui [dict get $offsets $clock $reference $this_side]]
            set base [dict get $::port_budget_base $key]
            set delay [expr {$direction eq "input" ? $base + $offset : $base - $offset}]
            set_${direction}_delay $delay -clock [get_clocks $clock] {*}[expr {$fall eq "" ? {} : {-clock_fall}}] -$this_side \
                -add_delay -reference_pin [get_pins $reference] [get_ports $port]
            set largest [expr {max($largest, abs($offset))}]
            incr moved
        }
    }
    puts [format "port budgets aligned to each corner's mean clock arrival: %d delays moved, by up to %.3f ns" $moved $largest]
}
set ::port_budget_base {}

proc save_stage {name} {
    global out
    write_db $out/$name.odb
}

# cells that repair never picks
proc set_flow_dont_use {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_antennanp}
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        set input "NULL"
        foreach pin {CLK A} {
            if {[set input [$inst findITerm $pin]] ne "NULL"} break
        }
        if {$input eq "NULL"} return
        set net [$input getNet]
    }
}

# Repair must see the nets that the mode's case analysis holds constant: scan enable, test mode
# and the registers that select the macros' BIST port. Each would otherwise keep its raw fanout.
proc test_controls {} {
    set pins [get_pins -of_objects [get_nets -of_objects [get_pins -hierarchical */u_macro/A_BIST_EN]] -filter "direction == output"]
    return [concat [get_ports {scan_en test_mode}] $pins]
}

proc free_test_controls {} {
    foreach object [test_controls] { unset_case_analysis $object }
}

proc hold_test_controls {value} {
    foreach object [test_controls] { set_case_analysis $value $object }
}

# Pin segments come from the level's pin_rules, at the floorplan and again when pins follow the
# placed logic. Pins already placed exactly (FIRM) stay where they are.
proc constrain_pins {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set assigned {}
    foreach {pattern edge low_x high_x} [pin_rules $block] {
        set names {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set bterm [$block findBTerm $name]
            if {[dict exists $assigned $name]} continue
            dict set assigned $name 1
            if {[$bterm getFirstPinPlacementStatus] eq "FIRM"} continue
            lappend names $name
        }
        if {![llength $names]} continue
        set low [expr {double(max($low_x, [$core xMin])) / $dbu}]
        set high [expr {double(min($high_x, [$core xMax])) / $dbu}]
        set side [expr {$edge eq "north" ? "top" : "bottom"}]
        set_io_pin_constraint -pin_names $names -region $side:$low-$high
    }
}

# Each spare group holds the spare gates and a tie cell that holds their inputs low. Spare
# flip-flops are left out, because a dont_touch flop stops the clock tree builder.
proc create_spare_group {block group x y} {
    global spare_masters
    set db [ord::get_db]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
    set tie_master [$db findMaster sg13g2_tielo]
    set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${group}_low"]
    [$tie findITerm L_LO] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set x [expr {$x + [$tie_master getWidth]}]
    foreach name $spare_masters {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master "spare_${group}_[regsub {^sg13g2_} $name {}]"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
    }
}

# global_connect skips dont_touch cells, so the spares take their supplies first
proc finish_spares {block} {
    global_connect
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
    }
}

# Each input port's net that drives its port buffer alone (every input but a clock's, once
# buffer_ports has run) is set dont_touch, so that repair puts nothing on it; returns the nets. An
# input with other loads stays free for repair, and is named. A diode joins a fixed net through
# connect_fixed.
proc fixed_input_nets {} {
    set nets {}
    set free {}
    foreach port [all_inputs -no_clocks] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} { error "input [get_full_name $port] has no net" }
        if {[llength [$net getITerms]] != 1} {
            lappend free [get_full_name $port]
            continue
        }
        $net setDoNotTouch 1
        lappend nets $net
    }
    if {[llength $free]} { puts "inputs left to repair, with more than one load: [join $free]" }
    if {![llength $nets]} { error "no input port net to keep from repair" }
    return $nets
}

proc connect_fixed {iterm net} {
    set fixed [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $fixed
}

# An ECO connects one pin of a net again, so that the incremental route sees it as changed.
proc reconnect_first_pin {net} {
    set iterms [$net getITerms]
    if {![llength $iterms]} return
    set iterm [lindex $iterms 0]
    set fixed [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $fixed
}

proc physical_only {inst} {
    return [regexp {^sg13g2_(fill|decap|antennanp)} [[$inst getMaster] getName]]
}

# Repair adds buffers where no logic stood at the spares stage: a cell left beyond reach
# of every group gets a group of its own beside it.
proc cover_repaired_cells {block reach} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach * $dbu)}]
    set members {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        dict lappend members $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set centres [lmap group [dict keys $members] { group_centre [dict get $members $group] }]
    set last [tcl::mathfunc::max -1 {*}[dict keys $members]]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]] || [physical_only $inst]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set covered 0
        foreach centre $centres {
            if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {$covered} continue
        incr last
        create_spare_group $block $last $x $y
        set points {}
        foreach member [$block getInsts] {
            if {![string match spare_${last}_* [$member getName]]} continue
            set member_box [$member getBBox]
            lappend points [list [expr {([$member_box xMin] + [$member_box xMax]) / 2}] [expr {([$member_box yMin] + [$member_box yMax]) / 2}]]
        }
        lappend centres [group_centre $points]
        incr added
    }
    if {$added} { finish_spares $block }
    return $added
}

# a group's reach counts from the mean of its cells' centres, as the floorplan check measures it
proc group_centre {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
