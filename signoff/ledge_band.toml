include = "signoff/ledge_band.limits.toml"
design = "designs/ledge_band.json"

[files]
synth = "build/ledge_band/synth.v"
odb = "build/ledge_band/final.odb"
gds = "build/ledge_band/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ledge_band.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ledge_band.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ledge_band.mbist.sdc"]

# port budgets of the partition: every port is registered next to its pin, so
# the top's register and wire take 5.0 ns of the 8.333 ns period
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# the kit's behavioural core behind a read fault that the bench plants in its BIST runs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/memory_fault.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# the f-theta table of the top, which the top's bench simulates around the partition
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/memory_fault.sv", "tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops and stitches the chains after synthesis"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
