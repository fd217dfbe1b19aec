include = "signoff/ledge_rip.shared.toml"

[files]
synth = "build/ledge_rip_compact/synth.v"
odb = "build/ledge_rip_compact/$stage.odb"
gds = "build/ledge_rip_compact/final.gds"

# the outline's target, for the die after rounding to whole rows
[[goal]]
figure = "die_area_um2"
max = 13200000

# the compact grid's six taps of each rail, three on each of the west and east edges on TopMetal2
# straps, as the power grid script places them (build/ledge_rip_compact/supply_taps.rpt)
[power]
sources.VDD = [["TopMetal2", 5.0, 75.56], ["TopMetal2", 5.0, 795.56], ["TopMetal2", 5.0, 1595.56],
               ["TopMetal2", 8169.4, 75.56], ["TopMetal2", 8169.4, 795.56], ["TopMetal2", 8169.4, 1595.56]]
sources.VSS = [["TopMetal2", 5.0, 35.56], ["TopMetal2", 5.0, 755.56], ["TopMetal2", 5.0, 1555.56],
               ["TopMetal2", 8169.4, 35.56], ["TopMetal2", 8169.4, 755.56], ["TopMetal2", 8169.4, 1555.56]]
