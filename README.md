# Ledge-RIP

Ledge-RIP is the raster engine of a laser direct imager head, in IHP SG13G2 at
120 MHz. It takes swath primitives from a 64-bit AXI4-Stream, unrolls cell
references from a 512-record cell memory, clips trapezoids into four bands of
16 lines, renders each band into a double-buffered bitmap in its own
partition (`ledge_band`, placed four times) and prints the bitmap as 64
modulator bits, one bit per beam per cycle, with a per-facet f-theta step.
Configuration is AHB-Lite, and memory BIST runs through a JTAG TAP.

![routed partition](doc/images/ledge_band_routed.png)

The routed partition with fill (1,972.8 by 1,236.1 um), drawn by
`make LEVEL=ledge_band layout_image` (`flow/layout_image.py`) from its GDS:
the four bitmap macros in the corners, the logic band between them, and the
input and output gaps in the middle of the north and south edges.

## Status

The design is not signed off. The RTL is frozen (`doc/plan.rst`, Partition
outline); the changes made after the freeze are listed there with their
reasons, the last a seventh scan chain of the top's own. Both levels go from
RTL to a GDS with fill and their hand-off views through `make`. The partition
(pass 8, built from an empty build folder on the outline derived from pass 6's
routed area) passes every floorplan target, 55.7% utilization among them, and
its whole `signoff run` with `--record` passes 27 checks with setup at
+0.413 ns and hold at +0.060 ns; DRC fails only on the TopMetal2 density that
the partition may not draw (a 'tool:' row). The
top's pass 7, built on the partition's pass-8 views in the same build folder,
is routed with fill after one round of the timing ECO, and meets every
floorplan target, its seven core chains among them; its scan chains shift.
Its whole `signoff run` with `--record` ends SIGNOFF OPEN: 26 checks pass,
nothing fails, and four checks are open only on their pending rows. Setup is
met at +0.247 ns and hold at +0.096 ns in every mode and corner, IR drop is
0.71% and 0.73% against 1.0%, and antenna, routing, parasitics, equivalence,
mutants and gate-level simulation (24 of 24) pass. DRC ran to the end at the
top for the first time: every rule is clean (global Activ density and the
fill spacing at the partitions' edges included, which pass 5 missed) but the
16,384 off-grid pin markers of the kit's SRAMs nested in the partitions (a
'tool:' row). LVS passes 12 of 13 items, all but the partition inside, and
levels is open, both because the partition's own run is not PASS (TM2.c).
Electrical stays open only on the `mod_out` port buffers (a 'tool:' row).
Flat timing across both levels misses setup by 0.600 ns on the AXI input
registers and hold on three top outputs, where it reads the port budgets at
the mean clock arrival of all registers, the bands' included
(`runs/top-full-pass.rst`). Every open item
is listed in `signoff/pending` with its figure and cause, and the runs are in
`runs/`.

![routed top](doc/images/ledge_rip_routed.png)

The routed top with fill (8,174.4 by 1,765.3 um, pass 7), drawn the same way:
the four partitions in a row along the south edge with 40 um channels, and
the cell memory and f-theta macros in the strip along the north edge above
the top's logic.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition timing, routed | setup and hold met at slow and fast, every mode | setup +0.413 ns, hold +0.060 ns (whole signoff run, pass 8) | `runs/partition-full-pass.rst` |
| Top timing, routed | setup and hold met | setup +0.247 ns, hold +0.096 ns (whole signoff run, pass 7); flat timing across both levels: setup -0.600 ns on 96 AXI input registers, hold -0.241 ns on 3 outputs (port budgets at the mean arrival of all registers) | `runs/top-full-pass.rst` |
| Render time | at most 4,096 cycles | 2,021 cycles | bench `test=workload` |
| First pixel | at most 9 cycles, same cycle in all bands | 6 cycles | bench `test=workload` |
| Partition outline | 1.6:1 at 56% | core 1,989.60 by 1,243.62 um (1.600:1), 55.7% routed | `make check-final`, pass 8 |
| Channels between partitions | at most 40 um | 40 um | `make LEVEL=ledge_rip check-final`, pass 7 |
| Decap | at least 4% of cell area | 4.39% (partition, pass 8); top 8.09% (pass 7) | `make check-final` |
| Spare cells | about 1%, every cell within 150 um | partition 0.81%, 144.4 um (pass 8); top 1.79%, 142.1 um (pass 7) | `make check-final` |
| Scan chains | one domain, at most about 600 flops, every chain shifts | partition 12 chains of 500 or 501 flops, all shift (pass 8); top 7 core chains of 524 or 525 flops and the fabric chain of 98, 56 chains shift (pass 7) | `make check-final`, `make scan-shift` |
| IR drop | 0.6% partition, 1.0% top | partition met (signoff, pass 8); top 0.73% (whole signoff run, pass 7) | signoff runs, `runs/ir-drop.txt` |
| DRC, LVS, antenna | clean | partition: LVS and antenna clean, DRC only TopMetal2 density (pass 8); top (pass 7, whole run): antenna clean, LVS all but the partition inside, DRC clean but the nested SRAMs' off-grid pins ('tool:') | `runs/partition-full-pass.rst`, `runs/top-full-pass.rst` |
| Bench, coverage, mutants | every run passes, 90% lines and branches, mutant bars | pass at both levels | signoff runs |
| CI (`make ci`) | passes | 12 passed, 0 failed, 1,390 s in all (`.ci/run`) | fresh clone, empty HOME, commit 'Top pass 7 measured without drc and lvs: slack, routing and parasitics pass, their pending rows removed; worst path, congestion and drop excerpts of this pass', while the top's signoff run shared the machine; the commits after it change records, `README.md` and `signoff/pending` only |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification: `plan.rst` (plan, floorplan, budgets), `interface.rst` (ports, stream, registers, behaviour), `design_review.rst`, `integration.rst` |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the case generator |
| `tests/cases/` | generated stimulus and expected tiles and prints, and the bad inputs of the own checks |
| `tb/` | self-checking top-level testbench, twelve runs, and the SRAM models that it can plant a stuck bit in |
| `constraints/` | SDC per level and mode (`func`, `shift`, `mbist`) |
| `flow/`, `mk/`, `Makefile` | Yosys and OpenROAD scripts, one per stage, driven by make |
| `scripts/` | floorplan check, scan shift simulation, four-state check, flat timing, CI steps |
| `signoff/` | sign-off configuration of both levels, with the specification's limits |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, as
installed on the chip-design machine, and the sign-off command `signoff`,
which judges every result; only its SIGNOFF PASS counts as signed off.

## Building

    make LEVEL=ledge_band finish final_views   # partition to GDS with fill, and its hand-off views
    make LEVEL=ledge_rip finish final_views    # top, on the partition's routed views
    make signoff                               # both levels from a clean checkout, signoff and the own checks

Each level's results are in `build/LEVEL/`: `final.gds` (with fill),
`final.odb`, and in `views/` the abstract (`LEVEL.lef`), Liberty at slow,
typical and fast (`LEVEL_slow.lib` and so on, each written in a session with
only that corner loaded), the routed netlist (`LEVEL.v`), SPEF per corner and
the SDC of each mode. A stage reruns when the content of its inputs changes.
The stages are synthesis, floorplan, scan flip-flops, power grid, global
placement, scan stitching, spare cells, placement, clock tree, global route
with decap, antenna diodes and repair with margins for the routed wires,
detailed route, an ECO on the routed database (the nets of any router
marker are routed again; the routed wires are extracted by the kit's rules at
signoff's capacitance scaling, and where setup or hold misses the level's
target, repair works on them and only the changed nets are routed again, for
up to three rounds), and finishing (fill cells, GDS, metal, Activ and GatPoly
fill).

`make signoff` (`scripts/signoff.sh`) takes hours and runs outside CI. It
builds both levels, runs `signoff run` on `ledge_band` and then on
`ledge_rip`, and then the project's own checks on the final databases: the
floorplan targets that signoff does not measure (`make check-final`: routed
utilization against 56%, aspect 1.6:1, decap, spare share and reach, channels,
pin sides and layers), a scan shift simulation through every chain of both
levels, the four-state reset check, and flat timing across the hierarchy in
every mode at the slow and fast corners with the extracted SPEF of each
level. Each own check is also run on a bad input and must fail there. The
first pixel in the same cycle in all four bands is checked by the bench's
workload run, which matches all 64 beams at one delay. The IR-drop shares
(0.6% in the partition, 1.0% at the top) are the specification's limits in
each level's signoff configuration.

The test command, which CI runs, is

    make ci

It runs the model's self-tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the four-state check, the partition through global
placement with the constraint audit in every mode and through placement with
the floorplan check (each also shown to fail on a bad input), and `signoff run
--early` at both levels. It closes with a line `N passed, N failed`.
