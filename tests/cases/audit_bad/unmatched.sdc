# a constraint on a port that the partition does not have, which the audit must refuse
set_input_delay -clock clk_core 1.0 [get_ports step_phase]
