# timing ECO on the routed wires at signoff's capacitance scaling: pass 5 read -0.601 ns there where
# signoff read -0.474 ns, so repair starts below +0.05 ns. Its first round on pass 5 reached +0.114 ns
# with the new nets estimated and -0.148 ns once they were routed, so repair aims 0.3 ns above zero
# and a round follows while slack misses the target.
set eco_setup_target 0.05
set eco_setup_margin 0.3
set eco_hold_target 0.02
set eco_hold_margin 0.05
set eco_rounds 3
# a driver over its capacitance limit on the extracted wires gets this buffer at its pin
set eco_cap_buffer sg13g2_buf_4
