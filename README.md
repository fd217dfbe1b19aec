# Ledge-RIP

Ledge-RIP is the raster engine of a laser direct imager head, in IHP SG13G2 at
120 MHz. It takes swath primitives from a 64-bit AXI4-Stream, unrolls cell
references from a 512-record cell memory, clips trapezoids into four bands of
16 lines, renders each band into a double-buffered bitmap in its own
partition (`ledge_band`, placed four times) and prints the bitmap as 64
modulator bits, one bit per beam per cycle, with a per-facet f-theta step.
Configuration is AHB-Lite, and memory BIST runs through a JTAG TAP.

![routed top](doc/images/ledge_rip_routed.png)

The routed top with fill (8,174.4 by 1,787.9 um, pass 12), drawn by `make
LEVEL=ledge_rip layout_image` (`flow/layout_image.py`) from its GDS: the four
partitions in a row above the 22.68 um output strip along the south edge,
with 40 um channels, and the cell memory and f-theta macros in the strip
along the north edge above the top's logic.

## Status

The design is not signed off. One `make signoff` from a clean checkout of
commit 2cc54ae, in an empty build folder, ran to its end in 122 minutes with
19 steps passed and 2 failed:

- signoff gave the partition (pass 13) SIGNOFF PASS with 29 checks, and its
  `signoff run --release` on the same build passed 30;
- signoff gave the top (pass 12) SIGNOFF FAIL on one item of `electrical`:
  the f-theta SRAM's `A_DOUT[0]` drives 68.89 fF at slow against its limit
  of 64 fF, over 250 um of wire to its first buffer. Every timing check
  passes (setup +0.238 ns, hold +0.075 ns), and so do LVS, DRC and the rest;
- the kit's antenna deck in its strict form (`make antenna-strict`) finds
  three gates over the ratio of 220 in the top's GDS (386.9, 358.8 and
  330.4), all hold delay cells on inputs of partition `u_band1`, whose
  diodes the router joins only above Metal3.

Every other own check passes, flat timing among them: the memory BIST
compare, which missed setup in top passes 10 and 11 (-0.019 and -0.105 ns
flat, -0.003 ns in signoff's pass 11 run), is now registered for each memory
(an RTL change with its reason in `doc/plan.rst`, Partition outline), and
flat timing meets setup by 0.051 ns and hold by 0.034 ns in every mode at
slow and fast. The strict antenna gates stand in `signoff/pending` as an
open row of the own check. The load on `A_DOUT[0]` is not listed there,
since signoff's own check fails on it. The ECO stage now gives a pin that is
over its capacitance limit on the extracted wires a buffer of its own (commit
933b645). A copy of pass 12's build rebuilt from the ECO stage with it, stage
by stage, put an `sg13g2_buf_4` at `A_DOUT[0]`, and signoff's whole top run
on that database gave SIGNOFF PASS with 31 checks (setup +0.250 ns, hold
+0.075 ns; `runs/top-full-pass.rst`). The own checks were not run on it, and
no `make signoff` has been run with the fix.

Figures below come from commit 2cc54ae (`make signoff`, partition pass 13
and top pass 12) unless the row names another run. The records are in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; under `--release`: SIGNOFF PASS, 30 checks | partition pass 13, `runs/partition-full-pass.rst` |
| Partition timing, routed | setup and hold met at slow and fast, every mode | setup +0.411 ns, hold +0.059 ns | partition pass 13, whole signoff run |
| Top sign-off and timing, routed | SIGNOFF PASS; setup and hold met | SIGNOFF FAIL, 29 checks pass, `electrical` fails on one SRAM output pin (68.89 fF against 64); setup +0.238 ns, hold +0.075 ns; `--release` on the same build: SIGNOFF FAIL on the same item, 30 checks pass | top pass 12, `runs/top-full-pass.rst` |
| Flat timing, both levels | met in every mode at slow and fast | met: setup +0.051 ns, hold +0.034 ns | partition pass 13 and top pass 12, `make flat-timing`, `runs/flat-timing.rst` |
| Render time | at most 4,096 cycles | 2,021 cycles | bench `test=workload` |
| First pixel | at most 9 cycles, same cycle in all bands | 6 cycles | bench `test=workload` |
| Partition outline | 1.6:1 at 56%, die at most 2,530,000 um2 | core 1,989.60 by 1,243.62 um (1.600:1), 55.8% routed, die 2,528,557 um2 | partition pass 13, `make check-final` and signoff goals |
| Channels between partitions | at most 40 um | 40 um | top pass 12, `make check-final` |
| Decap | at least 4% of cell area | partition 4.38% (pass 11, the same layout); top 13.46% | top pass 12, `make check-final` |
| Spare cells | about 1%, or the share the 150 um reach needs; every cell within 150 um | partition 0.93% (0.85% to 1.15%), 142.9 um; top 1.40% (1.18% to 1.48%), 143.9 um | pass 13 and 12, `make check-final` |
| Scan chains | one domain, at most about 600 flops, every chain shifts | partition 12 chains of 500 or 501 flops; top 7 core chains of 524 or 525 and the fabric chain of 98; all 12 and 56 chains shift | pass 13 and 12, `make check-final` and `make scan-shift` |
| Memory BIST on the final netlists | passes through the TAP on all 19 SRAMs, fails on a stuck bit | passes, and a stuck bit in each of the 19 SRAMs fails exactly its engine (21 runs); the bench's `mbist` run passes on both netlists | pass 13 and 12, `make bist-final` |
| IR drop | 0.6% partition, 1.0% top; 2% summed at 1.25 times peak power | partition VDD 0.035%, VSS 0.039%; top VDD 0.747%, VSS 0.730%; summed at 1.25 times peak power VDD 0.978%, VSS 0.960% against 2% | pass 13 and 12 signoff runs, `make ir-sum` |
| DRC, LVS, antenna | clean | clean at both levels; strict antenna deck: 3 gates of the top's GDS over a ratio of 220 | pass 13 and 12 signoff runs; `make antenna-strict` |
| Bench, coverage, mutants | every run passes, 90% lines and branches, mutant bars | pass at both levels | signoff runs of pass 13 and 12; `runs/mutants.rst` for the survivors (bench at commit a35e077) |
| CI (`make ci`) | passes | 14 passed, 0 failed, 743 s (`.ci/run`) | fresh clone, empty HOME, commit 2cc54ae, beside a `make signoff`; the commits after it change the ECO stage, which CI does not reach, and the records |

## Release 1.0

Release 1.0 is not made: the top is not signed off by a `make signoff`.
Closed since the last round: flat timing (the BIST compare registered per
memory), the partition's SIGNOFF PASS under `--release` at commit 2cc54ae,
and the top's `electrical` item on the f-theta SRAM's `A_DOUT[0]` load in a
stage-by-stage rebuild with the new ECO stage (SIGNOFF PASS, 31 checks).
Open: the strict antenna deck's three gates at the partition's input delay
cells, and one `make signoff` at commit 933b645 or later that passes at both
levels with every own check, followed by the top's `--release` run.

![routed partition](doc/images/ledge_band_routed.png)

The routed partition with fill (2,008.8 by 1,258.7 um die, pass 10, the same layout as pass 9), drawn by
`make LEVEL=ledge_band layout_image`: the four bitmap macros in the corners, the logic band between
them, and the input and output gaps in the middle of the north and south
edges.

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
| `scripts/` | floorplan check, scan shift simulation, memory BIST on the final netlists, four-state check, flat timing, IR-drop sum, supply tap currents, CI and signoff steps |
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

`make signoff` (`scripts/signoff.sh`) takes about four hours on 15 cores and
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
