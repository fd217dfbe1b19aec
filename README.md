# Ledge-RIP

Ledge-RIP is the raster engine of a laser direct imager head, in IHP SG13G2 at
120 MHz. It takes swath primitives from a 64-bit AXI4-Stream, unrolls cell
references from a 512-record cell memory, clips trapezoids into four bands of
16 lines, renders each band into a double-buffered bitmap in its own
partition (`ledge_band`, placed four times) and prints the bitmap as 64
modulator bits, one bit per beam per cycle, with a per-facet f-theta step.
Configuration is AHB-Lite, and memory BIST runs through a JTAG TAP.

![routed top](doc/images/ledge_rip_routed.png)

The routed top with fill (8,174.4 by 1,787.9 um, top pass 17), drawn by `make
LEVEL=ledge_rip layout_image` (`flow/layout_image.py`) from its GDS: the four
partitions in a row above the 22.68 um output strip along the south edge,
with 40 um channels, and the cell memory and f-theta macros in the strip
along the north edge above the top's logic.

## Status

Release 1.0.1 is signed off. It is release 1.0's design with three RTL
defects mended (a start-of-scan or index level held through a core reset,
`A_BIST_EN` on a core reset during memory BIST, and `RENDER_CYCLES` after a
swap; `runs/rtl-mends.rst`), laid out again with release 1.0's flow and
outline. `make signoff`, from a clean checkout of commit d48492a in an empty
build folder, ran to its end in 132 minutes with 21 steps passed and none
failed:

- signoff gave the partition (pass 18) SIGNOFF PASS with 29 checks;
- signoff gave the top (pass 17) SIGNOFF PASS with 30 checks (setup +0.349
  ns, hold +0.073 ns, DRC and LVS clean);
- every own check passed: the floorplan targets of both levels, scan shift
  through every chain, memory BIST through the TAP on the final netlists,
  the four-state reset check, flat timing in every mode at slow and fast
  (setup +0.006 ns, hold +0.025 ns), the strict antenna deck, the IR-drop
  sum, the hand-off views, and each check's bad input.

Two mutants that survived that run led to one more test in the bench
(commit 4a44c48, a core reset shorter than a cycle during BIST). On the same
build, `signoff run --release` at commit 88de62d, with that bench, gave
SIGNOFF PASS with 30 checks for the partition and 31 for the top, and so did
the same run at commit 806c275, whose bench also reads `STATUS.facet` around
the first index pulse after a core reset. The bench of commit 43711cc also
pulses `index_in` before a core reset (`runs/mutants.rst`, A lost reset
outside the draw). `make signoff` at that commit, from a clean checkout in an
empty build folder, rebuilt the same design with the same flow: 21 steps
passed and none failed, partition and top SIGNOFF PASS with 29 and 30 checks
and the same figures as at d48492a, and `signoff run --release` on that
build gave SIGNOFF PASS with 30 checks for the partition and 31 for the top.

`signoff/pending` is empty. Figures below come from the `make signoff` run
at d48492a (partition pass 18 and top pass 17) unless the row names another.
The records are in `runs/`, and short excerpts of release 1.0's reports
(worst paths, congestion, drop, antenna) in `runs/release-excerpts.txt`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; under `--release` at 88de62d, 806c275 and 43711cc: SIGNOFF PASS, 30 checks | partition pass 18, `runs/partition-full-pass.rst` |
| Partition timing, routed | setup and hold met at slow and fast, every mode | setup +0.245 ns, hold +0.057 ns | partition pass 18, whole signoff run |
| Top sign-off and timing, routed | SIGNOFF PASS; setup and hold met | SIGNOFF PASS, 30 checks; under `--release` at 88de62d, 806c275 and 43711cc: SIGNOFF PASS, 31 checks; setup +0.349 ns, hold +0.073 ns | top pass 17, `runs/top-full-pass.rst` |
| Flat timing, both levels | met in every mode at slow and fast | setup +0.006 ns (the partitions' beam accumulator, on the flow's extraction), hold +0.025 ns | partition pass 18 and top pass 17, `make flat-timing` |
| Power at the peak workload | first estimate in the plan: 250 mW, each partition about 45 mW | top 232.85 mW, of which each partition 45.24 mW (typical corner, estimate) | top pass 17 and partition pass 18 signoff runs |
| Size | estimates: 17,000 cells a partition, 14,000 at the top, 82,000 in all | synthesized: partition 22,408, top 24,698, 114,330 in all; as routed: partition 37,117, top 40,380, 188,848 in all | signoff's size check and `make check-final`, partition pass 18 and top pass 17 |
| Render time | at most 4,096 cycles a tile | 2,021 cycles for 750 two-word spans a band with one rasterizer (the requirements' 1,500 with two, in proportion) | bench `test=workload` |
| Render time with two and three rasterizers | at most 4,096 cycles for 750 spans per rasterizer | two: 3,135 and 3,128 cycles for 1,500 spans; three: 4,221 and 4,359 for 2,250, **missed** (the design is built with one); over seeds 1 to 10,000, two: 2,977 to 3,259, three: 4,086 to 4,415 | `make render-load` at commit 6a3fc8f; `RENDER_LOAD_RUNS=10000 make render-load` at commit 4ff7cdc; `runs/render-load.rst` |
| First pixel | at most 9 cycles, same cycle in all bands | 6 cycles | bench `test=workload` |
| Partition outline | 1.6:1 at 56%, die at most 2,530,000 um2 | core 1,989.60 by 1,243.62 um (1.600:1), 56.5% routed, die 2,528,557 um2 | partition pass 18, `make check-final` and signoff goals |
| Channels between partitions | at most 40 um | 40 um | top pass 17, `make check-final` |
| Decap | at least 4% of cell area | partition 4.39%; top 13.34% | pass 18 and 17, `make check-final` |
| Spare cells | about 1%, or the share the 150 um reach needs; every cell within 150 um | partition 0.93% (0.85% to 1.15%), 143.5 um; top 1.33% (1.18% to 1.48%), 143.2 um | pass 18 and 17, `make check-final` |
| Scan chains | one domain, at most about 600 flops, every chain shifts | partition 12 chains of 501 or 502 flops; top 7 core chains of 528 and the fabric chain of 98; all 12 and 56 chains shift | pass 18 and 17, `make check-final` and `make scan-shift` |
| Memory BIST on the final netlists | passes through the TAP on all 19 SRAMs, fails on a stuck bit | passes, and a stuck bit in each of the 19 SRAMs fails exactly its engine (21 runs); the bench's `mbist` run passes on both netlists | pass 18 and 17, `make bist-final` |
| IR drop | 0.6% partition, 1.0% top; 2% summed at 1.25 times peak power | partition VDD 0.033%, VSS 0.035%; top VDD 0.765%, VSS 0.728%; summed at 1.25 times peak power VDD 0.997%, VSS 0.954% against 2% | pass 18 and 17 signoff runs, `make ir-sum` |
| DRC, LVS, antenna | clean | clean at both levels; strict antenna deck: no gate of the top's GDS over a ratio of 220 (highest 208.2) | pass 18 and 17 signoff runs; `make antenna-strict` |
| Bench, coverage, mutants | every run passes, 90% lines and branches, mutant bars | pass at both levels | signoff runs of pass 18 and 17; `runs/mutants.rst` for the survivors |
| Compact top outline | die at most 13,200,000 um2 after rounding to whole rows, signed off | die 8,174.40 by 1,614.06 um, 13,193,972 um2; not signed off: setup -0.173 ns placed, -1.177 ns after the tree; global route overflows (132,480; 231,769 with the cell memory between the gaps of bands 2 and 3) | compact trials 11 and 17, `runs/compact-trials.rst` |
| CI (`make ci`) | passes | 14 passed, 0 failed, 1,104 s (`.ci/run`; its first 10 minutes beside a sign-off run) | fresh clone, empty HOME, commit fd02a7d |

## Release 1.0.1

Release 1.0.1 is the design and flow of commit d48492a, as built by the
`make signoff` above; its figures come from that run, and the bench of
commit 4a44c48 adds the short core resets that the `--release` runs judged.
Release 1.0 (commit c81d645, partition pass 17 and top pass 16, records in
commit 5282e26) had the three defects of `runs/rtl-mends.rst`; its figures
stay in the pass records and in `runs/release-excerpts.txt`.

Closed: SIGNOFF PASS at both levels from one `make signoff`, with every own
check passing; the hand-off views of both levels (`make handoff`); memory
BIST and scan shift on the final netlists; the IR-drop sum against 2%.

Open: nothing that the specification's limits or the project's own checks
judge. Known limits, which no check here measures: the power and tap
currents rest on the typical corner and the kit's typical-only SRAM model,
and the top's drop on the partitions' abstracts (`doc/integration.rst`,
Estimates); the BIST and scan simulations on the final netlists use
zero-delay cells (`runs/final-netlist-proofs.rst`, Not covered); the
mutants that signoff's bars let survive are listed with their reasons in
`runs/mutants.rst`; flat timing's setup margin on the flow's own extraction
is 6 ps, in the partitions' beam accumulator (signoff's own extraction gives
the partition +0.245 ns); a partition built with three rasterizers misses
the sweep (`runs/render-load.rst`); the weaknesses listed under Not covered
in `runs/rtl-mends.rst`; the top's twelve bench runs take 41 to 48 s together
on this machine, over the 40 s that signoff's guidance sets for them
(`runs/mutants.rst`, A lost reset outside the draw).

## Compact outline (open)

Release 1.1 is to shorten the top's north strip to a die of at most
13,200,000 um2 (plan, Floorplan, Compact top outline). The compact outline
builds with `OUTLINE=compact` into `build/ledge_rip_compact/`: the cell
memory centred between the gaps of `u_band1` and `u_band2`, the f-theta table
beside band unit 2, a 75 um band under the macros, and placement regions for
the centre (expander and the clip's shared front) and for each band's unit
of the clip, found in the netlist by name and connectivity. Its die is
8,174.40 by 1,614.06 um, 13,193,972 um2, and its sign-off configuration
`signoff/ledge_rip_compact.toml` holds that goal.

It is not signed off, and the tall outline stays the default. Seventeen
placed trials (`runs/compact-trials.rst`) made the regions legal for the
placer and the top placeable. The clip's stall register enables every clip
register in one stage, so the flow copies it for each band unit, and each
unit also takes copies of the line span's stage-b registers and of the gates
between them and the unit (design review, row C5); the memory BIST's
controller joins the centre. The best trial, trial 11, whose flow the
repository keeps, misses setup at placement by 0.173 ns (TNS -0.546 ns, 6
endpoints) and by 1.177 ns after the clock tree, where legalizing the tree
stage's repair moves cells along the 28 rows under the macros. Its global
route overflows between x = 2.5 and 6.0 mm, most of it spilled over the
partitions (design review, row C4): the 75 um band does not carry the
centre's wiring, and the die target leaves no room for another row (a
150 um band, above the target, still overflowed around the cell memory), so
the outline needs a change to its plan before it can close. Trial 17 put
the cell memory between the gaps of bands 2 and 3 on a branch of the flow:
fewer nets crossed the cell memory, but the control logic gathered around the
f-theta table west of the centre and the overflow rose to 231,769, so the
repository keeps trial 11's flow. No compact trial was
routed in detail, and `make signoff OUTLINE=compact` has not been run. With
the compact outline's scripts in, the partition and release 1.0's top,
rebuilt by make, gave the same final DEF byte for byte as the release run
(at commit 4cbf181, `runs/compact-trials.rst`).

![routed partition](doc/images/ledge_band_routed.png)

The routed partition with fill (2,008.8 by 1,258.7 um die, partition pass
18), drawn by `make LEVEL=ledge_band layout_image`: the four bitmap macros
in the corners, the logic band between them, and the input and output gaps
in the middle of the north and south edges.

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
| `scripts/` | floorplan check, scan shift simulation, memory BIST on the final netlists, four-state check, flat timing, IR-drop sum, supply tap currents, nets across a cut (a report), CI and signoff steps |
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
    make handoff                               # both levels' hand-off views in build/handoff/LEVEL/
    make signoff                               # both levels from a clean checkout, signoff and the own checks
    make tap-currents                          # current through each supply tap, from the top's IR check

Each level's results are in `build/LEVEL/`: `final.gds` (with fill),
`final.odb`, and in `views/` the abstract (`LEVEL.lef`), Liberty at slow,
typical and fast (`LEVEL_slow.lib` and so on, each written in a session with
only that corner loaded), the routed netlist (`LEVEL.v`), SPEF per corner at
signoff's capacitance scaling of that corner, and the SDC of each mode.
`make handoff` gathers them into `build/handoff/LEVEL/` with a list of their
sizes and checksums and the commit they were built from. A stage reruns when
the content of its inputs changes. The stages are synthesis, floorplan, scan
flip-flops, power grid, global placement, scan stitching, spare cells,
placement, clock tree, global route with decap, antenna diodes and repair,
detailed route, an ECO on the routed database, and finishing (fill cells,
GDS, metal and Activ fill).

The top has two outlines, chosen by `OUTLINE`. The default, `tall`, is
release 1.0's. `OUTLINE=compact` keeps the partitions, pin sides and RTL and
shortens the north strip. Every goal and script that concerns the top
follows the variable (`make LEVEL=ledge_rip OUTLINE=compact finish`, `make
signoff OUTLINE=compact`), and the compact top is built in
`build/ledge_rip_compact/`, judged by `signoff/ledge_rip_compact.toml` and
gathered into `build/handoff_compact/`. The partition's build is the same
for both.

`make signoff` (`scripts/signoff.sh`) takes about two hours on 15 cores and
runs outside CI. It builds the partition to its routed views, then builds its
GDS and runs `signoff run` on it beside the top's build, then builds the top's
GDS and runs `signoff run` on the top beside the project's own checks on the
final databases: the
floorplan targets that signoff does not measure (`make check-final`: routed
utilization against 56%, aspect 1.6:1, decap, spare share and reach, rails,
channels, pin sides and layers), a scan shift simulation through every chain
of both levels, memory BIST through the TAP on the top's final netlist with
the four partitions' final netlists in it (`make bist-final`), the four-state
reset check, flat timing across the hierarchy in every mode at the slow and
fast corners with each level's extracted SPEF, the kit's antenna deck in a
strict form on the top's GDS (`make antenna-strict`: a diode counts only from
the metal where it joins the gate, and a ratio over 220 fails), the two
levels' IR drops added per rail (`make ir-sum`), and the hand-off views. Each own check is also run
on a bad input and must fail there. The first pixel in the same cycle in all
four bands is checked by the bench's workload run, which matches all 64 beams
at one delay.

The test command, which CI runs, is

    make ci

It runs the model's self-tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the four-state check, the partition through global
placement with the constraint audit in every mode and through placement with
the floorplan check (each also shown to fail on a bad input), the IR-drop sum
and the tap-current report on their bad inputs, and `signoff run --early` at both levels. It closes with a
line `N passed, N failed`.
