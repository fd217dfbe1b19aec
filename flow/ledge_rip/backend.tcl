# ports and repair in placement
# Every switching port gets a buffer of its own beside the pin, ahead of the spare cover. A wire over
# 400 um is buffered by length, since the weak gates that repair left on long nets broke the slew
# limit once routed (an o21ai_1 over 700 um), and setup repair strung chains of small buffers there.
set port_buffer sg13g2_buf_2
set input_port_buffer sg13g2_buf_2
set input_port_nets_fixed 0
set max_wire_length 400

# clock tree: the cells' fanout limit of 8 binds the tree too
# The fabric clock's leaves reached 193 ps of slew at the typical corner with clusters 60 um across,
# so the top's clusters are smaller.
set cts_cluster_size 8
set cts_cluster_diameter 40
set cts_buffer_distance 80
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# repair after the tree
# Signoff's slow corner takes 1.12 times the extracted capacitance that the wire figures are fitted
# to, which costs the top's long paths about 0.15 ns, so its repair keeps a setup margin.
set setup_margin 0.2
set hold_margin 0.05
# No register takes a late clock. Top pass 11 (make signoff at 0bbd9b6) gave the memory BIST's
# fail_top its clock through three sg13g2_buf_2 after the tree, for top pass 10's flat-timing miss of
# 0.019 ns on u_mbist_ctrl/expected[2] to fail_top; the tree put the register early, the clock came
# only as late as the launch, and the miss grew to 0.105 ns. The compare is now registered for each
# memory beside its capture flops (rtl/mbist_ctrl.sv).
set late_clock_pins {}
set late_clock_buffers 0
set late_clock_buffer sg13g2_buf_2

# Repair at global route keeps margins for the routed wires: the first routed partition missed hold by
# 0.11 ns at an SRAM mask pin and slew by 19% at ten pins, both met on the global-route estimate.
# That hold margin is for func paths, where the miss was. Shift paths keep the tree's margin.
set route_hold_margin 0.20
set route_slew_margin 20

# global route
# The top's clip and expander logic under the cell memories overflowed Metal3 and Metal5 by 64 at the
# partition's adjustments, so Metal3 keeps more of its tracks here. With the clip's band moves in
# stage c, its bins filled to 71% after the tree, and global route had not cleared the overflow after
# 90 extra iterations, so Metal2 and Metal3 keep more again. Spreading the logic at a placement
# density of 0.45 cost 1 ns of setup in the clip. At Metal3 0.25 and Metal5 0.15 the route after
# repair still left two tiles one horizontal track over, where the broadcast to the bands crosses
# the clip, and the antenna repair's route then stopped (GRT-0232); the horizontal layers keep more.
set layer_adjustments {Metal2 0.50 Metal3 0.15 Metal4 0.15 Metal5 0.10 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 20
set antenna_rounds 3
# SRAM inputs get a diode of their own where their net spans more than this (um). At 400 um, the
# strict antenna deck on top pass 10's GDS found gates at 237.4 and 230.5 (against 220) on the
# f-theta and cell_hi SRAMs' address and control pins, whose nets span less than that; at 150 um a
# global route of top pass 9's database placed 350 diodes in place of 194, every f-theta address
# and control pin among them, and read setup -0.096 ns against -0.141 ns.
set sram_diode_span 150

# decap, counted by area against the cells without decap, with room for the diodes and hold cells
# that repair adds after it (3.80% routed at 0.04)
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set decap_area_share 0.045

# detailed route
set route_threads 8

# finishing: plain fill cells only, since decap as fill breaks M1.b
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
