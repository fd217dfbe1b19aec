Partition: first full pass and the frozen outline
==================================================

The partition went from synthesis to a GDS with fill three times in this
pass, each time with ``make LEVEL=ledge_band`` and eight threads. The RTL is
that of commit dfbc26d, with the SRAM wrappers' simulation checks changed in
the third run (they are not synthesized, and the netlist was the same).

Pass 1: the outline derived from synthesis
------------------------------------------

On the outline derived from the synthesized area (core 1,797.6 by 1,126.4 um)
the clock tree, hold repair and decap raised the cell area well beyond the
56% that the outline was sized for. Global route reported::

    decap cells 2672, 31770 um2, 4.50% of 706041 um2 of cells
    slow setup WNS 0.005 ns TNS 0.000 ns, hold WNS 0.105 ns TNS 0.000 ns
    fast setup WNS 2.231 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns

With the macros that is 66.1% of the core. The run stopped there, and the
outline was fixed from this area (``doc/plan.rst``, Partition outline): a core
of 1,953.60 by 1,220.94 um, 56.1% full at the measured area.

Pass 2: the frozen outline, routed
----------------------------------

The clock tree was built with ``-apply_ndr none``, so the root has no
double-spacing rule against the pins one track apart on the north edge (the
cause of the four Metal2 markers of the earlier route).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Other
   * - placement
     - +0.114
     -
     - 30,550 cells, 49.6% of the core
   * - clock tree and repair
     - +0.034
     - +0.039
     - 2,222 clock buffers, 34,736 cells
   * - global route
     - +0.035
     - +0.046
     - overflow 0, decap 4.50%, 37,810 cells
   * - detailed route
     - +0.315
     - -0.178
     - 0 markers, 19 antenna nets repaired and routed again to 0
   * - extracted (views)
     - +0.436
     - -0.104 (slow -0.135)
     - mean clock arrival 1.864 ns slow, 0.873 ns fast

Global route (``ledge_band-groute-congestion.txt``)::

    Metal2          144068         63703           44.22%             0 /  0 /  0
    Metal3          285016        119360           41.88%             0 /  0 /  0
    Total          1358298        318346           23.44%             0 /  0 /  0

Detailed route took 5 minutes for the first pass of the router and under 10
for the pass after antenna repair. The routed block has 34,977 logic cells,
239 diodes, 2,627 decap cells and 87,299 fill cells.

The first whole ``signoff run signoff/ledge_band.toml`` on this GDS failed
three checks:

* ``slack``: hold at one or two endpoints in every mode, worst -0.110 ns at
  the fast corner, from ``u_bitmap/g_port[2].port_mask[0]`` to ``A_BM[0]`` of
  ``u_sram_sw``, a path that the estimate after global route had met;
* ``electrical``: ten pins over the slew limit at the slow corner, worst
  2.983 ns against 2.507 ns on ``place11369/A``;
* ``gatesim``: every run from a random start state stopped at the first clock
  edge, in the SRAM wrappers' past-value checks, whose history was random.
  The runs from the start state of zeros passed.

Every other check that had finished passed, IR drop, LVS and mutants among
them.

Fixes
-----

``flow/eco.tcl`` is a new stage between detailed route and finishing. It
extracts the routed block, runs ``repair_design`` and hold repair with every
existing cell locked, legalizes only the new and resized cells, destroys the
wires of the nets on any cell that was added, resized or moved, and routes
them again, with one more router pass after antenna repair. The SRAM
wrappers' checks now begin once their history exists. The synthesized
netlist did not change, so the third run repeated the second (same placement
figures) up to the new stage.

The ECO attempt
---------------

``flow/eco.tcl`` ran twice on the routed database and was then taken out of
the flow. Hold repair added 76 buffers and ``repair_design`` 5, but the
router refused the database as read back: wires that end on pins off the
routing grid (SRAM pins and the block's own pins) came back with a diagonal
step (``DRT-1010 Unsupported non-orthogonal wire``). With every net on a
macro pin or a port given up for routing as well, the router then took the
incremental global route's guides for every net and started from 297,722
markers in its first iteration, so the run was stopped. The script is kept
in the history of the repository (commit aad2bde); a working ECO needs the
router to keep the wires of the untouched nets.

Instead, repair at global route now keeps a margin for the routed wires:
hold repair with 0.20 ns, and a second ``repair_design`` after hold repair
with 20% slew and capacitance margins (``flow/global_route.tcl``,
``route_hold_margin`` and ``route_slew_margin``).

Pass 4: route margins and the new fill
--------------------------------------

The partition was built again from the clock tree with the route margins and
``flow/fill.py`` rewritten for density (Activ and GatPoly fill in the macro
halos and core margins, metal squares and strips at 0.42 um from drawn
metal).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS (ns)
     - Other
   * - global route
     - +0.037
     - +0.171 fast
     - 2,471 hold cells added with the 0.20 ns margin, 42,281 cells, overflow 0
   * - detailed route
     - +0.289
     - -0.025 fast (router estimate)
     - 0 markers; 6 nets over the antenna ratio after the second pass
   * - extracted (views)
     - +0.395
     - +0.101 fast, +0.267 slow
     - mean clock arrival 1.876 ns slow, 0.881 ns fast

The whole ``signoff run signoff/ledge_band.toml --record`` on this GDS passed
slack in every mode and corner, gate-level simulation (24 of 24, the random
start states included), equivalence, crossings, IR drop, LVS, power and
mutants. It failed antenna (6 nets, worst ratio 394.7 against 200 on a
Metal4 wire into an output buffer) and electrical (10 pins of one net over
the slew limit, 3.174 ns against 2.507 ns: an ``o21ai_1`` drives two
buffers 700 um away). The routed utilization is 59.8% of the core against
56%, because of the hold cells; ``make check-final`` also finds 11
``mod_out`` output buffers, added by the clock-tree stage after the spare
cells, up to 236.1 um from a spare group. The fill took about 40 minutes on
the loaded machine.

Its DRC (3,878 s) passed every rule of the main and extra decks and every
density rule except two:

* ``TM2.c``, TopMetal2 at 0% against 25%: the partition draws no TopMetal2,
  by its own routing limit, and the top's straps and fill cover it there;
  this is listed as a fault of the check for a partition;
* ``GFil.j``, 497 markers: the new GatPoly fill crossed Activ fill squares
  without the 0.18 um end cap. ``flow/fill.py`` now keeps GatPoly fill off
  the Activ fill; that change has not been through a run yet.

The run wrote its figures to ``runs/signoff.csv`` (``--record``).

Pass 5: flow fixes and the RTL changes after the freeze
-------------------------------------------------------

The partition was built again from synthesis with the changes that pass 4
called for. Port buffers now come in placement, ahead of the spare cover;
``repair_design`` buffers any wire over 400 um, after the tree as well
(``repair_clock_nets``); the route hold margin of 0.20 ns holds in func
only; and antenna repair after routing may repeat for three rounds. The RTL
changed in ``band_cfg`` (clock gates open during reset) and in the simulation
checks, for the top's gate-level runs (``doc/plan.rst``, Partition outline).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS (ns)
     - Other
   * - placement
     - +0.385
     -
     - 32,226 cells, 50.7% of the core, 5 spare groups added for repair
       buffers
   * - clock tree and repair
     - +0.241
     - +0.041 fast
     - 2,222 clock buffers, 35,865 cells
   * - global route
     - -0.018
     - -0.044 slow, -0.015 fast
     - overflow 0 after 7 extra iterations, decap 4.50%, 43,853 cells
   * - detailed route
     - +0.265 (router estimate)
     - -0.105 slow (router estimate)
     - 0 markers and 0 antenna nets after the first pass, so no repair round
       ran
   * - extracted (views)
     - +0.385
     - -0.117 slow, -0.051 fast
     - mean clock arrival 2.000 ns slow, 0.913 ns fast

Antenna and slew, open after pass 4, were met: no net breaks the antenna
rule, and no pin is over the slew limit. Hold was not. Global route's hold
repair had run ahead of the second ``repair_design`` (20% slew and
capacitance margins), which buffered 22 long wires after it, and two SRAM
data pins were short of hold from then on (``u_sram_nw`` ``A_DIN[42]``, from
``u_bitmap/g_port[0].port_data``, the SRAM's hold time being 0.97 ns at slow).
Hold repair now comes last at global route, and the func margin no longer
applies to the scan flops' shift-data checks, which are timed in func too and
had taken a delay cell on 4,827 scan links in this pass's first try
(``flow/global_route.tcl``). Those two changes came after this run.

``make check-final`` on the routed database: utilization 60.8% against 56%
(open), decap 4.04%, 284 spare gates in 71 groups (0.70% of 40,633 cells),
every cell within 143.8 um of a group, chains of 500 and 501 flops, pins,
layers and macros as planned. The fill took 36 minutes.

The whole ``signoff run signoff/ledge_band.toml --record -j 6`` on this GDS
passed 24 checks, among them equivalence, RTL, bench, gate-level simulation
(24 of 24, the random start states included), crossings, grid, routing, LVS,
IR drop, power (43.96 mW), coverage and mutants (survivors within the bars).
Setup slack is +0.137 ns. It failed:

* ``slack``: hold -0.048 ns at slow and -0.033 ns at fast, the two SRAM data
  pins above, in every mode;
* ``drc``: ``TM2.c`` only, the TopMetal2 density that the partition may not
  draw (listed as a fault of the check for a partition; signoff 1.6d still
  applies it). The GatPoly fill change cleared all 497 ``GFil.j`` markers,
  and every other rule and density passed (3,016 s, with the extra rules);
* ``antenna`` and ``electrical``, only because their pending rows from pass 4
  were still listed while nothing failed under them; the rows are removed.

The run wrote its figures to ``runs/signoff.csv``. Scan shift passes through
all 12 chains of the routed netlist, with resets inactive and asserted
(``make BAND_ODB=build/ledge_band/final.odb scan-shift-band``).

The mutant survivors of this run are the partition's ones already listed in
``runs/mutants.rst`` (``sram_512x64.sv:19``, ``beam.sv:76``,
``band_mbist.sv:48``, ``band_sweep.sv:34``, ``band_mbist.sv:79``,
``band_mbist.sv:172``, ``band_mbist.sv:63``); no better test was written for
them in this pass.

Pass 6: hold repair last
------------------------

The partition was built again with the committed flow of this pass (hold
repair after every other repair at global route, without the func margin on
the scan flops' shift-data checks), in a build folder of its own beside the
checkout's, while the top used pass 5's views. It repeated pass 5 exactly up
to the clock tree (35,865 cells, same slack). At global route hold repair
added 180 delay cells for func and 16 for shift, and the flow's own
extraction for the timing views then gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - slow
     - +0.267
     - +0.104
   * - typical
     - +1.948
     - +0.070
   * - fast
     - +2.310
     - +0.030

Hold is met at every corner there, where pass 5 had -0.117 ns at slow from
the same extraction. ``scripts/check_floorplan.tcl`` on its routed database:
utilization 58.0% against 56% (pass 5: 60.8%), decap 4.40%, 36,515 cells,
every cell within 143.4 um of a spare group. Detailed routing left 0
markers and 0 antenna nets. Its GDS with fill was written at the end of the session.

The next session pointed the checkout's build folder at that build folder, so
that ``make`` found every stage up to date, and ran ``signoff run
signoff/ledge_band.toml --record -j 6`` on it (73 minutes, 69 of them in
DRC)::

    FAIL  slack        57 of 58 items passed, 518 s
            fail pending/*: nothing fails under the pending row ledge_band:slack: remove the row
    OPEN  drc          3 of 4 items passed, 4131 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
    SIGNOFF FAIL ledge_band (not signed off): 26 passed; failed: slack; open: drc; ...

The only failure was the stale pending row, which is removed. Every other
check passed, among them equivalence, gate-level simulation, LVS, antenna,
electrical, IR drop, power, coverage and mutants, and DRC failed only TM2.c,
the 'tool:' row.

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - Pass 5
     - Pass 6
   * - setup WNS, slow (ns)
     - +0.137
     - +0.005
   * - hold WNS, fast (ns)
     - -0.048
     - +0.035
   * - cell area (um2)
     - 816,335
     - 749,070
   * - wire length (um)
     - 2,399,440
     - 2,331,220
   * - power (mW)
     - 43.96
     - 43.82

Setup is met by 5 ps on one path, from ``u_gather/u_arbiter_odd/priority_mask[3]``
to ``read_odd_address[3]``, where a ``sg13g2_nand4_1`` drives 67 fF with a
1.22 ns slew. The next path has +0.250 ns. Hold at slow is +0.205 ns.

Pass 7: the outline from pass 6's routed area
---------------------------------------------

Pass 6 routed at 58.0% on the outline that the first pass had fixed, so the
outline was derived again from its routed area (``doc/plan.rst``, Partition
outline): core 1,989.60 by 1,243.62 um, die 2,008.80 by 1,258.74 um. The
partition was rebuilt from the floorplan with the committed flow, in a build
folder of its own (``BUILD=/var/cache/ledge-rip/band7``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Other
   * - placement
     - +0.251
     -
     - 32,050 cells, 48.8% of the core
   * - global route (estimate)
     - +0.024
     - +0.045
     - 39,601 cells; decap 4.50%
   * - detailed route
     -
     -
     - 0 router markers, 0 antenna nets
   * - timing views (flow's extraction, one corner a session)
     - +0.386
     - +0.034
     - typical: +1.762 and +0.091
   * - signoff
     - +0.414
     - +0.059
     - cell area 745,328 um2, wire 2,295,360 um, 44.21 mW

``scripts/check_floorplan.tcl`` on the routed database passes every target:
utilization 55.7% against 56%, aspect 1.600:1, decap 4.39%, 272 spare gates
in 68 groups (0.75% of 36,418 cells), every cell within 144.4 um of a group.
The scan shift check passes on all 12 chains of its routed netlist, with
resets inactive and asserted.

The whole signoff run (``--record``, from a second worktree whose build
folder is this one, so that ``lock`` had nothing to compare)::

    FAIL  gatesim      22 of 24 items passed, 3972 s
            fail synth/test=mbist: fails from seed1, seed2, seed3, ones: BENCH FAIL at 387967.000 ns:
            bit 45 of word 300 stuck at 1 in band 0's nw macro: MBIST_STATUS is 0000001, expected
            done with fail bits 00010
    OPEN  drc          3 of 4 items passed, 4114 s
            fail rule/TM2.c: ...
    SIGNOFF FAIL ledge_band (not signed off): 25 passed; failed: gatesim; open: drc; ...

The gate-level miss is the bench's, not the netlist's: the memory models find
the macro to fault by its instance path, and in the flattened netlist that
signoff simulates the partition's names are joined (``u_u_bitmap.u_sram_nw.u_macro``),
so no fault was planted and BIST rightly passed. The models now match the
names of the path in order rather than the whole string, and ``signoff run
--only gatesim`` on the same databases then passed 24 of 24. The other 25
checks passed, setup, hold, electrical, antenna, LVS, IR drop, coverage and
mutants among them; DRC failed only TM2.c, the 'tool:' row.

Pass 8: the partition from a clean build folder
------------------------------------------------

Pass 8 is the partition built from synthesis with ``make LEVEL=ledge_band
finish final_views layout_image`` in an empty build folder, on commit
'Finish: the top's long empty row stretches take Activ fill squares, not fill
cells' (the flow of pass 7 with the spare groups added after each repair and
the abstract's obstructions over the whole outline). Placement repeated pass
7's (32,050 cells, +0.251 ns); from the tree on it differs a little.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Other
   * - placement
     - +0.251
     -
     - 32,050 cells, 48.8% of the core
   * - clock tree and repair
     - +0.090
     - +0.036
     - 2,123 clock buffers, 35,696 cells
   * - global route (estimate)
     - +0.080
     - +0.045
     - 39,627 cells; decap 4.50%
   * - detailed route
     - +0.153 (estimate)
     - -0.054 (estimate)
     - 0 router markers, 0 antenna nets; 15 minutes for the first pass
   * - ECO, stage's extraction
     - +0.147
     - +0.036
     - nothing to repair: the routed database is kept
   * - timing views (flow's extraction, one corner a session)
     - +0.385
     - +0.036
     - typical: +1.810 and +0.090
   * - signoff
     - +0.413
     - +0.060
     - cell area 745,557 um2, wire 2,294,750 um, 44.21 mW

The whole ``signoff run signoff/ledge_band.toml -j 6 --record`` (72 minutes):
``SIGNOFF OPEN``, 27 checks passed, among them equivalence, antenna, LVS,
electrical, IR drop, gate-level simulation 24 of 24, coverage and mutants;
DRC fails only TM2.c, the 'tool:' row. ``make LEVEL=ledge_band check-final``
passes every target: utilization 55.7%, aspect 1.600:1, decap 4.39%, 296
spare gates in 74 groups (0.81% of 36,414 cells), every cell within 144.4 um
of a group, 12 chains of 500 or 501 flops. ``make scan-shift-band`` passes
all 12 chains with resets inactive and asserted.

The ECO stage copies the routed database when it has nothing to repair, and
the copy kept the routed database's date, so every later ``make`` ran the
stage again (on this build, once, from the top's call for the partition's
views). The stage's database is now touched once written.

Pass 9: a fifth spare gate, and the first SIGNOFF PASS
------------------------------------------------------

Pass 9 is the partition as built by ``make signoff`` from a clean checkout
(commit 1c27392) in an empty build folder, in one command that went on to the
top. Three changes reach the partition. The specification's partition limits
now leave density out, since the kit's density rules are global and reach
TopMetal2, which the partition does not draw; density is judged on the top's
GDS with fill. The spare groups hold a fifth gate (``sg13g2_a21oi_1``),
because the floorplan check now holds the share within 0.85% to 1.15%, and
the partition's groups of four gave 0.81%. Decap and fill no longer count as
cells that a spare group must reach, and the repair cover measures from each
group's centre, as the check does. The timing views read the extraction at
signoff's capacitance scaling of their corner (1.12 slow, 1.0 typical, 0.88
fast), where pass 8's three views shared one unscaled extraction.

The layout is pass 8's but for the spare cells: the same placement slack, the
same clock tree, and 68 groups in place of 74, one of them added after repair
(pass 8 added seven, some for decap cells).

.. list-table:: Pass 9 by stage (``make signoff``, eight threads)
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Other
   * - placement
     - +0.251
     -
     - 32,118 cells; 67 spare groups of five gates, one added after repair
   * - clock tree and repair
     - +0.090
     - +0.036
     - 2,123 clock buffers, 35,744 cells
   * - global route (estimate)
     - +0.069
     - +0.045
     - 39,691 cells; decap 4.50%
   * - detailed route
     - +0.204 (estimate)
     - -0.059 (estimate)
     - 0 router markers, 0 antenna nets
   * - ECO, stage's extraction
     - +0.215
     - +0.034
     - nothing to repair: the routed database is kept
   * - timing views (kit's extraction, scaled, one corner a session)
     - +0.215
     - +0.034
     - typical: +1.710 and +0.088
   * - signoff
     - +0.396
     - +0.056
     - cell area 746,310 um2, wire 2,295,270 um, 44.21 mW

The partition's whole ``signoff run signoff/ledge_band.toml -j 6 --record``,
run by ``make signoff`` beside the top's build, took 65 minutes::

    PASS  drc          3 of 3 items passed, 3874 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ledge_band: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed: equivalence, antenna, LVS, electrical, slack in every mode
and corner, IR drop, gate-level simulation 24 of 24, coverage, mutants, DRC
and the die-area goal (2,528,557 um2 against at most 2,530,000). The lock
check is not applicable there, because the clean checkout stood outside the
project's usual folder; ``signoff run --only lock`` passes on the same limits
in the project's checkout. ``make LEVEL=ledge_band check-final`` on the
routed database passes every target: utilization 55.8%, aspect 1.600:1, decap
4.39%, every row's rails strapped, 340 spare gates in 68 groups (0.93% of
36,439 cells) and every cell within 142.9 um of a group.

``signoff run signoff/ledge_band.toml --release -j 4`` on the same build, in a
checkout of the same commit beside the lock, took 37 minutes and passed every
release bar, the lock and the record of figures among them::

    PASS  drc          3 of 3 items passed, 1352 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ledge_band: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Partition before and after
   :header-rows: 1

   * - Figure
     - Pass 8
     - Pass 9
   * - verdict
     - SIGNOFF OPEN (DRC: TM2.c, 'tool:')
     - SIGNOFF PASS
   * - setup, hold (ns)
     - +0.413, +0.060
     - +0.396, +0.056
   * - spare share
     - 0.81%, 74 groups of four
     - 0.93%, 68 groups of five
   * - farthest cell from a group
     - 144.4 um
     - 142.9 um

Pass 10: ``make signoff`` at commit c3bfe78
-------------------------------------------

``make signoff`` in a clean checkout of commit c3bfe78 beside the lock, with
an empty build folder, built the partition again. Its flow differs from pass
9's only in the global-route script's handling of row decap cells, which
the partition does not have: its abstract came out byte for byte equal to
pass 9's, and so did every figure below. Routed views 40 minutes after the
start (detailed route 0 markers, 0 antenna nets; the ECO had nothing to
repair), GDS with fill 27 minutes later. The whole signoff run, with the
lock check applicable this time, took 62 minutes beside the top's build::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 328 s
    PASS  slack        57 of 57 items passed, 652 s
    PASS  lvs          10 of 10 items passed, 1057 s
    PASS  gatesim      24 of 24 items passed, 1451 s
    PASS  ir           2 of 2 items passed, 1606 s
    PASS  mutants      2 of 2 items passed, 2415 s
    PASS  drc          3 of 3 items passed, 3728 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ledge_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.396 ns, hold +0.056 ns, 44.21 mW, die 2,528,557 um2. ``make
LEVEL=ledge_band check-final`` passes every target with pass 9's figures
(55.8%, 1.600:1, decap 4.39%, 340 spare gates in 68 groups, 0.93%, every
cell within 142.9 um of a group, every rail strapped).

Pass 11: ``make signoff`` at commit c6b3ed4
-------------------------------------------

``make signoff`` in a clean checkout of commit c6b3ed4 beside the lock, with
an empty build folder, started at 04:40. Against pass 10 the partition's flow
differs in global route, which now puts a diode beside each gate on an input
port's net (196 of them), and in the view writer, which moves each input's
setup and hold checks by the derates that ``write_timing_model`` leaves out.
Global route read setup +0.037 ns and hold +0.045 ns; detailed route left 0
markers and 0 antenna nets; the ECO read setup +0.211 ns and hold +0.034 ns
and had nothing to repair. The abstract came out byte for byte equal to pass
10's. Routed views 37 minutes after the start, GDS with fill 22 minutes
later, and the whole signoff run took 47 minutes beside the top's build::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 146 s
    PASS  slack        57 of 57 items passed, 354 s
    PASS  lvs          10 of 10 items passed, 1045 s
    PASS  gatesim      24 of 24 items passed, 1152 s
    PASS  ir           2 of 2 items passed, 1351 s
    PASS  mutants      2 of 2 items passed, 2090 s
    PASS  drc          3 of 3 items passed, 2837 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ledge_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/ledge_band.toml --release -j 4`` on the same build and
checkout, into a folder of its own, took 40 minutes beside the top's build
and passed every release bar, the record of figures among them::

    PASS  drc          3 of 3 items passed, 2221 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ledge_band: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make LEVEL=ledge_band check-final`` on the routed database passes every
target: utilization 55.8%, aspect 1.600:1, decap 4.38%, every row's rails
strapped, 340 spare gates in 68 groups (0.93% of 36,439 cells) and every cell
within 142.9 um of a group. The scan shift simulation passes through all 12
chains with the resets inactive and asserted.

.. list-table:: Partition before and after
   :header-rows: 1

   * - Figure
     - Pass 10
     - Pass 11
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks; ``--release`` 30 checks
   * - setup, hold (ns)
     - +0.396, +0.056
     - +0.411, +0.059
   * - placed cells, cell area (um2)
     - 37,054, 746,310
     - 37,248, 747,366
   * - power (mW), IR drop VDD and VSS
     - 44.21, 0.034% and 0.039%
     - 44.22, 0.035% and 0.039%
   * - wire length (um)
     - 2,295,270
     - 2,301,394

Pass 12: ``make signoff`` at commit 0bbd9b6
-------------------------------------------

``make signoff`` in a clean checkout of commit 0bbd9b6 beside the lock, with
an empty build folder, started at 19:22 UTC on 22 December (an earlier start
of the same commit at 18:13 UTC was cut off when its machine was replaced).
Against pass 11 the partition's flow differs only in a setting that the
partition does not use (the top's late clock pins) and in the top's SRAM
diode span; its own span stays at 400 um. Routed views came 1,011 s after
the start, the GDS with fill 607 s later, and the whole signoff run took
1,371 s beside the top's build::

    PASS  lvs          10 of 10 items passed, 423 s
    PASS  gatesim      24 of 24 items passed, 640 s
    PASS  ir           2 of 2 items passed, 776 s
    PASS  mutants      2 of 2 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 1368 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ledge_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/ledge_band.toml --release -j 4`` on the same build, into
a folder of its own, took 19 minutes 38 seconds::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ledge_band: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record of figures is the same as pass 11's in every digit that it keeps:
setup +0.41051 ns, hold +0.058717 ns, 747,370 um2 of cells, 2,301,400 um of
wire, 44.218 mW, die 2,528,557 um2. IR drop: VDD 0.0349% (0.419 mV at
``clkbuf_6_11_0_clk_core_regs``), VSS 0.0386% (0.463 mV at
``clkbuf_6_63_0_clk_core_regs``) against 0.6%. ``make LEVEL=ledge_band
check-final`` passed, and the scan shift simulation passed all 12 chains.

Pass 13: ``make signoff`` at commit 2cc54ae
-------------------------------------------

``make signoff`` in a clean checkout of commit 2cc54ae beside the lock, with
an empty build folder, started at 21:17 UTC on 22 December. The commit
changes the top's RTL and the ECO stage, which now keeps the database of its
best round; the partition's ECO had no round to run, so the partition is
built as in pass 12. Routed views after 1,018 s, the GDS with fill 647 s
later, and the whole signoff run took 1,738 s beside the top's build and a
CI run::

    PASS  lvs          10 of 10 items passed, 558 s
    PASS  gatesim      24 of 24 items passed, 767 s
    PASS  ir           2 of 2 items passed, 872 s
    PASS  mutants      2 of 2 items passed, 1269 s
    PASS  drc          3 of 3 items passed, 1735 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ledge_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record of figures is again pass 11's in every digit (setup +0.411 ns,
hold +0.059 ns, 44.22 mW). ``signoff run signoff/ledge_band.toml --release
-j 4`` on the same build, into a folder of its own, took 17 minutes 9
seconds::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ledge_band: 30 passed; not applicable: frozen, rebuilt, levels, faults

Pass 14: ``make signoff`` at commit 5823c02
-------------------------------------------

``make signoff`` in a clean checkout of commit 5823c02 beside the lock, with
an empty build folder, started at 01:03 UTC on 23 December. The commit adds
the capacitance check to the ECO stage; the partition's ECO found 0 pins
over their limit and no slack to repair, so the partition is built as in
passes 12 and 13. Routed views after 1,229 s, the GDS with fill 657 s later,
and the whole signoff run took 1,596 s beside the top's build::

    PASS  lvs          10 of 10 items passed, 416 s
    PASS  gatesim      24 of 24 items passed, 598 s
    PASS  ir           2 of 2 items passed, 750 s
    PASS  mutants      2 of 2 items passed, 1069 s
    PASS  drc          3 of 3 items passed, 1592 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ledge_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record of figures is pass 11's in every digit (the partition's rows of
``signoff.csv`` did not change). ``make LEVEL=ledge_band check-final``
passed as in pass 13 (55.8% routed, decap 4.38%, 340 spare gates at 0.93%,
farthest cell 142.9 um), and the scan shift simulation passed all 12 chains.
``signoff run signoff/ledge_band.toml --release -j 4`` on the same build,
into a folder of its own, took 17 minutes 42 seconds::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ledge_band: 30 passed; not applicable: frozen, rebuilt, levels, faults

Pass 15: ``make signoff`` at commit e059275
-------------------------------------------

``make signoff`` in a clean checkout of commit e059275 beside the lock, with
an empty build folder, started at 02:48 UTC on 23 December. The commit keeps
each input port's net to its port buffer and diodes (``dont_touch`` from
placement on), makes the input port buffer ``sg13g2_buf_4``, and gives the
partition's ECO three rounds (``doc/plan.rst``, Partition pins). The
placement log reads ``input port nets kept from repair: 195`` (every input
but ``clk_core``). Against pass 14, global route ends with 39,875 cells in
place of 39,883 and detailed route with 0 markers and 0 nets over the
antenna rule. The ECO on the extracted wires::

    timing before repair round 1: setup WNS -0.050 ns TNS -0.050 ns, hold WNS 0.037 ns TNS 0.000 ns; 0 pins over their capacitance limit
    timing before repair round 2: setup WNS -0.024 ns TNS -0.024 ns, hold WNS 0.037 ns TNS 0.000 ns; 0 pins over their capacitance limit
    timing before repair round 3: setup WNS -0.001 ns TNS -0.001 ns, hold WNS 0.037 ns TNS 0.000 ns; 0 pins over their capacitance limit
    timing repair: 3 rounds, 3 cells added or changed, 18 nets routed again
    router DRC markers after 0

Routed views after 2,179 s (beside the end of pass 14's run and a CI run),
the GDS with fill 626 s later, and the whole signoff run took 1,490 s beside
the top's build::

    PASS  lvs          10 of 10 items passed, 506 s
    PASS  ir           2 of 2 items passed, 930 s
    PASS  gatesim      24 of 24 items passed, 932 s
    PASS  mutants      2 of 2 items passed, 1177 s
    PASS  drc          3 of 3 items passed, 1486 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ledge_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Partition before and after the input-net change (signoff's record of figures)
   :header-rows: 1

   * - Figure
     - Pass 14
     - Pass 15
   * - setup slack (ns)
     - +0.411
     - +0.394
   * - hold slack (ns)
     - +0.059
     - +0.065
   * - cell area (um2)
     - 747,366
     - 748,050
   * - wire (um)
     - 2,301,390
     - 2,296,360
   * - power (mW)
     - 44.218
     - 44.203

``make LEVEL=ledge_band check-final``: routed utilization 55.8%, decap 4.39%,
core 1,989.60 by 1,243.62 um (1.600:1), 340 spare gates in 68 groups at
0.93% of 36,417 cells, farthest cell 142.9 um from a group.

``signoff run signoff/ledge_band.toml --release -j 4`` on the same build,
into a folder of its own, took 21 minutes 33 seconds beside the top's build::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ledge_band: 30 passed; not applicable: frozen, rebuilt, levels, faults

Pass 16: ``make signoff`` at commit c67e335
-------------------------------------------

``make signoff`` in a clean checkout of commit c67e335 (port budgets aligned
to each corner's mean clock arrival once the parasitics are in), with an
empty build folder, started at 04:53 UTC on 23 December. The partition's
flow moved its 502 port delays by up to 0.002 ns after the tree, 0.049 ns
at global route, 0.072 ns at detailed route and 0.051 ns in the ECO, whose
rounds read::

    timing before repair round 1: setup WNS -0.108 ns TNS -0.139 ns, hold WNS 0.035 ns TNS 0.000 ns; 0 pins over their capacitance limit
    timing before repair round 2: setup WNS -0.081 ns TNS -0.085 ns, hold WNS 0.035 ns TNS 0.000 ns; 0 pins over their capacitance limit
    timing before repair round 3: setup WNS 0.070 ns TNS 0.000 ns, hold WNS 0.035 ns TNS 0.000 ns; 0 pins over their capacitance limit
    timing repair: 2 rounds, 3 cells added or changed, 18 nets routed again
    router DRC markers after 0

Routed views after 1,853 s, the GDS with fill 673 s later, and the whole
signoff run took 1,715 s::

    SIGNOFF PASS ledge_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Record of figures: setup +0.345 ns, hold +0.062 ns, 748,144 um2 of cells,
2,297,420 um of wire, 44.19 mW. The top's build stopped in its spare stage
(top pass 15 in "Top: first full pass"), so the run has no top GDS. ``make
LEVEL=ledge_band check-final`` passed; the run was stopped after it, and no
``--release`` run was made on this partition.

Pass 17: ``make signoff`` at commit c81d645
-------------------------------------------

``make signoff`` in a clean checkout of commit c81d645 (the flow of
bc1414e: port budgets aligned once the parasitics are in, and spare groups
placed at a bin's first cell), with an empty build folder, started at 07:01
UTC on 23 December and ended after 109 minutes with 21 steps passed and
none failed. The partition's flow moved its 502 port delays by up to 0.002
ns after the tree, 0.051 ns at global route and 0.083 ns at detailed route.
Global route ended with 39,936 cells (4.50% decap), and the ECO found
nothing to repair::

    timing before repair round 1: setup WNS 0.137 ns TNS 0.000 ns, hold WNS 0.040 ns TNS 0.000 ns; 0 pins over their capacitance limit
    timing repair: 0 rounds, 0 cells added or changed, 0 nets routed again
    router DRC markers after 0

Routed views after 1,150 s, the GDS with fill 692 s later, and the whole
signoff run took 1,419 s::

    PASS  lvs          10 of 10 items passed, 608 s
    PASS  gatesim      24 of 24 items passed, 741 s
    PASS  ir           2 of 2 items passed, 763 s
    PASS  mutants      2 of 2 items passed, 1187 s
    PASS  drc          3 of 3 items passed, 1416 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ledge_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Record of figures: setup +0.406 ns, hold +0.065 ns, 748,865 um2 of cells,
2,297,840 um of wire, 44.22 mW; IR drop VDD 0.035%, VSS 0.037%. ``make
LEVEL=ledge_band check-final`` passed: routed utilization 55.9%, core
1,989.60 by 1,243.62 um (1.600:1), decap 4.39%, 355 spare gates in 71
groups (0.97% of 36,454 cells, window 0.85% to 1.15%), farthest cell 142.9
um from a group. The worst paths and the congestion report are in
``runs/release-excerpts.txt``.

``signoff run signoff/ledge_band.toml --release -j 4`` on the same build,
into a folder of its own, beside the top's GDS and signoff run, took 16 minutes::

    PASS  drc          3 of 3 items passed, 814 s
    PASS  ir           2 of 2 items passed, 882 s
    PASS  mutants      2 of 2 items passed, 976 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ledge_band: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Partition, passes 15 and 17
   :header-rows: 1

   * - Figure
     - Pass 15 (e059275)
     - Pass 17 (c81d645)
   * - signoff verdict
     - SIGNOFF PASS, 29 checks; ``--release`` 30
     - SIGNOFF PASS, 29 checks; ``--release`` 30
   * - setup, hold (ns)
     - +0.394, +0.065
     - +0.406, +0.065
   * - power (mW)
     - 44.20
     - 44.22
   * - cell area (um2)
     - 748,050
     - 748,865
   * - spare share, farthest cell
     - 0.93%, 142.9 um
     - 0.97%, 142.9 um

Pass 18: the mended RTL, ``make signoff`` at commit d48492a
-----------------------------------------------------------

Pass 18 is the partition with the RTL mends of ``rtl-mends.rst`` (the
bitmap's ``A_BIST_EN`` hold registers and access stop) and the flow of
release 1.0, unchanged. ``make signoff`` in a clean checkout of commit
d48492a, with an empty build folder, started at 08:00 UTC on 24 December.
A first layout of the mended RTL (commit 7627104, in the working build
folder) had given the same partition figures, and its signoff run failed only
gatesim: the bench's macro models judged the ``A_BIST_EN`` guard from the
third edge of a netlist started from a random state, before any reset had
acted, and failed every run at 18.668 ns. The models now judge it from the
release of the power-on reset (commit 4599f89).

The flow moved the 502 port delays by up to 0.062 ns. Global route ended
with 40,631 cells and 2,709 decap cells, and the ECO found nothing to
repair::

    timing before repair round 1: setup WNS 0.006 ns TNS 0.000 ns, hold WNS 0.025 ns TNS 0.000 ns; 0 pins over their capacitance limit
    timing repair: 0 rounds, 0 cells added or changed, 0 nets routed again
    router DRC markers after 0

Routed views after 1,486 s, the GDS with fill 688 s later, and the whole
signoff run took 1,802 s::

    PASS  lvs          10 of 10 items passed, 655 s
    PASS  ir           2 of 2 items passed, 742 s
    PASS  gatesim      24 of 24 items passed, 771 s
    PASS  mutants      2 of 2 items passed, 1280 s
    PASS  drc          3 of 3 items passed, 1798 s
    SIGNOFF PASS ledge_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Record of figures: setup +0.245 ns, hold +0.057 ns, 763,630 um2 of cells,
2,380,790 um of wire, 45.24 mW, 22,408 cells synthesized; IR drop VDD
0.033%, VSS 0.035%. ``make LEVEL=ledge_band check-final`` passed: routed
utilization 56.5% (within one point of 56%), core 1,989.60 by 1,243.62 um
(1.600:1), decap 4.39%, 345 spare gates in 69 groups (0.93% of 37,117
cells, window 0.85% to 1.15%), farthest cell 143.5 um from a group, 12
chains of 501 or 502 flops. Mutant survivors noted by the run:
``rtl/band_mbist.sv:48`` (``state == ENTER`` stuck at 1, in ``armed``) and
``rtl/bitmap.sv:65`` (``!access_stop`` stuck at 1, in ``clear_address``);
both are listed in ``mutants.rst``.

``signoff run signoff/ledge_band.toml --release -j 4`` on the same build,
into a folder of its own, beside the top's build and signoff run, took 24
minutes::

    PASS  drc          3 of 3 items passed, 834 s
    PASS  ir           2 of 2 items passed, 1322 s
    PASS  mutants      2 of 2 items passed, 1406 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ledge_band: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Partition, passes 17 and 18
   :header-rows: 1

   * - Figure
     - Pass 17 (c81d645, release 1.0)
     - Pass 18 (d48492a)
   * - signoff verdict
     - SIGNOFF PASS, 29 checks; ``--release`` 30
     - SIGNOFF PASS, 29 checks; ``--release`` 30
   * - setup, hold (ns)
     - +0.406, +0.065
     - +0.245, +0.057
   * - power (mW)
     - 44.22
     - 45.24
   * - cell area (um2)
     - 748,865
     - 763,630
   * - cells synthesized, as routed
     - 22,590, 36,454
     - 22,408, 37,117
   * - spare share, farthest cell
     - 0.97%, 142.9 um
     - 0.93%, 143.5 um

``signoff run signoff/ledge_band.toml --release -j 6`` on pass 18's build at
commit 806c275, whose bench adds two reads of ``STATUS.facet``, gave
``SIGNOFF PASS ledge_band: 30 passed`` with the same figures and survivor 18;
its lines are with the top's run of that commit in ``top-full-pass.rst``.
