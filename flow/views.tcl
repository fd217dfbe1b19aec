source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl

# One corner a session: with several loaded, every view takes the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
open_stage $out/7_place.odb $corner

# The ports' driving cell would be counted into every arc of the model, so the views leave it out.
set ::port_drivers 0
read_mode_sdc func
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

file mkdir $out/views_placed
write_timing_model -library_name ${level}_$corner -cell_name $level $out/views_placed/${level}_$corner.lib

# the abstract is the same at every corner, and is written last because make watches it
if {$corner eq "fast"} {
    write_abstract_lef -bloat_occupied_layers $out/views_placed/$level.lef
}
