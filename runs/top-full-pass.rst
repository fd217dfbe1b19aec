Top: first full pass
====================

The top went through ``make LEVEL=ledge_rip`` several times in this pass,
first on views of the placed partition (``BLOCK_VIEW_DIR=views_placed``) and
then on the views of the routed partition. Each trial stopped at the clock
tree or at global route once its reports showed the next cause, so these
figures are from the flow's own estimates, not from signoff.

Findings and fixes
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What the reports showed
     - Cause
     - Fix
   * - placed views
     - setup -11.1 ns and hold -9.8 ns after the tree; 46 delay buffers at
       the root of the register tree
     - the placed partition's Liberty gives a clock insertion of 5.05 ns,
       from an unbuffered clock net, and the tree builder balanced the top's
       registers to it
     - the top is built on the routed partition's views (``views``), which
       give 2.10 ns at the slow corner
   * - placed views, global route
     - 4,471 overflow after 5 iterations, on the ``mod_out`` nets under the
       bands (capacity 0)
     - port buffers on ``mod_out`` were legalized into the channels, and the
       nets ran sideways through the 7.56 um below the bands
     - ``mod_out`` nets are dont_touch from the floorplan on, so each band's
       output buffer drives its pin straight down
   * - placed views, IR drop estimate
     - 66% worst drop in one row right above the bands
     - the core grid's TopMetal1 straps start at that row, whose lower rail
       got no via
     - the lowest row above the bands is left out
   * - routed views
     - setup -1.22 ns on ``scan_out[36]`` (band 3 to a pin 6 mm away)
     - the band chains' pins were west of the macros; the pin rules named
       bus bits with escaped brackets, which matched no port, so the rule
       never applied (``STA-0366``)
     - the rules name bits as the timer does, and each band's chains end at
       pins above that band
   * - routed views
     - setup -0.53 ns to ``A_BIST_DIN`` of the cell memories
     - one BIST data register drove 160 macro pins through a chain of 21
       fanout buffers
     - 20 copies of the register in ``mbist_ctrl``, one for each eight pins
   * - place density 0.50
     - setup -0.57 ns after placement, -0.76 ns after the tree, on
       ``band_clip`` paths with chains of 25 ``rebuffer`` cells
     - the spread placement stretched the clip adders, and setup repair
       strung buffers in series
     - density back to 0.60
   * - density 0.60, Metal3 adjustment 0.35
     - overflow 0 after 10 extra iterations; setup -0.43 ns at global route
       on ``band_clip`` paths (``c_xr``, ``piece_data``)
     -
     - carried into detailed routing; the clip stage's timing is open

The routed top
--------------

The last pass started from the floorplan with the diodes at the band pins
only (the pattern ``u_band*`` had also matched ``u_band_clip``'s cells and
put 7,919 diodes beside its gates), signals up to TopMetal1, clusters of
40 um and a blockage over the row above the bands. It was built on the
views of the partition's second pass, whose abstract is the same as the
fourth's (``-o`` on the partition's view digest), so that it could start
while the partition was routed again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Other
   * - placement
     - -0.429
     -
     - the ``band_clip`` stage after the multiply
   * - clock tree and repair
     - -1.490
     - -0.013
     - 770 clock buffers; hold repair in the shift paths cost setup
   * - global route
     - -2.660
     - +0.065
     - overflow 0, 940 block-pin diodes, decap 4.00%, 36,789 cells
   * - detailed route
     - -2.073 (router estimate)
     - -0.245 (router estimate)
     - 0 markers, 3 nets over the antenna ratio

The top's ``signoff run`` on the routed database (every check but drc, lvs
and record, since the GDS with fill was not ready; output in
``build/signoff_tmp/rip_route``) passed lock, design, size, structure,
equivalence, RTL, crossings, grid, placement, routing, bench, coverage,
power, corners, parasitics, macros, exceptions, constraints and SDC. It
failed:

* ``slack``: setup -3.457 ns at the slow corner in func and mbist, 59
  endpoints, all from ``u_band_clip``'s output stage to the band-side piece
  registers beside the band pins, up to 4 mm away;
* ``electrical``: 30 slew and 54 capacitance misses on the same long nets;
* ``antenna``: 3 nets; ``clocks``: fabric clock slew 224 ps at typical;
* ``ir``: VSS 2.58% at a clock buffer that the tree put in the blocked row
  above the bands, whose lower rail has no via;
* ``gatesim``: from two random start states, an assertion in the band RTL at
  the first clock edge and OFFSET registers that read non-zero in test=ahb.

The clip's output stage is the main open item. The plan places each band's
clip output register beside that band, so the last clip stage drives wires of
up to 4 mm; it needs another register stage, or per-band copies of the clip
output stage, which is an RTL change for the next pass.

Flat timing
-----------

``make flat-timing`` with both levels' routed netlists and extracted SPEF
(``BAND_ODB``, ``RIP_ODB``, ``BAND_SPEF`` and ``RIP_SPEF`` set to the final
databases and views; the partition's pass 4 under the top of the last pass),
propagated clocks, every mode at slow and fast::

    FLAT func  slow setup WNS   -3.100 TNS   -38.611  hold WNS    0.244
    FLAT func  fast setup WNS    2.275 TNS     0.000  hold WNS    0.044
    FLAT shift slow setup WNS    3.205 TNS     0.000  hold WNS    0.244
    FLAT shift fast setup WNS    3.655 TNS     0.000  hold WNS    0.044
    FLAT mbist slow setup WNS   -3.100 TNS   -38.611  hold WNS    0.244
    FLAT mbist fast setup WNS    2.275 TNS     0.000  hold WNS    0.044

No endpoint inside the bands fails in any of these; the 70 setup misses at
the slow corner are the top's clip paths that signoff reports too. Hold
through the band ports is met (worst 0.481 ns at slow into ``u_band1``).

Pass 2: the clip in stage c, synthesis for 5 ns, the row above the bands
------------------------------------------------------------------------

The pass-1 path that failed signoff by 3.457 ns ran from ``c_t0_band`` through
the stage-d band-move adders to ``piece_data`` beside band 3, 4 mm away. Its
report showed two causes. ABC, given the whole 8.333 ns period, had built the
38-bit adders as ripple chains (7.7 ns for ``b_l_t0`` to ``c_xl`` at
placement, before any wire), and setup repair had then strung 47
``sg13g2_buf_1`` cells in series over the 4 mm wire. The fixes:

* ``band_clip`` sums each band's move with the move to t0 in stage c, with the
  move decoded in stage b, so stage d is only the end-of-tile select ahead of
  the wire (``doc/plan.rst`` lists the change and its reason);
* the top was to be mapped for 5 ns (``ABC_PERIOD_PS``, Makefile). This had
  no effect, as pass 3 found: Yosys passes ``-D`` only into its own ABC
  scripts, and the flow's script gives ``map`` no delay target, so the top's
  netlist came out byte for byte the same at 5, 3 and 2 ns, with a target in
  the script too. The setting is removed; the clip's change alone made the
  difference;
* ``repair_design`` buffers wires over 400 um before setup repair.

The first placement with these met the clip's paths at placement (+0.01 ns)
and reached -0.161 ns after the tree, but its global route still had overflow
after 90 of 100 extra iterations, with the clip's 100 um bins at up to 71%
after the tree (pass 1: 53%). The trials that followed, each stopped once its
report was read:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Decision
   * - placement density 0.45
     - setup -0.98 ns at placement on the clip's stage c
     - back to 0.60
   * - adjustments Metal2 0.50 and Metal3 0.25 (were 0.65 and 0.35), on the
       first trial's clock-tree database
     - overflow 0 after 19 extra iterations; setup -0.870 ns before repair
       and -0.131 ns after, on ``c_xr``
     - kept

The row above the bands had its lower VSS rail without a via (pass 1: 2.58%
drop at a clock buffer there). The core grid's TopMetal1 straps end 13 um
(VDD) and 18 um (VSS) above the bands, measured on the grid, so no rail below
those ends gets a via. With that row removed, ``insert_decap`` stopped with
``bad optional access`` (it ran once the row was put back); filled with fixed
filler cells, it refused with ``DPL-0054``, since it will not run beside
spacer cells, and the kit's decap cells are spacers too. The row now holds
fixed decap cells, which draw only leakage; global route takes them out
before its first legalization and puts them back after ``insert_decap``
wherever their place is free.

The fill no longer reads the partitions' shapes, only a keep-out around each.
On pass 1's routed top it took 36 minutes; pass 1 had stopped it unfinished.

The final run of this pass (committed flow, on the partition's pass-5 views):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Other
   * - placement
     - +0.021
     -
     - 39,232 cells; 2,438 fixed decap cells on the row above the bands
   * - clock tree and repair
     - -0.067
     - +0.042
     - 1,121 clock buffers, 41,369 cells
   * - global route, after repair
     - -0.015 (estimate at repair)
     - +0.053 (shift, at repair)
     - overflow 0 after 18 extra iterations; setup -1.035 ns before repair;
       265 hold cells for func, 16 for shift

Its incremental global route after repair was still in the maze router after
45 minutes on one core, so the run was stopped, and global route now routes
the repaired design again in full.

The full route after repair then ran its 100 extra iterations (24 minutes)
and stopped with ``GRT-0116``: two tiles near x 3,384 um, y 1,330 and
1,458 um, each one horizontal track over its capacity of 24, overflow 2 in
all. The route after repair now runs at most 30 extra iterations and leaves
such a remainder to the detailed router (``-allow_congestion``); the first
route, ahead of repair, must still clear its overflow. The run was started
again from global route with that change.

In that run the route after repair ended with the allowed remainder, and
antenna repair inserted 17 diodes; its own route of the changed nets then
stopped with ``GRT-0232`` (routing congestion too high), so the top of pass 2
has no routed database. The remainder of two tracks is not enough for the
incremental routes that follow repair, so the next step is to clear the two
congested tiles near x 3,384 um (above band 1, y 1,330 and 1,458 um) before
repair, for instance with less Metal3 adjustment there or padding on the
cells around them, rather than to allow them.

Global route was then run again on the same clock-tree database, with the
horizontal layers keeping more tracks (Metal3 adjustment 0.15, Metal5 0.10;
placement and the tree do not read these):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - first route
     - overflow 0 after 8 extra iterations (was 18)
   * - setup repair
     - -1.0 ns to 0.000 ns at the estimate
   * - hold repair
     - 195 delay cells for func, 19 for shift
   * - route after repair, antenna repair
     - finished; 6 diodes, no net left over the ratio
   * - end of global route (estimate)
     - setup -0.474 ns at slow (TNS -3.208 ns), hold +0.042 ns at fast;
       46,073 cells; decap 8.73% of the cells, the row above the bands
       included

Detailed routing of this database started at the end of the session.

Pass 3: the top on the partition's pass-6 views
-----------------------------------------------

The top was built again from the floorplan with the committed flow on the
partition's pass-6 views, in the partition's build folder, and routed clean:
0 router markers and 0 antenna nets, 40,350 logic cells, 4,090 decap cells
and 1,190 diodes. Global route ended at -0.397 ns (estimate), but the timing
views, each with one corner loaded on the flow's own extraction, read -1.018 ns
at slow (TNS -119 ns), and the whole signoff run (``--record``, from a second
worktree on that build folder) found:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -1.260 ns at slow in func and mbist, 608 of 8,214 endpoints;
       ``scan_out[52]`` output budget -0.339 ns; hold met (+0.095 ns at fast)
   * - electrical
     - 3 SRAM data inputs over the slew limit (0.714 ns against 0.595 ns,
       ``u_cell_lo`` ``A_DIN[7]``); 11 f-theta outputs over the load limit
       (101.8 fF against 64 fF, ``A_DOUT[3]``)
   * - lvs
     - 12 of 13: the partition inside is not taken as clean, because its own
       run has DRC open (TM2.c, the 'tool:' row)
   * - antenna, clocks
     - pass; their pending rows were stale
   * - every other check but drc
     - pass, among them equivalence, the netlist against the RTL, bench,
       coverage, crossings, grid, routing, macros and power

The setup misses had three causes, each read from the reports:

* The clip's stage c held both the carry trees and 2.6 mm of wire:
  ``u_xr_band0/b[9]`` at x 2,797 um, its adder cells from x 4,008 to 4,695 um,
  and ``c_xr[26]`` at x 5,410 um, with the launch clock 0.52 ns later than the
  capture clock.
* The stall was formed from ``credit_ok`` through gates and enabled every
  register of the clip and, through ``in_ready``, the expander's and the
  band-side piece registers (-1.16 ns).
* The estimate that repair worked from was optimistic: a fit of each net's
  extracted capacitance to its routed length on each layer (20,425 nets) gave
  0.212 fF/um on Metal5, where the platform's figure is 0.086, and 0.207 on
  Metal3 (0.183); the top's wires are 1,198 mm on Metal5 and 1,837 mm on
  Metal3. That is also why the f-theta outputs, at 64 fF or less in the
  estimate, carried 102 fF.

``scan_out[52]`` lies at the die's west corner, 4.8 mm from its chain's last
flop at x 4,817 um, since the top's own chains had their pins beside the
other north pins.

Flat timing on pass 3 (``make flat-timing`` with both levels' routed
netlists and SPEF): setup -1.096 ns at slow in func (512 endpoints, all in the
top, none in the bands); hold -0.241 ns at slow and -0.159 ns at fast on one
endpoint, the ``s_axis_tready`` output, whose budget in the flat run is taken
at the mean arrival of all registers, the bands' included, which signoff's
run at the top does not see. Shift and mbist read the same hold figure; shift
meets setup. The six runs took 22 minutes. The scan shift check passes on all
55 chains of pass 3's routed netlists (both levels), with resets inactive and
asserted.

Pass 4: the clip's carry trees in stage d, on the pass-7 partition
------------------------------------------------------------------

The clip's RTL changed (``doc/plan.rst`` lists it): stage c registers each
band's edges as carry-save pairs and stage d runs the carry trees, so neither
stage holds both an adder and most of the distance. The top was built on the
partition's pass-7 views (die 8,174.4 by 1,765.3 um) with the platform's wire
figures: placement +0.062 ns, after the tree +0.064 ns (pass 3: -0.045), end
of global route -0.072 ns (estimate), hold +0.043 ns. Its detailed route was
stopped in its first iteration once pass 3's signoff had shown the stall
paths and the optimistic estimate, which pass 5 addresses, so pass 4 has no
routed database.

Pass 5: registered stall, the top's own wire figures, scan pins by slab
-----------------------------------------------------------------------

Pass 5 added the fixes that pass 3's signoff run called for, each listed in
``doc/plan.rst`` or the commit that made it: the clip's stall is a register
computed from the next values of its terms; the top reads wire capacitance
fitted to pass 3's extraction (Metal5 0.212 fF/um, Metal3 0.207 fF/um) after
the platform's figures; repair after the tree and at global route keeps a
0.2 ns setup margin for signoff's 1.12 times the capacitance at slow; the top's
six clk_core chains get their pins on their own share of the north edge. It
was built from synthesis on the partition's pass-7 views in a build folder of
its own (``BUILD=/var/cache/ledge-rip/top5``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Other
   * - placement
     - +0.063
     -
     - 40,161 cells
   * - clock tree and repair
     - +0.225
     - +0.044
     - 1,171 clock buffers
   * - global route (estimate)
     - -0.093
     - +0.040
     - 46,976 cells
   * - detailed route
     -
     -
     - 1 router marker (a Metal2 short to VSS), 0 antenna nets after one
       repair round (45 nets)
   * - timing views (flow's extraction)
     - -0.089 (one endpoint)
     - +0.021
     - pass 3: -1.018 ns, TNS -119 ns
   * - signoff, without drc and lvs
     - -0.474 (12 of 8,772 endpoints, TNS -1.49 ns)
     - +0.060
     - 228.65 mW; IR drop 0.70% (VDD) and 0.71% (VSS) against 1.0%

That signoff run (``--only`` every check but drc and lvs, from a worktree on
the build folder) passed 21 checks, among them equivalence, the netlist
against the RTL, gate-level simulation 24 of 24, bench, coverage, mutants,
crossings, antenna, clocks, IR drop and power. Antenna, clocks and IR failed
only on their stale pending rows, which are removed. Electrical now meets
every slew and load limit (pass 3: 3 SRAM inputs and 11 f-theta outputs over);
its one open item is ``port_buffers`` on the 64 ``mod_out`` ports, which the
partitions' own output buffers drive. The setup misses are in the clip's
stage b, from ``a_d0[1]`` through the move terms to ``b_r_t0[41]``, where the
launch clock arrives 0.62 ns after the capture clock and an ``sg13g2_xnor2_1``
drives 105 fF over a long wire.

The one router marker is removed by the ECO stage now in the flow, tried on a
copy of this routed database: the net lost its wires, was routed again with
every other wire in place (about 10 minutes) and left no marker. Pass 5's GDS
was written before that stage existed, so drc and lvs were not run on it.

``make check-final`` on the routed top: decap 8.06%, channels 40 um, every pin
on its segment; it fails the chains 48 to 53, which hold 611 or 612 flops
against about 600 (the clip's carry-save pairs and registered stall added
about 300 flops), and the spare reach, 200.5 um at ``wire25992`` on the clock
input's wire north of the logic band (pass 3: 442.7 um). The scan shift check
stops, as it must, on the stitch's warning line for chain 48. Flat timing:
setup -0.940 ns at slow in func and mbist (119 endpoints, all in the top),
hold -0.160 ns on two top outputs read against the mean arrival of all
registers (22 minutes for the six runs).

The routed top with fill, drawn from pass 5's GDS by ``flow/layout_image.py``:

.. image:: ../doc/images/ledge_rip_routed.png

Pass 5 with the first ECO stage: whole signoff run
--------------------------------------------------

Pass 5's routed database went through the ECO stage as it stood before its
timing repair existed (the one router short, ``_08730_`` to VSS on Metal2,
routed again: 0 markers), then finishing and GDS with fill, and the whole
``signoff run`` was made with ``--record`` (from a worktree on commit 'README:
CI of this session's last flow and test change passes in a fresh clone (12 of
12)', build folder ``/var/cache/ledge-rip/top5``). 25 checks passed, among
them antenna, routing (no short left), clocks, IR drop, power (228.65 mW),
gate-level simulation 24 of 24, equivalence, crossings and mutants.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.474 ns at slow in func and mbist, 12 of 8,772 endpoints,
       ``u_band_clip/a_d0[1]`` to ``b_r_t0[41]``; hold +0.060 ns
   * - electrical
     - 27 of 28: ``port_buffers`` on the 64 ``mod_out`` ports (the 'tool:'
       row)
   * - lvs
     - 12 of 13: the partition inside is not taken as clean, since its own run
       leaves DRC open on TM2.c
   * - drc
     - not complete: the front-end deck was killed by the kernel's
       out-of-memory killer at rule Cnt.d after 90 minutes (15 GB resident),
       while the pass-6 runs shared the machine; the other decks finished
   * - drc, back end
     - 16,384 ``metal1_pin_Offgrid`` markers, exactly 1,024 inside each of the
       16 kit SRAMs that lie within the partitions and none in the top's own
       three; the partition's own run takes the same macros as black boxes
       and passes (a 'tool:' row). 22 fill-spacing markers (3 M2Fil.c, 10
       M3Fil.c, 9 M4Fil.c), all a few um inside a partition's edge at
       x 2,016, 4,066 to 4,111 and 6,109 to 6,163 um
   * - drc, density
     - AFil.g: global Activ density 34.35% against at least 35%
   * - drc, wells
     - no marker
   * - levels
     - the partition's run is not PASS (TM2.c)

The fill-spacing markers lie inside the partitions, where the top's own
Metal2 to Metal4 wires meet the partition's fill: the partition's abstract
is written with ``-bloat_occupied_layers``, which blocks a layer only where
the partition draws it, and the partition's fill is added to the GDS after
the database, so the top may route across the partition's free tracks there.
An abstract that blocks each routing layer over the whole partition would
keep the top's wires out. The Activ shortfall comes from the top's large
empty rows, which take filler cells (37% Activ each) where fill squares (65%)
would stand if the rows were cut there. Neither was changed in this session.
A top DRC run needs about 40 GB in its first hour and must run alone on this
machine.

The ECO stage: timing repair on the routed wires
-------------------------------------------------

Pass 5's signoff read -0.474 ns where the flow's own views read -0.089 ns. The
difference is signoff's corner scaling: it extracts with the kit's rules (the
same file that the flow uses) and reads the capacitance at 1.12 times at slow
and 0.88 times at fast (the ``*C_UNIT`` of its SPEF files). The ECO stage
(``flow/eco.tcl``, ``flow/eco_step.tcl``, ``flow/eco_timing.tcl``) now
extracts the routed wires the same way and repairs where slack misses the
level's target (``flow/LEVEL/eco_settings.tcl``). What was met on the way, on
copies of pass 5's and pass 6's routed tops:

* ``repair_timing`` on a routed design builds its buffer trees from global
  routes (``design_is_routed`` sets the parasitics source): with the routes
  that ``global_route -start_incremental`` loads from the wires it stopped with
  RSZ-0074 ("found route to 1 pins, expected 2", net ``_14222_``), also after
  a fresh global route, and with none loaded it crashed in
  ``makeBufferedNetGroute``. Repair now runs with the design taken as placed:
  the nets that it changes are estimated from placement, the others keep
  their extracted parasitics.
* Extraction in the routing session rewrote wires at 29 untouched nets' pins
  into diagonal segments, and the detailed router then stopped (DRT-1010,
  "Unsupported non-orthogonal wire"). Extraction runs in a session of its
  own on a copy of the database.
* A second incremental route in the session that had routed the markers'
  nets crashed (signal 11) on pass 6. Each step (markers, each timing round,
  the report) now runs in an openroad session of its own.
* With the incremental route started after repair, the new nets of a round
  got no wires at all: signoff's routing and parasitics checks found 61 on
  pass 6, and the project's flat timing stopped on them ("61 loaded nets have
  no parasitics"). The stage's own extraction had read those nets as wireless
  and reported +0.126 ns on pass 5 and +0.129 ns on pass 6; both figures are
  void. The incremental route now starts ahead of repair, and each step fails
  on any net that it leaves without wires.
* A Metal2 short from ``_18083_`` to a VSS via stack between two pins on
  either side of a rail came back after each route (pass 6). A net that a
  marker names a second time now has its cells at the marker moved along the
  row by legalisation; on a copy the two cells moved 1.92 um and the router
  left no marker.

Only new and resized cells move (every other cell is locked around
``detailed_placement``), and only the nets whose pins changed or moved lose
their wires. One round with every net routed, on a copy of pass 5's routed
top: setup -0.601 ns to -0.094 ns (TNS -3.749 to -0.097 ns) in the stage's
extraction, hold +0.021 ns, 29 cells, 113 nets, 0 router markers, about 20
minutes on eight threads. The stage repeats while slack misses the target,
up to three rounds at the top. On pass 7's partition it reads setup +0.205
ns and hold +0.037 ns and changes nothing, so its database is the routed one.

Pass 6: a seventh core chain, spare cover after every repair, the ECO stage
---------------------------------------------------------------------------

Pass 6 was built from synthesis on the partition's pass-7 views (a copy in
build folder ``/var/cache/ledge-rip/top6``) with the top's seventh
``clk_core`` chain (``scan_in``/``scan_out`` [55], ``doc/plan.rst``), spare
groups added beside cells that the tree's and global route's repair placed
out of reach, and the ECO stage of commit 'ECO settings in a file of their
own, so that they do not reach the stages before the ECO' and the one after
it (each step in a session of its own).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Other
   * - placement
     - +0.084
     -
     - 40,003 cells; 125 spare groups, 33 more after repair
   * - clock tree and repair
     - -0.721 (one endpoint)
     - +0.047
     - 1,158 clock buffers; 4 spare groups more
   * - global route (estimate)
     - -0.687 (TNS -0.764)
     - +0.055
     - 46,738 cells; 7 spare groups more; decap 8.48%
   * - detailed route
     - -0.756 (estimate)
     - +0.018
     - 4 router markers, all one Metal2 short (``_18083_`` to VSS)
   * - ECO, stage's extraction
     - -1.096 before, +0.129 after (void, see below)
     - +0.054
     - 39 chain buffers removed, 82 cells added or changed, 164 nets
       routed again; the short came back

The worst path after the tree ran through 34 ``sg13g2_buf_1`` in a row
(``rebuffer25890`` to ``rebuffer25923``) behind ``_36760_``, from
``u_band_clip/c_r_pair[153]`` to ``piece_data[322]``; setup repair at the tree
had met +0.106 ns before hold repair and the final legalisation, and no later
repair removed the chain. The ECO stage removes such chains on failing paths.

The signoff run on this database without drc and lvs (22 pass) failed
``routing`` and ``parasitics``: 61 nets had no wires at all, every one a new
net of the ECO round, and the Metal2 short remained. Its setup figure
(+0.249 ns) and the stage's own +0.129 ns read those nets without wires and
are void; its power and IR drop (51.4 mW, 0.64%) leave out the partitions,
since this build folder held no partition signoff report. ``make check-final``
passed every target on it: the seven core chains hold 524 or 525 flops, the
fabric chain 98; 676 spare gates in 169 groups (1.68%), the farthest cell
141.7 um from a group; decap 8.11%; channels 40 um. The scan shift check
passed all 56 chains with resets inactive and asserted. Flat timing stopped,
as it must, on the 61 nets without parasitics.

The ECO stage was corrected from what this build showed (the incremental
route now starts ahead of repair, each step fails on a net left without
wires, and a marker that comes back has its cells moved), and its rerun on
pass 6 then stopped in the router: removing the chain's buffers while the
incremental route runs joins two routed nets, and the router found no route
to the joined pin (GRT-0703), also with the chain nets' wires taken off
first. With the chain removed before the incremental route starts, and each
joined net made again as a new net while it runs, the round completed on a
copy of pass 6's routed database (``/var/cache/ledge-rip/ecotest/t12``):
every net routed, 0 router markers, hold +0.049 ns. But setup in the stage's
extraction stayed at -0.722 ns on the same path, because repair strung a new
chain of ``sg13g2_buf_1`` cells there (``rebuffer28283`` to ``rebuffer28301``
and more) where the old one had been taken out. Why repair builds these
chains on this path (``u_band_clip/c_r_pair[153]`` to ``piece_data[322]``)
was not found in this session. With ``sg13g2_buf_1`` kept out of setup
repair (a trial, not committed) it strung ``sg13g2_buf_2`` cells instead and
the round ended at -0.653 ns. The chain stands within 30 um of ``_36760_``
(x 3,919 to 3,930 um, y 1,289 to 1,319 um), so it is delay, not distance,
and it serves no hold check: the shortest path through it meets hold at fast
by 2.34 ns. It is the trap that repair strings dozens of buffers on one path
and then fails on it. The stage's setup repair therefore now sizes, swaps pins
and clones, and adds no buffers: on the same copy the round then ended at
setup +0.106 ns and hold +0.048 ns in the stage's extraction, with 35 cells
added or changed, 107 nets routed again, every net routed and 0 router
markers (``/var/cache/ledge-rip/ecotest/t14``). Pass 6 has no database
through this stage in its build folder, and no GDS; the next build runs it.

Pass 7: the corrected ECO stage and Activ fill in the empty rows, from a clean build folder
-------------------------------------------------------------------------------------------

Pass 7 is the top built with ``make LEVEL=ledge_rip finish final_views
layout_image`` in an empty build folder, on the partition's pass-8 views
(built just before in the same folder), with the ECO stage as corrected after
pass 6 (setup repair by sizing, pin swaps and cloning, no buffers) and the
finish stage's new step: fill cells are taken out of every run of abutting
fill cells 40 um long or more (``flow/ledge_rip/finish_settings.tcl``), so that
the GDS's Activ fill squares stand there. Commit 'Finish: the top's long empty
row stretches take Activ fill squares, not fill cells'.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Other
   * - placement
     - +0.053
     -
     - 39,997 cells
   * - clock tree and repair
     - +0.060
     - +0.045
     - 1,157 clock buffers, 41,981 cells (pass 6: -0.721 ns on a rebuffer chain)
   * - global route (estimate)
     - +0.082
     - +0.037
     - 46,903 cells; decap 8.49%; 197 port and 940 block pin diodes
   * - detailed route
     - -0.015 (estimate)
     - -0.061 (estimate)
     - 0 router markers, 0 antenna nets; 15 minutes for the first pass
   * - ECO, stage's extraction
     - -0.152 before, +0.157 after
     - -0.018 before, +0.065 after
     - one round: 40 cells sized up, 15 pin swaps, 4 hold buffers, 149 nets
       routed again, 0 router markers; no buffer chain to remove
   * - finish
     -
     -
     - 157,075 fill cells taken out of 599,463 um of rows; 63,966 left
   * - timing views (flow's extraction, one corner a session)
     - +0.463
     - +0.068
     - typical: +1.911 and +0.153
   * - signoff, without drc and lvs
     - +0.247
     - +0.096
     - 228.5 mW; IR drop 0.71% (VDD) and 0.73% (VSS) against 1.0%

The build took 1 hour 44 minutes from synthesis to the finished database and
34 minutes more for the GDS with fill, on eight threads.

The signoff run without drc and lvs (``--only`` 26 checks, every check but
drc, lvs and mutants, with its own ``--out``, while the GDS was being filled)
passed equivalence, structure, antenna, routing (0 opens, 0 shorts, 0
violations), parasitics (every one of 41,104 nets), slack in every mode and
corner, clocks, crossings, IR drop, power, gate-level simulation 24 of 24,
bench, coverage and rtl. It failed only on the pending rows of slack,
routing and parasitics, which asked to be removed, and they are; electrical
stays open on its 'tool:' row (``port_buffers``) and levels on the
partition's TM2.c row. The worst setup path is now in ``u_mbist_ctrl``
(``expected[2]`` to ``fail_top``, +0.247 ns), not in the clip
(``runs/ledge_rip-route-worst.txt``).

``make LEVEL=ledge_rip check-final`` passes every target: the seven core
chains hold 524 or 525 flops and the fabric chain 98, 724 spare gates in 181
groups (1.79% of 40,412 cells), the farthest cell 142.1 um from a group,
decap 8.09%, channels 40 um. ``make scan-shift`` passes all 12 chains of the
partition and all 56 of the top, with resets inactive and asserted.
``make xcheck`` passes (17,546 samples, every control output known).

Flat timing (``make flat-timing`` on both levels' final netlists and the
views' SPEF): nothing fails inside the bands or through the band ports. At
the top, setup misses by 0.600 ns at slow in func and mbist on 96 endpoints,
every one an AXI input register (``u_axis_in/skid_data``, ``beat_data``,
``beat_last``) fed from ``s_axis_tdata``: the flat run sets the input budget
at the mean clock arrival of all registers, the bands' included (5.68 ns),
where the capturing flop's clock arrives at 4.21 ns. Hold misses by 0.241 ns
at slow and 0.155 ns at fast on the outputs ``s_axis_tready``,
``scan_out[52]`` and ``scan_out[53]``, read the same way. signoff's top run,
which sets the budgets from the top's own registers, meets both.

The whole ``signoff run signoff/ledge_rip.toml -j 8 --record`` was started
once the GDS with fill was written, alone on the machine but for one CI run
in a fresh clone, and took 129 minutes, DRC 100 minutes of them (its
front-end deck 98 minutes, up to 20 GB resident in one deck and 39 GB in use
on the machine at the peak)::

    OPEN  drc          3 of 4 items passed, 7721 s
            fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: ...'
    OPEN  lvs          12 of 13 items passed, 2304 s
    SIGNOFF OPEN ledge_rip (not signed off): 26 passed; open: drc, lvs, electrical, levels; ...

It is the first top DRC run to reach its end (pass 5's front-end deck was
killed out of memory). Every rule is clean but ``metal1_pin_Offgrid``, whose
16,384 markers are as many as pass 5's, which lay 1,024 in each of the 16 kit
SRAMs nested in the partitions (the 'tool:' row). The global Activ density
(AFil.g, 34.35% in pass 5) is met with the Activ fill squares in the empty row
stretches, and pass 5's 22 fill-spacing markers a few um inside the
partitions' edges are gone with the abstract's obstructions over the whole
outline. LVS, levels and electrical are open only on their pending rows. The
run wrote its figures to ``runs/signoff.csv``.

Pass 8: the output strip, from one ``make signoff``
---------------------------------------------------

Pass 8 is the top as built by ``make signoff`` from a clean checkout (commit
1c27392) in an empty build folder, on the partition's pass-9 views, in the
same command that signed off the partition. The top gains the output strip of
the plan (Top floorplan, Output strip): the partitions stand 22.68 um higher,
and under them two rows hold 64 ``sg13g2_buf_2``, fixed and ``dont_touch``,
each over its partition pin with the port under it, and a row of fixed decap
lies against the partitions' halo. Placement blockages keep logic out of the
strip but for a window at each partition's buffers, where a spare group
stands. The ``dont_touch`` on the ``mod_out`` nets is gone. The strip's
TopMetal1 straps end 13 um short of the partitions and no wide TopMetal2
strap covers them, which pdngen reported as unconnected rails::

    [WARNING PDN-0178] Remaining channel (9.6000, 7.3400) - (8164.8000, 18.6000) on TopMetal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

A thin TopMetal2 pair (3 um each, 2 um apart) across the strip joins them, and
the wide straps start 8 um higher. The spare grid drops its points over the
partitions, decap and fill need no group, and the repair cover measures from
a group's centre. Before these, trial placements in a scratch folder showed
146 groups, 40 of them along the strip's decap row and none needed there.

.. list-table:: Pass 8 by stage (``make signoff``, eight threads)
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Other
   * - placement
     - +0.216
     -
     - 42,201 cells; 99 spare groups, 32 added after repair along the
       north edge's port buffers
   * - clock tree and repair
     - +0.101
     - +0.044
     - 1,148 clock buffers, 44,272 cells, 3 spare groups added
   * - global route (estimate)
     - -0.119
     - +0.036
     - 48,483 cells; 197 port and 1,004 partition-pin diodes; 3,969 of 4,908
       row decap cells put back
   * - detailed route
     - +0.195 (estimate)
     - +0.004 (estimate)
     - 24 router markers at the partitions' north pins of ``u_band1`` and
       ``u_band3``; 27 antenna nets after the first route, 0 after two
       repair rounds
   * - ECO, stage's extraction
     - -0.443, then +0.153
     - +0.061, then +0.060
     - the 25 nets of the markers routed again (0 markers), one timing round:
       48 cells added or changed, 166 nets routed again
   * - signoff, without drc, lvs, antenna and the bench
     - +0.333
     - +0.071
     - 228.84 mW; cell area 679,390 um2

The top's whole signoff run on pass 8 has not been made. A run of every check
but drc, lvs, antenna, bench, coverage, mutants and gatesim, on the same
database (``--only`` with its own ``--out``), reads::

    PASS  electrical   28 of 28 items passed, 240 s
    PASS  slack        57 of 57 items passed, 242 s
    PASS  routing      6 of 6 items passed, 412 s
    PASS  power        5 of 5 items passed, 467 s
    FAIL  ir           1 of 2 items passed, 611 s
            fail drop/VDD: 1.4495 % (at most 1), 17.4 mV at block_diode_812 (7211.28, 11.34)
    PASS  levels       1 of 1 items passed, 0 s

Electrical now passes with the top's own buffer on every ``mod_out`` port, so
the 'tool:' row on ``port_buffers`` was wrong in its cause and is closed.
Levels passes on the partition's SIGNOFF PASS. The goals item erred only
because the partial run has no bench figures.

The VDD drop fails. Its worst points are the output buffers of ``u_band3``
(around x = 7,205 um) on the strip's VDD rail; VSS drops 0.73%. The strip's
VDD rails, TopMetal1 stubs and thin TopMetal2 strap reach the wide straps
only through the channels, where the TopMetal1 straps start above the strip,
so the current of a partition's buffers runs about 1,000 um along the strip
to a channel, and ``u_band3``'s has no channel to its east. The fix is the
strip's own connection to the wide straps (TopMetal1 straps in the channels
and at the die's edges carried down through the strip, or a wide VDD strap
placed over it), judged by the IR check on a placed trial before the next
build.

The own sum of both levels' drops (``scripts/ir_sum.py`` on the partition's
whole run and this run) meets the requirement itself, 2% at 1.25 times the
peak-workload power, though the top's share does not::

    rail      top %  partition %    sum %   sum mV  at 1.25 %  limit %  result
    VDD      1.4495       0.0344   1.4839   17.813     1.8549      2.0  PASS
    VSS      0.7315       0.0386   0.7701    9.243     0.9626      2.0  PASS

The floorplan check on the routed top passes every target but one: spare
gates 536 in 134 groups (1.34% of 40,087 cells, against 1.18% to 1.48%),
every cell within 141.9 um of a group, decap 11.74%, channels 40 um, the
partitions above the strip, eight chains of 524 or 525 flops and the fabric
chain of 98. Its new rail test fails::

    FAIL every row's rails strapped at most 120 um apart (1 rails over), 964 rows without logic left out
      ROW_342 rail at 1300.32 um: 4073.0 um without a via

Row 342 is the decap row above the partitions. Global route takes the row
decap cells out while it places the partition-pin diodes and inserts decap,
and puts them back where their place is still free; 939 of 4,908 were not,
because tie cells and two repair buffers (``wire21616``, ``wire23743``) had
been placed there. Those cells sit on a VSS rail whose nearest via is in a
channel. Pass 7 had the same window, but no check looked. The first run of
the test also failed on the strip's decap row, where only antenna diodes
stood; diodes, decap and fill draw no current, so the test now leaves them
out, as the spare cover does. The fix is to keep the rows blocked while the
row decap cells are out.

The timing views of pass 8, each written in a session with its corner alone
at signoff's capacitance scaling, read setup +0.153 ns and hold +0.262 ns at
slow, setup +1.966 ns and hold +0.140 ns at typical, and hold +0.060 ns at
fast. The GDS with fill took 30 minutes, nearly all of it the metal fill.

``make scan-shift`` on both levels' final databases passes all 12 partition
chains and all 56 top chains, with resets inactive and asserted.

.. list-table:: Top before and after
   :header-rows: 1

   * - Figure
     - Pass 7
     - Pass 8
   * - die
     - 8,174.40 by 1,765.26 um
     - 8,174.40 by 1,787.94 um
   * - ``mod_out`` driver
     - the partition's output buffer
     - the top's ``sg13g2_buf_2``
   * - electrical
     - open on ``port_buffers``
     - pass
   * - setup, hold (ns)
     - +0.247, +0.096 (whole run)
     - +0.333, +0.071 (run without drc, lvs, antenna and bench)
   * - IR drop VDD, VSS
     - 0.71%, 0.73%
     - 1.45% (fails), 0.73%
   * - spare share
     - 1.79%, 181 groups
     - 1.34%, 134 groups
   * - drc, lvs, antenna
     - whole run
     - not run on pass 8
