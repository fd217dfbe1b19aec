# timing ECO on the routed wires at signoff's capacitance scaling: repair only where slack is negative
set eco_setup_target 0.0
set eco_setup_margin 0.1
set eco_hold_target 0.0
set eco_hold_margin 0.03
# With the input nets kept from repair, the partition's routed setup came to -0.050 ns on the
# extracted wires, and two rounds left -0.001 ns (-0.050, -0.024): a third round, as at the top.
set eco_rounds 3
# a driver over its capacitance limit on the extracted wires gets this buffer at its pin
set eco_cap_buffer sg13g2_buf_4
