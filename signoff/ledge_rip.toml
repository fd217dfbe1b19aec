include = "signoff/ledge_rip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ledge_rip/synth.v"
odb = "build/ledge_rip/final.odb"
gds = "build/ledge_rip/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ledge_rip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ledge_rip.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ledge_rip.mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "ledge_band"
lef = "build/ledge_band/views/ledge_band.lef"
gds = "build/ledge_band/final.gds"
lib = { slow = "build/ledge_band/views/ledge_band_slow.lib", typical = "build/ledge_band/views/ledge_band_typ.lib", fast = "build/ledge_band/views/ledge_band_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops and stitches the chains after synthesis"

# asynchronous inputs and clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["sos_in", "index_in"]
reason = "start-of-scan and index come from the mirror's sensors, asynchronous to every clock"

# the six taps of each rail, three on each of the west and east edges on TopMetal2 straps,
# as the power grid script places them (build/ledge_rip/supply_taps.rpt)
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal2", 5.0, 47.56], ["TopMetal2", 5.0, 767.56], ["TopMetal2", 5.0, 1487.56],
               ["TopMetal2", 7401.4, 47.56], ["TopMetal2", 7401.4, 767.56], ["TopMetal2", 7401.4, 1487.56]]
sources.VSS = [["TopMetal2", 5.0, 27.56], ["TopMetal2", 5.0, 747.56], ["TopMetal2", 5.0, 1467.56],
               ["TopMetal2", 7401.4, 27.56], ["TopMetal2", 7401.4, 747.56], ["TopMetal2", 7401.4, 1467.56]]
