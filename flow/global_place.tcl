source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
open_stage $out/3_pdn.odb {slow fast}
read_mode_sdc func
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Placement regions, where the level's outline has them, steer global placement alone: they are
# taken out once it ends, so that legalization, repair buffers, spares and the clock tree may use
# their rows.
set regions {}
if {[llength [info procs placement_regions]]} {
    set regions [create_placement_regions [ord::get_db_block]]
}
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
if {[llength $regions]} {
    report_placement_regions [ord::get_db_block] $out/regions.rpt
    remove_placement_regions [ord::get_db_block]
}

# pins move along their edge segment to the placed logic
constrain_pins [ord::get_db_block]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

# buffers added by repair take their supplies here
global_connect

save_stage 4_gplace
