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
top is not signed off. Trial 8 is the flow of commit 1b3aaba, which the
repository keeps.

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

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top (tall, top pass 16)
     - Compact, trial 7
     - Compact, trial 8
   * - Die
     - 8,174.40 by 1,787.94 um, 14,615,537 um2
     - 8,174.40 by 1,614.06 um, 13,193,992 um2
     - the same
   * - Placed setup WNS, func, slow
     - +0.130 ns
     - -2.241 ns (TNS -231.5 ns)
     - -2.228 ns (TNS -15.7 ns)
   * - Placed cells, cell area
     - 41,889, 640,975 um2
     - 51,271, 799,490 um2
     - 52,758, 812,543 um2
   * - TopMetal2 straps per rail
     - 22
     - 20
     - 20
   * - Setup WNS after the clock tree's repair, slow
     - +0.131 ns
     - -4.620 ns
     - not run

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

Not done
--------

No trial was routed in detail or signed off, and ``make signoff
OUTLINE=compact`` was not run. Of the project's own checks only the floorplan
check ran, on trial 7's placed database: every target passed but the spare
share, 0.89% against the tall outline's window of 1.18% to 1.48% (102 groups,
farthest cell 142.7 um from a group), which the compact outline now replaces
with its own window of 0.85% to 1.15%. The drop with the
peak workload's power was not measured on the compact grid.
