Compact top outline, placed trials
==================================

The compact outline (plan, Floorplan, Compact top outline) was tried at
placement before any detailed routing, on the same synthesized top netlist as
release 1.0 and release 1.0's partition views (partition pass 17). Each
trial ran the top's stages from the floorplan or from global placement, eight
threads, with the flow of the commit named. Slack is at the slow corner in
``func`` with ideal clocks and placement parasitics, as in the placement
stage's own report. The early sign-off run, the clock tree and global route
are named where they ran. No trial reached detailed routing, and the compact
top is not signed off. Trial 11 is the flow that the repository keeps (the
commit that records trials 10 to 16).

Trials 1 to 4: regions the placer can read
------------------------------------------

Trial 1 placed with the regions as the plan first drew them: the centre
around the cell memory and both centre gaps, and units 1 and 2 beside their
gaps. Timing-driven global placement stopped in its own repair::

    [CRITICAL RSZ-2008] buffering pin _20734_/Y: wire step options empty

``_20734_`` drives band 2's ``piece_valid`` from outside unit 2 to 233 loads
inside it. Release 1.0 placed the same net without regions. Trial 2 placed by
wirelength alone, and the placement stage's legalization then failed::

    [INFO DPL-0034] Detailed placement failed on the following 1537 instances:
    [INFO DPL-0035]  _33096_

The cells stood at about (3,915, 1,560) um, over ``u_cell_lo``. The placer's
log for the centre said ``Fixed instances: 0``: it reads a region as its
bounding box and sees no macro inside it. Every region is now one rectangle
clear of the macros and their halos, the units in the macro row over their
gaps and the centre in the rows under the macros.

Trial 3 gave the centre the band from the west edge of band 1's gap to the
east edge of band 2's, 2,469 um::

    [ERROR GPL-0301] Utilization 102.546 % exceeds 100%.

For every region the log gives ``Fixed instances area: 55792.800 um^2``, the
die's fixed decap rows beside the partitions, wherever they stand, and the
placer pads each cell by a site on both sides. Trial 4 widened the centre to
2,889 um: global placement passed, and legalization after repair left 57
cells without a site (``u_band_clip/b_l_step``, repair buffers) in the band
under the cell memory, with the macros above and the partitions below.

Trial 5: wirelength placement, centre 4.2 mm
--------------------------------------------

With the centre at 4,200 um the top placed and legalized, but wirelength
placement spread the clip's front along the band. Before setup repair the
worst path (``trap_xl0[10]``) missed by 6.806 ns, and after it by 2.700 ns.
The worst path ran from ``u_band_clip/a_d0[9]`` through seven long-wire
buffers (2.4 ns) into the carry-save tree of ``b_l_t0[18]``. A timing-driven
pass started from that placement with the regions taken out moved the units
out of their regions (unit 0: 2,084 of 2,084 cells outside), so the regions
must stay in the timing-driven pass.

Trials 6 and 7: timing-driven placement with held nets
------------------------------------------------------

Nets with 100 or more loads in another region than their driver's are held
from the repair inside global placement (``set_dont_touch`` on the net) and
buffered by the placement stage's repair. Trial 6 (8 nets) placed; setup
missed by 2.367 ns at ``u_band_clip/c_covered[3]``, which no region held, and
legalization after setup repair again left 55 cells near the cell memory's
capture registers. Trial 7 (commit 94e7d10) puts every clip register that no
unit holds in the centre, holds 10 nets, and legalizes with a reach of 960 um
along the rows.

Trial 7's regions after global placement (``regions.rpt``)::

    region centre: 1 boxes from x 1986.80 to 6186.80 um, 9801 cells, 152460 um2 in 445956 um2 of rows, 34.2%, 0 outside
    region unit0: 1 boxes from x 694.00 to 1334.00 um, 1719 cells, 39331 um2 in 128858 um2 of rows, 30.5%, 0 outside
    region unit1: 1 boxes from x 2642.32 to 3282.32 um, 2407 cells, 45844 um2 in 128858 um2 of rows, 35.6%, 0 outside
    region unit2: 1 boxes from x 4891.28 to 5531.28 um, 2789 cells, 49471 um2 in 128858 um2 of rows, 38.4%, 0 outside
    region unit3: 1 boxes from x 6840.40 to 7480.40 um, 2781 cells, 49562 um2 in 128858 um2 of rows, 38.5%, 0 outside

and the placement stage's summary and worst paths::

    die 8174.40 x 1614.06 um, core 8155.20 x 1598.94 um
    cells 51271, cell area 799490 um2, macro area 10494152 um2
    func slow setup WNS -2.241 ns, TNS -231.515 ns

    u_band_clip/stall/Q     u_band_clip/c_first_line[12]/D   -2.24
    u_band_clip/stall/Q     u_band_clip/c_first_line[15]/D   -2.00
    u_band_clip/b_end[6]/Q  u_band_clip/c_line_count[16]/D   -1.99
    u_band_clip/stall/Q     piece_data[105]/D                -1.54
    u_band_clip/stall/Q     u_band_clip/stall/D              -1.32
    u_mbist_ctrl/expected[2]/Q  u_mbist_ctrl/compare_fail[0]/D  -1.31

The stall register enables every clip register, and the band units 0 and 3
stand about 3 mm from the centre. The worst path leaves ``stall`` through 20
buffers and the enable gate at the centre, then crosses to band 3's
``c_first_line`` on wires of 1.40, 0.69 and 0.79 ns. Whether the 960 um
legalization reach moved those buffers away from where repair put them was not
checked. The
review of the outline had put the long wire on the carry-save stage alone
(design review, row C2); the stall's enable crosses with it in one stage, and
the RTL is frozen (row C5).

Trial 7 went on to the clock tree and global route. After the tree's setup
and hold repair, setup at slow missed by 4.620 ns (``cts_summary.rpt``)::

    tree         slow setup WNS -3.298 ns TNS -601.038 ns, hold WNS -1.086 ns TNS -165.226 ns
    setup repair slow setup WNS -2.812 ns TNS -303.647 ns, hold WNS -1.086 ns TNS -165.226 ns
    final        slow setup WNS -4.620 ns TNS -475.556 ns, hold WNS 0.053 ns TNS 0.000 ns

Global route could not clear its overflow in its first pass and was stopped
at its 15th extra iteration of 100 (about a minute each), so the congestion
over the cell memory's span (design review, row C4) was not measured and
the route's overflow is not known. With setup 4.6 ns short, detailed routing
was not started.

Trial 8: the stall copied for each unit
---------------------------------------

Trial 8 copies the stall register for each band unit, with the same inputs,
and gives each copy the stall's loads inside that unit; the gates that the
stall drives (the enable's inverter ``_21297_`` with 1,464 loads among them)
are copied the same way, each copy reading its unit's stall copy. With the
regions in, every net of 100 loads or more is held from the repair inside
global placement, since the stall's own net stopped it again (RSZ-2008 on
``u_band_clip/stall/Q``) once its loads no longer stood in the units::

    u_band_clip/stall$_DFF_PN0_: 280 loads in unit0 to its copy
    _21297_: 313 loads in unit3 to its copy
    nets held from repair in global placement: 20

    func slow setup WNS -2.228 ns, TNS -15.692 ns

    u_band_clip/b_end[6]/Q   u_band_clip/c_line_count[19]/D   -2.23
    u_band_clip/b_end[6]/Q   u_band_clip/c_line_count[18]/D   -2.11
    u_band_clip/b_end[6]/Q   u_band_clip/c_line_count[17]/D   -1.88
    u_band_clip/b_end[6]/Q   u_band_clip/c_line_count[16]/D   -1.68
    u_band_clip/stall/Q      u_band_clip/c_first_line[15]/D   -1.40
    u_band_clip/b_end[6]/Q   u_band_clip/c_line_count[15]/D   -0.68
    u_band_clip/a_d0[7]/Q    u_band_clip/b_l_t0[61]/D         -0.59

Setup repair left 7 failing endpoints of 721 (trial 7: 612 of 1,219), and TNS
fell from -231.5 to -15.7 ns. What fails now is band 3's line span: the line
count and first line are computed from the stage-b registers ``b_end`` and
``b_t0`` at the centre and cross to unit 3 in the same stage, and part of
band 3's ``c_first_line`` enable still comes from the original stall. Copying
``b_end``, ``b_t0``, ``b_eot`` and ``b_visible`` the same way changed
nothing, because their loads are gates that also feed the shared
``c_covered``, which no unit holds; that run was stopped in global placement.
The floorplan check passed every target on trial 8's placed database: 105
spare groups, 0.89% of 47,325 cells, farthest cell 144.7 um; 8 chains of 98
to 526 flops, every scan flip-flop on a chain, the stall's copies among them.

The copies are a change to the netlist that synthesis wrote. Whether
signoff's equivalence and crossing checks accept them as they stand, or need
them named in the configuration, was not tried.

Trial 9: gates fed by the centre alone in the centre
----------------------------------------------------

Trial 9 tried to keep band 3's line-span logic at the centre, so that only
the wire would cross: every gate whose inputs all come from centre cells
joined the centre region (10,331 cells in place of 9,805). Timing-driven
global placement then stopped again (RSZ-2008 at ``_26504_/Y``, the stall's
gate for ``c_eot``, whose remaining loads stood outside the centre). Holding
every net that crosses a region's edge as well (5,096 nets) let it finish,
but the placement stage's repair then buffered those nets itself (23,092
buffers in 6,567 nets, area +4.1%) and legalization left 94 of them without a
site::

    [INFO DPL-0034] Detailed placement failed on the following 94 instances:

The flow was set back to trial 8's.

The early sign-off run on trial 7's placed database
(``signoff run signoff/ledge_rip_compact.toml --early``) gave SIGNOFF PARTIAL
with lock, constrained, exceptions and sdc passing. It judges no drop, so the
drop at placement was not measured; the plan's figure is an estimate scaled
from release 1.0.

Trials 10 to 16: line-span copies, the BIST controller, the tree and global route
---------------------------------------------------------------------------------

These trials ran on a new machine, with the partition rebuilt from its
synthesis by ``make LEVEL=ledge_band final_views`` (about 30 minutes at eight
threads) and the top synthesized again; the flows of trials 10 to 16 are
uncommitted states between commit ef2f436 and the commit that records them.
Trial 14 is the repository's flow at that commit run by ``make LEVEL=ledge_rip
OUTLINE=compact``, and gave trial 11's figures to the last digit, placed and
after the tree.

Trial 10 copies, for each band unit, the stage-b registers of the line span
(``b_t0``, ``b_end``, ``b_eot``, ``b_visible``) and every gate between them and
the unit (``copy_cone_for_unit`` in ``flow/ledge_rip/regions.tcl``); the unit's
cells take their inputs from the copies, and originals left without loads are
removed. The stall is then split as in trial 8, so each copy's enable comes
from its unit's stall copy::

    unit0: copied 12 registers and 14 gates, 26 loads moved to the copies, 0 originals without loads removed
    unit3: copied 12 registers and 13 gates, 28 loads moved to the copies, 11 originals without loads removed

    func slow setup WNS -1.100 ns, TNS -15.605 ns

Band 3's line count left the failing list (trial 8: -2.23 ns). Of 62 failing
endpoints the worst were the memory BIST's compare, ``u_mbist_ctrl/expected[2]``
to ``compare_fail[0]`` (-1.100 ns), whose registers no region held and which
placement spread from x = 447 to 7,340 um; the expander's ``state[1]`` to
``offset_x[0][4]`` (-0.732 ns), through 33 ``sg13g2_buf_1`` in a row that setup
repair had strung; and the clip's stage a to b, ``a_d0[4]`` to ``b_l_t0[12]``
(-0.609 ns). In the tree stage, setup was -1.251 ns after setup repair and
-8.741 ns at the stage's end, after hold repair and legalization.

Trial 11 adds ``u_mbist_ctrl`` to the centre::

    func slow setup WNS -0.173 ns, TNS -0.546 ns

Six endpoints failed: five from ``u_band_clip/a_t0[2]`` to ``b_l_step`` and one
from ``u_core_regs/address[5]`` to ``host_read_data[9]`` (-0.025 ns). The
chain of buffers did not recur at placement, but after the tree 43
``rebuffer`` cells in a row stood on ``u_expander/state[1]`` to
``offset_y[3][2]`` (-0.802 ns). A step that removes chains of four or more
on failing paths and repairs again (as the top's ECO does) found none right
after setup repair, at placement or at the tree, since no path failed then,
and was left out of the flow. The clock tree stage's summary::

    tree         slow setup WNS -2.011 ns TNS -174.090 ns, hold WNS -1.072 ns TNS -151.301 ns
    setup repair slow setup WNS 0.116 ns TNS 0.000 ns, hold WNS -1.072 ns TNS -151.323 ns
    final        slow setup WNS -1.177 ns TNS -35.482 ns, hold WNS 0.210 ns TNS 0.000 ns

The tree stage was run again on trial 11's placed database with a summary
after each step. Hold repair (1,332 buffers) left setup at +0.116 ns, and
the legalization after it took setup to -1.217 ns (largest move 145.9 um).
Setup repair run once more gave -0.148 ns, and its legalization -3.116 ns
(largest move 237.4 um). The rows under the macros are 28 rows deep, and the
placer's regions raised the units' density to 0.67, 0.83, 0.92 and 0.92
(the die's fixed decap counted against each), so cells that repair grows or
adds can move only along the rows. On the tree stage's database the top's registers take their clock at
4.03 to 5.20 ns at slow, most of them within 4.03 to 4.6 ns, the latest beside
the cell memory (x = 4,500 to 5,000 um); the worst hold before repair was into
the partitions' ``scan_in`` pins (-1.07 ns at ``u_band0/scan_in[3]``). The tree
built without obstruction awareness gave the same hold (-1.117 ns) and a
worse end (-1.529 ns).

Global route of trial 11's tree (design review, row C4), with the flow's
layer adjustments, 10 extra iterations and congestion allowed, so that the
report is written (``make LEVEL=ledge_rip OUTLINE=compact groute-probe``,
which gave the same figures from the repository's flow)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          302924        118362           39.07%             1 /  5 / 8777
    Metal3          714728        418859           58.60%            13 /  1 / 62714
    Metal4          515303        117456           22.79%             1 /  8 / 7271
    Metal5          799594        378992           47.40%            14 /  1 / 51516
    TopMetal1          97601         14335           14.69%             1 /  4 / 2202
    Total          2430150       1048004           43.13%            30 / 19 / 132480

Of 20,000 tiles over capacity, 14,712 lie over the partitions, where the top
has no free track, 3,607 in the macro row and 1,681 in the rows under the
macros, all between x = 2.5 and 6.0 mm: the rows under the cell memory and
the f-theta table do not carry the centre's horizontal wiring, and the router
spills it over the partitions. The full flow's global route (100 extra
iterations, no congestion allowed) was stopped at its 19th. C4 thus fails on
the compact outline as drawn. The tiles over capacity from x = 1,800 to 6,400
um and y = 1,000 um to the top edge, red at 4 tracks over or more, with the
cell memory pair and the f-theta table as frames; the rows under them start at y = 1,299 um, and the partitions lie below
(``make LEVEL=ledge_rip OUTLINE=compact congestion-map
PICTURE_WINDOW=1800,1000,6400,1614.06``):

.. image:: ../doc/images/ledge_rip_compact_congestion.png

To see how much band the centre's wiring needs, trial 11's flow ran once
more with a band of 150 um in place of 75 um (a copy of the flow outside the
repository, die 8,174.40 by 1,689.66 um, 13,811,957 um2, above the target, so
not a candidate). Placed setup met (+0.045 ns), the tree stage ended at
-0.344 ns (TNS -1.1 ns), and the same global route gave::

    Metal3          879739        393957           44.78%             9 /  1 / 7512
    Metal5          975504        340399           34.89%             7 /  1 / 12972
    Total          2975510       1009702           33.93%            19 / 13 / 22486

with 11,545 tiles over capacity, nearly all between x = 3.0 and 5.0 mm,
around the cell memory. Twice the band cut the overflow to a sixth but did not
clear it: the wiring that the cell memory's span must carry, more than the
band's depth, limits the outline.

``scripts/net_cuts.tcl`` counts the signal nets of the north strip (every pin
above y = 1,280 um) whose pins lie on both sides of a cut. On trial 11's
placed database::

    cut at x = 2500.0 um: 923 nets
    cut at x = 3000.0 um: 1263 nets
    cut at x = 3500.0 um: 924 nets
    cut at x = 4087.0 um: 908 nets
    cut at x = 4600.0 um: 855 nets
    cut at x = 5200.0 um: 949 nets
    cut at x = 5800.0 um: 1068 nets

908 nets cross the cell memory's middle (925 with the 150 um band), against
the review's estimate of about 490 over its span: the centre's own logic
spreads along the band on both sides of the memory and adds its wiring to
the traffic between the units. The horizontal tracks there are about 800
*(estimate)*: the memories' LEF blocks Metal1 to Metal4, so over the macro
row's 191.34 um only Metal5 is free (455 tracks at 0.42 um, less the macro
grid's straps, 2 um every 18 um, and the flow's adjustment of 0.10: about
365), and the 106 um of rows under it give Metal3 and Metal5 about 440 after
their adjustments of 0.15 and 0.10. The middle of the cell memory is thus
over capacity before any net runs along it.

The early sign-off run on trial 11's placed database (``signoff run
signoff/ledge_rip_compact.toml --early build/ledge_rip_compact/7_place.odb``)
gave SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passing, the
register copies in; it judges no drop and no slack.

A second experiment, also on a copy of the flow outside the repository,
split the centre in two: the clip's registers that no unit holds (6,436
cells, 85,845 um2) in a ``front`` region under the rows from the cell
memory's east halo to x = 7,000 um, and the rest (expander, stream buffer,
capture registers and BIST controller, 3,621 cells, 77,691 um2) from x =
1,987 um to that halo, so that less of the clip's wiring would run along the
cell memory. It was worse on both counts: placed setup -3.120 ns (TNS
-1,505 ns; the stream's ``beat_data`` registers, now west of the stream pins,
and ``b_r_t0`` to band 1's ``c_r_pair``), -4.021 ns after the tree, and a
global route overflow of 317,449 (Metal3 175,643, Metal5 87,070).

Trials 12 and 13 put the clip's stage-b term registers (``b_l_t0``,
``b_r_t0``, ``b_l_step``, ``b_r_step``), and in trial 13 the stage-a
registers too, at the last gate ahead of their enable before placement
repair. Placed setup was -0.559 and -0.602 ns, worse than trial 11's:
``a_t0[2]`` then stood 2.6 mm east of the logic it feeds. Both were left out. Trial 15 widened the units
to 1,000 um and placed at a density of 0.45: the expander spread along the
band, and ``u_expander/state[1]`` to ``offset_x[3][17]`` missed by 6.061 ns
(TNS -491.1 ns). Trial 16 kept the 1,000 um units at 0.60: before the
placement stage's setup repair the worst path missed by 5.054 ns, at unit
1's stall copy, against trial 11's 1.812 ns (1,178 failing endpoints against
747), and the run was stopped in that repair. The flow stays at trial 11's,
units 640 um wide at 0.60.

Trial 11's north strip as placed, west and east halves (x = 0 to 4,100 and
4,074 to 8,174 um, y from 1,280 um to the die's top edge), drawn by ``make
LEVEL=ledge_rip OUTLINE=compact placement-image
PICTURE_WINDOW=0,1280,4100,1614.06`` and ``PICTURE_WINDOW=4074.4,1280,8174.4,1614.06``:
the cell memory pair and the f-theta table in the macro row, the band units
beside them and over the outer gaps, and the centre in the rows under them.

.. image:: ../doc/images/ledge_rip_compact_placed_west.png

.. image:: ../doc/images/ledge_rip_compact_placed_east.png

Trial 17: the cell memory between the gaps of bands 2 and 3
-----------------------------------------------------------

Trial 17 tried the arrangement that the cut counts above point to: the cell
memory pair centred between the gaps of bands 2 and 3, the f-theta table in
the macro row west of unit 1, and the centre (expander, stream buffer and the
clip's shared front, without the capture registers and the BIST controller)
in one rectangle over the full height of the north strip between units 1 and
2 (x 3,382.80 to 4,691.44 um, 402,433 um2 of rows, 37.6% filled). Units 2 and
3 stand against the cell memory's halos, units 0 and 1 over their gaps, and
the stream, bus and TAP pins over the centre. It ran on a branch of the flow
that is not kept, on the netlist of this session's mended RTL (commit
7627104) and on the partition views of the layout run of that commit, four
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 11
     - Trial 17
   * - Placed setup WNS, TNS
     - -0.173 ns, -0.546 ns
     - -1.940 ns, -398.0 ns
   * - Setup after the tree's repair
     - -1.177 ns
     - -3.105 ns
   * - Global route probe overflow
     - 132,480
     - 231,769 (Metal3 125,180, Metal5 51,669)
   * - Global route demand
     - 1,048,004
     - 1,487,367
   * - Nets across the cell memory's middle
     - 908
     - 716 (x = 6,100 um)

Fewer nets crossed the cell memory, but the top's control logic
(``sweep_ctrl``, ``core_regs`` and ``mbist_ctrl``) gathered around the
f-theta table at x = 2.0 to 2.7 mm, 1,162 nets crossed x = 2,500 um and
2,554 crossed x = 4,700 um, and the demand rose by 42%. The congestion spread
from x = 2.1 to 6.2 mm, over the units and the centre as much as over the
macros, so the strip as a whole, not only the span under a macro, lacked
tracks. Placed setup failed on chains of up to 19 ``rebuffer`` cells that
repair had strung on the expander's offset paths, and on ``nest_error``,
whose register stood at x = 2,041 um with its driving logic in the centre
(one wire of 3.16 ns). The arrangement was not kept.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top (tall, top pass 16)
     - Compact, trial 7
     - Compact, trial 8
     - Compact, trial 11
   * - Die
     - 8,174.40 by 1,787.94 um, 14,615,337 um2
     - 8,174.40 by 1,614.06 um, 13,193,972 um2
     - the same
     - the same
   * - Placed setup WNS, func, slow
     - +0.130 ns
     - -2.241 ns (TNS -231.5 ns)
     - -2.228 ns (TNS -15.7 ns)
     - -0.173 ns (TNS -0.546 ns)
   * - Placed cells, cell area
     - 41,889, 640,975 um2
     - 51,271, 799,490 um2
     - 52,758, 812,543 um2
     - 52,197, 808,361 um2
   * - TopMetal2 straps per rail
     - 22
     - 20
     - 20
     - 20
   * - Setup WNS after the clock tree's repair, slow
     - +0.131 ns
     - -4.620 ns
     - not run
     - -1.177 ns (TNS -35.5 ns)
   * - Global route overflow
     - 0 (top pass 16's row in ``runs/README.rst``)
     - stopped, not known
     - not run
     - 132,480 after 10 extra iterations

Release 1.0's figures come from the placement stage of the repeated release
run (commit 5282e26), whose databases equal top pass 16's.

Release 1.0's outline on the same flow
--------------------------------------

With the outline files, the region hooks in global placement and the changed
partition digests in place (commit 1b3aaba), the partition was rebuilt from
global placement with ``make LEVEL=ledge_band final_views`` (19 min 33 s) and
the tall top from its floorplan with ``make LEVEL=ledge_rip final_views``,
both at eight threads in a copy of the repeated release run's build folder.
Both final DEF files are byte for byte those of that run (partition pass 17
and top pass 16). Their GDS, signoff runs and own checks were not run again.

On this session's machine the partition was built from its synthesis with
the flow of commit ef2f436 and built again from placement with the flow of
commit 99e8586 (the global route stage's probe hook in, not set), by ``make
LEVEL=ledge_band final_views`` at eight threads (1,014 s): the final DEF, the
abstract LEF and the slow Liberty view are byte for byte those of the first
build. They were not compared with the release run's, whose files are not on
this machine.

Not done
--------

No trial was routed in detail or signed off, and ``make signoff
OUTLINE=compact`` was not run. The full flow's global route has not finished
on any trial (trials 7 and 11 were stopped in its extra iterations); the
overflow figure comes from a route with 10 extra iterations and congestion
allowed. Of the project's own checks only the floorplan check ran. On trial
11's placed database, rebuilt by ``make LEVEL=ledge_rip OUTLINE=compact
check-floorplan`` with the flow of the commit that records it, every target
passed::

    PASS 440 spare gates in 110 groups, 0.94% of 46739 cells, 0.85% to 1.15%
    PASS farthest cell 143.9 um from a spare group (Manhattan), at most 150 um: wire32168 at (2305.2, 1604.6)
    PASS every scan flip-flop on a chain (0 off)
    check_floorplan ledge_rip: 0 failures

with 8 chains of 98 to 533 flops. On trial 7's placed database every target passed but the spare
share, 0.89% against the tall outline's window of 1.18% to 1.48% (102 groups,
farthest cell 142.7 um from a group), which the compact outline now replaces
with its own window of 0.85% to 1.15%. The drop with the
peak workload's power was not measured on the compact grid.

Built on the placed partition's views (``BLOCK_VIEW_DIR=views_placed``), the
compact top's power grid stage stopped in this session::

    Error: pdn.tcl, 143 strip bridges: VDD bridge at 4077 um comes within 2 um of VSS TopMetal1 at 4084.72 28.32 4089.72 1304.32

On the routed partition's views it passes. The cause was not looked into, so
the early build of the compact top on the placed partition does not work.
