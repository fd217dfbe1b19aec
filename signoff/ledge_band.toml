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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops and stitches the chains after synthesis"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
