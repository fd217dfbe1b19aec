yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs {}
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    lappend sram_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# kit cells and macros stay black boxes
read_liberty -lib -overwrite $cell_lib
foreach lib $sram_libs { read_liberty -lib -overwrite $lib }

# hardened blocks below this level
set blackboxes {}
foreach block $::env(BLOCKS) { lappend blackboxes --blackboxed-module $block }

read_slang --top $level --keep-hierarchy -D SYNTHESIS --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $level

synth -top $level -run :fine
scratchpad -set flatten.separator /
flatten
opt_clean -purge
synth -top $level -run fine:check

renames -wire
opt -purge

# every flop of the kit has a reset, and the dual-drive variant is kept for repair
set dont_use {-dont_use sg13g2_dfrbp_2 -dont_use sg13g2_dfrbpq_2 -dont_use sg13g2_sdf* -dont_use sg13g2_slgcp_1 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dl*}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -liberty $cell_lib {*}$dont_use -script $::env(FLOW_DIR)/abc_delay.script -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Hardened blocks take no parameter override, and the netlist reader accepts no parameters,
# so the copies the black boxes carry are dropped.
foreach block $::env(BLOCKS) {
    set cells [tee -q -s result.string dump t:$block]
    foreach name [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells]] {
        if {![string match parameter* [string trim $name]]} { setparam -unset $name t:$block }
    }
}

tee -o $out/synth_check.rpt check
check -assert -mapped
tee -o $out/synth_stat.rpt stat -liberty $cell_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
