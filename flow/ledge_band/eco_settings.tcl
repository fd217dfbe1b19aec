# timing ECO on the routed wires at signoff's capacitance scaling: repair only where slack is negative
set eco_setup_target 0.0
set eco_setup_margin 0.1
set eco_hold_target 0.0
set eco_hold_margin 0.03
set eco_rounds 2
# a driver over its capacitance limit on the extracted wires gets this buffer at its pin
set eco_cap_buffer sg13g2_buf_4
