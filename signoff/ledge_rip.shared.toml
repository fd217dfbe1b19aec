include = "signoff/ledge_rip.limits.toml"
design = "design.json"
patience = 4

# the layout stage that each outline's layout checks read; an earlier one (-D stage=8_cts) serves the crossings check while the top routes
[vars]
stage = "final"

# The kit's extra rules are left out of a release above 10,000 cells, and over the top's 13 to 15 mm2 they
# would add hours to every run.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/ledge_rip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ledge_rip.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ledge_rip.mbist.sdc"]

# the kit's behavioural core behind a read fault that the bench plants in its BIST runs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/memory_fault.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/memory_fault.sv", "tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "ledge_band"
lef = "build/ledge_band/views/ledge_band.lef"
gds = "build/ledge_band/final.gds"
lib = { slow = "build/ledge_band/views/ledge_band_slow.lib", typical = "build/ledge_band/views/ledge_band_typ.lib", fast = "build/ledge_band/views/ledge_band_fast.lib" }

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave serves bursts as single transfers and ignores the protection bits, and it accepts a transfer on htrans[1] alone, as the interface specification states"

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

# handshake levels between clk_fab, clk_core and jtag_tck, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "core_link", "fab_ready", "irq_level", "mbist_start", "mbist_status", "band_rst_n[*]"]
reason = "AHB request and acknowledge, the link and ready levels of each domain's reset state, the interrupt level, the BIST start level and status; synthesis merges the core's ready level (core_ready) into one of the four equal band reset registers, band_rst_n[*], which then tells the fabric and the TAP that the core is out of reset"

# held data of the AHB handshake
[[crossing]]
scheme = "qualified"
from = ["host_address", "host_write", "host_write_data"]
to = ["u_core_regs.address", "u_core_regs.write", "u_core_regs.write_data"]
reason = "the fabric holds address, direction and write data from the request until the acknowledge returns; the core captures them only when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["host_read_data"]
to = ["ahb_hrdata"]
reason = "the core holds the read data from its acknowledge until the next request; the fabric captures it only when the synchronized acknowledge changes"

# resets, each released through a synchronizer in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.released", "u_core_reset.u_release.stage1"]
reason = "the core reset is asserted asynchronously and released by its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset.released", "u_fab_reset.u_release.stage1"]
reason = "the fabric reset is asserted asynchronously and released by its own synchronizer"

# power window of the peak workload
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
