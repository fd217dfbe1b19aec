# The top's long wires run on Metal3 and Metal5, whose capacitance the platform's figures put at 0.88
# and 0.40 of the extracted one, so the estimate read up to 1.2 ns of setup and twice the load on
# macro outputs below the routed top's. These figures are a fit of the extraction of the routed top
# of pass 3 (20,425 nets) to each net's length on each layer.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.385E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.070E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.360E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.119E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.01E-04
