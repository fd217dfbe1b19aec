# ports and repair in placement
# Every switching port gets a buffer of its own beside the pin, ahead of the spare cover. A wire over
# 400 um is buffered by length, since the weak gates that repair left on long nets broke the slew
# limit once routed (an o21ai_1 over 700 um), and setup repair strung chains of small buffers there.
set port_buffer sg13g2_buf_2
# An input port's net carries only its port buffer and diodes (input_port_nets_fixed), and hold delay
# goes behind the buffer. The top's wire into the pin is then loaded on the buffer's gate alone:
# sg13g2_buf_4 has 2.9 times the gate area of the delay cell that stood there, for ratios of about
# 135 in place of 387 (top pass 12, strict antenna deck).
set input_port_buffer sg13g2_buf_4
set input_port_nets_fixed 1
set max_wire_length 400

# clock tree: the cells' fanout limit of 8 binds the tree too
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# repair after the tree
set setup_margin 0.0
set hold_margin 0.05
# no register takes a later clock than the tree gives it
set late_clock_pins {}
set late_clock_buffers 0
set late_clock_buffer sg13g2_buf_2

# Repair at global route keeps margins for the routed wires: the first routed partition missed hold by
# 0.11 ns at an SRAM mask pin and slew by 19% at ten pins, both met on the global-route estimate.
# That hold margin is for func paths, where the miss was. Shift paths keep the tree's margin.
set route_hold_margin 0.20
set route_slew_margin 20

# global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 20
set antenna_rounds 3
# SRAM inputs get a diode of their own where their net spans more than this (um), the wire that
# repair buffers by length
set sram_diode_span 400

# decap, counted by area against the cells without decap
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set decap_area_share 0.045

# detailed route
set route_threads 8

# finishing: plain fill cells only, since decap as fill breaks M1.b
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
