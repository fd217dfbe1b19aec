#!/usr/bin/env python3
# Writes the top's functional mode beside a copy of the shared constraints in which the stream,
# modulator and core scan budgets count from the clock pin of a register inside the first band,
# so that flat timing must refuse that reference.
import shutil
import sys

source_dir, target_dir = sys.argv[1], sys.argv[2]
text = open(f"{source_dir}/ledge_rip.shared.sdc").read()
reference = "set outside [at_mean_arrival clk_core]\n"
if reference not in text:
    sys.exit("no clk_core reference in the shared constraints")
band_register = (
    "set band_registers [lsort [lsearch -all -inline -glob"
    " [lmap pin [all_registers -edge_triggered -clock_pins] { get_full_name $pin }] u_band0/*]]\n"
    "set outside [list -clock clk_core -reference_pin [get_pins [lindex $band_registers 0]]]\n"
)
text = text.replace(reference, band_register, 1)
open(f"{target_dir}/ledge_rip.shared.sdc", "w").write(text)
shutil.copy(f"{source_dir}/ledge_rip.func.sdc", target_dir)
print("stream, modulator and core scan budgets counted from the first register of u_band0")
