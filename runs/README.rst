Runs
====

One row per run that reached a stage or decided something. Slack is at the
slow corner (1.08 V, 125 C) in the ``func`` mode with 5% OCV and 0.25 ns setup
uncertainty, from OpenROAD's own parasitics estimate unless the row says
otherwise. Hold is the worse of the slow and fast corners. Area is standard
cells only, without the macros. A record of each run that decided something
is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - first synthesis
     - ``ledge_band``
     - synthesis, ``RASTERIZERS`` 1, 2 and 3
     -
     -
     -
     -
     -
     - 22,502 (one rasterizer)
     - 435,801
     - ``first-synthesis.rst``
   * - first synthesis
     - ``ledge_rip``
     - synthesis, bands as black boxes
     -
     -
     -
     -
     -
     - 21,790
     - 706,018 with its 3 macros
     - ``first-synthesis.rst``
   * - band placement
     - ``ledge_band``
     - placement
     - +0.224
     - 0
     - not repaired
     -
     -
     - 30,357
     - 581,071
     - ``placement.rst``
   * - top placement, thin logic band
     - ``ledge_rip``
     - placement
     - -1.088
     - -1.088
     - not repaired
     -
     -
     - 30,544
     - 461,738
     - ``placement.rst``
   * - top placement
     - ``ledge_rip``
     - placement
     - +0.024
     - 0
     - not repaired
     -
     -
     - 29,037
     - 439,234
     - ``placement.rst``
   * - partition clock tree
     - ``ledge_band``
     - clock tree and repair
     - +0.077
     - 0
     - +0.033
     -
     -
     - 34,229
     -
     - ``partition-backend.rst``
   * - partition global route
     - ``ledge_band``
     - global route, decap 4.50%
     - +0.010
     - 0
     - +0.048
     - 0
     -
     - 37,240
     -
     - ``partition-backend.rst``
   * - partition detailed route
     - ``ledge_band``
     - detailed route, eight iterations
     -
     -
     -
     - 0
     - 4 (Metal2 spacing at the clock pin)
     - 37,240
     -
     - ``partition-backend.rst``
   * - partition pass 1, derived outline
     - ``ledge_band``
     - global route
     - +0.005
     - 0
     - +0.050
     - 0
     -
     - 37,196
     - 737,811 with decap
     - ``partition-full-pass.rst``
   * - partition pass 2, frozen outline
     - ``ledge_band``
     - GDS with fill, signoff run
     - +0.101 (signoff)
     - 0
     - -0.110 (signoff, fast)
     - 0
     - 0 router markers; density rules failed
     - 34,977 logic
     - 719,630 (signoff)
     - ``partition-full-pass.rst``
   * - partition ECO attempt
     - ``ledge_band``
     - stopped in the ECO's detailed route
     -
     -
     -
     -
     - 297,722 in the first ECO iteration
     -
     -
     - ``partition-full-pass.rst``
   * - partition pass 4, route margins and new fill
     - ``ledge_band``
     - GDS with fill, signoff run with ``--record``
     - +0.395 (extracted)
     - 0
     - +0.101 (extracted, fast)
     - 0
     - 0 router markers; 6 antenna nets
     - 39,440 logic
     -
     - ``partition-full-pass.rst``
   * - top, routed
     - ``ledge_rip``
     - detailed route, signoff run without drc and lvs
     - -3.457 (signoff)
     - -40.44 (signoff)
     - met (signoff)
     - 0
     - 0 router markers; 3 antenna nets
     - 36,789 at global route
     -
     - ``top-full-pass.rst``
   * - partition pass 5, flow fixes and RTL after the freeze
     - ``ledge_band``
     - GDS with fill, signoff run with ``--record``
     - +0.137 (signoff)
     - 0
     - -0.048 (signoff, slow)
     - 0
     - 0 router markers; 0 antenna nets; DRC only ``TM2.c``
     - 40,633 logic
     - 816,330 (signoff)
     - ``partition-full-pass.rst``
   * - top pass 2, trials
     - ``ledge_rip``
     - global route
     - -0.131 (after repair)
     -
     - met
     - 0 at adjustments 0.50 and 0.25
     -
     - 39,060 after the tree
     -
     - ``top-full-pass.rst``
   * - top pass 2
     - ``ledge_rip``
     - global route, repair; stopped in antenna repair (``GRT-0232``)
     - -0.015 (at repair)
     -
     - +0.053 (at repair)
     - 0 before repair, 2 after
     -
     - 41,369 after the tree
     -
     - ``top-full-pass.rst``
   * - partition pass 6, hold repair last
     - ``ledge_band``
     - GDS with fill and timing views; whole signoff run with ``--record``: 26 pass, DRC open on TM2.c only
     - +0.005 (signoff)
     - 0
     - +0.035 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC: TM2.c only
     - 36,515
     - 749,070 (signoff)
     - ``partition-full-pass.rst``
   * - top pass 2, more horizontal tracks
     - ``ledge_rip``
     - global route; detailed route started
     - -0.474 (estimate)
     - -3.208
     - +0.042 (fast)
     - 0
     -
     - 46,073
     -
     - ``top-full-pass.rst``
   * - top pass 3, on partition pass 6
     - ``ledge_rip``
     - GDS with fill; signoff run (drc stopped unfinished)
     - -1.260 (signoff)
     - -243 (signoff)
     - +0.095 (signoff, fast)
     - 0
     - 0 router markers
     - 40,350 logic cells
     -
     - ``top-full-pass.rst``
   * - partition pass 7, outline from pass 6
     - ``ledge_band``
     - GDS with fill and timing views; whole signoff run: 25 pass, gatesim (bench fault model, fixed) and DRC TM2.c
     - +0.414 (signoff)
     - 0
     - +0.059 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC: TM2.c only
     - 36,418
     - 745,328 (signoff)
     - ``partition-full-pass.rst``
   * - top pass 4, clip carry trees in stage d
     - ``ledge_rip``
     - global route; detailed route stopped
     - -0.072 (estimate)
     - -0.072
     - +0.043 (fast)
     - 0
     -
     - 46,199
     -
     - ``top-full-pass.rst``
   * - top pass 5, registered stall and fitted wire figures
     - ``ledge_rip``
     - GDS with fill; signoff without drc and lvs: 21 pass
     - -0.474 (signoff)
     - -1.49 (signoff)
     - +0.060 (signoff, fast)
     - 0
     - 1 router marker
     - 46,976 after global route
     - 689,700 (signoff)
     - ``top-full-pass.rst``
   * - top pass 5 with the first ECO stage (router short routed again), whole run
     - ``ledge_rip``
     - GDS with fill; whole signoff run with ``--record``: 25 pass; DRC incomplete (front deck killed out of memory)
     - -0.474 (signoff)
     - -1.49 (signoff)
     - +0.060 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC back deck 16,384 (kit SRAMs in the partitions) and 22 fill spacing, density AFil.g
     - 46,976 after global route
     - 689,699 (signoff)
     - ``top-full-pass.rst``
   * - top pass 6, seventh core chain, spare cover, timing ECO
     - ``ledge_rip``
     - ECO, finishing and views; signoff without drc and lvs: 22 pass, routing and parasitics fail (61 ECO nets without wires); no GDS
     - void (+0.249 with unrouted nets)
     -
     - +0.085 (signoff, fast)
     - 0
     - 1 router marker (Metal2 short to VSS)
     - 42,363 placed (signoff)
     - 684,664 (signoff)
     - ``top-full-pass.rst``
   * - partition pass 8, clean build folder
     - ``ledge_band``
     - GDS with fill and timing views; whole signoff run with ``--record``: 27 pass, DRC TM2.c only ('tool:')
     - +0.413 (signoff)
     - 0
     - +0.060 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC: TM2.c only
     - 36,414
     - 745,557 (signoff)
     - ``partition-full-pass.rst``
   * - top pass 7, corrected ECO and Activ fill in empty rows, clean build folder
     - ``ledge_rip``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF OPEN, 26 pass, none fail; open: drc (nested SRAM pins off grid), lvs, electrical, levels
     - +0.247 (signoff)
     - 0
     - +0.096 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC: 16,384 metal1_pin_Offgrid in the nested SRAMs, every other rule clean
     - 42,492 placed (signoff)
     - 687,522 (signoff)
     - ``top-full-pass.rst``
   * - partition pass 9, ``make signoff`` from a clean checkout
     - ``ledge_band``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF PASS, 28 pass; ``--release`` run: SIGNOFF PASS, 30 pass
     - +0.396 (signoff)
     - 0
     - +0.056 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC clean
     - 36,439
     - 746,310 (signoff)
     - ``partition-full-pass.rst``
   * - top pass 8, output strip, ``make signoff`` from a clean checkout
     - ``ledge_rip``
     - ECO and finishing; signoff without drc, lvs, antenna and the bench: 20 pass, IR drop VDD fails (1.45%); whole run not made
     - +0.333 (signoff)
     - 0
     - +0.071 (signoff, fast)
     - 0
     - 24 router markers after detailed route, 0 after the ECO
     - 40,087 logic cells (floorplan check)
     - 679,390 (signoff)
     - ``top-full-pass.rst``
   * - partition pass 10, ``make signoff`` at commit c3bfe78 from a clean checkout
     - ``ledge_band``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF PASS, 29 pass, lock included
     - +0.396 (signoff)
     - 0
     - +0.056 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC clean
     - 37,054 placed (signoff)
     - 746,310 (signoff)
     - ``partition-full-pass.rst``
   * - top pass 9, strip bridges and row decaps, ``make signoff`` at commit c3bfe78
     - ``ledge_rip``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF FAIL, 28 pass; ir fails on a stale pending row, drc on 2 NW.b markers; flat timing misses hold by 3 ps
     - +0.316 (signoff)
     - 0
     - +0.083 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC: NW.b, 2 markers
     - 42,009 placed (signoff)
     - 679,487 (signoff)
     - ``top-full-pass.rst``
   * - partition pass 11, ``make signoff`` at commit c6b3ed4 from a clean checkout
     - ``ledge_band``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF PASS, 29 pass; ``--release``: SIGNOFF PASS, 30 pass
     - +0.411 (signoff)
     - 0
     - +0.059 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC clean
     - 37,248 placed (signoff)
     - 747,366 (signoff)
     - ``partition-full-pass.rst``
   * - top pass 10, ``make signoff`` at commit c6b3ed4 from a clean checkout
     - ``ledge_rip``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF PASS, 30 pass; own checks: flat timing misses setup by 0.019 ns, the strict antenna deck finds 3 gates over 220; ``--release`` not run
     - +0.076 (signoff)
     - 0
     - +0.082 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC clean
     - not recorded
     - 682,612 (signoff)
     - ``top-full-pass.rst``
   * - partition pass 12, ``make signoff`` at commit 0bbd9b6 from a clean checkout
     - ``ledge_band``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF PASS, 29 pass; ``--release``: SIGNOFF PASS, 30 pass
     - +0.411 (signoff)
     - 0
     - +0.059 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC clean
     - the same as pass 11
     - 747,370 (signoff)
     - ``partition-full-pass.rst``
   * - top pass 11, late clock on ``fail_top``, SRAM diodes over 150 um, ``make signoff`` at commit 0bbd9b6
     - ``ledge_rip``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF FAIL, 29 pass, slack fails on the BIST compare; own checks: flat timing misses setup by 0.105 ns, the strict antenna deck finds 3 gates over 220
     - -0.003 (signoff)
     - -0.003 (signoff)
     - +0.066 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC clean
     - 49,910 at global route (flow)
     - 683,500 (signoff)
     - ``top-full-pass.rst``
   * - partition pass 13, ``make signoff`` at commit 2cc54ae from a clean checkout
     - ``ledge_band``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF PASS, 29 pass; ``--release``: SIGNOFF PASS, 30 pass
     - +0.411 (signoff)
     - 0
     - +0.059 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC clean
     - the same as pass 11
     - 747,370 (signoff)
     - ``partition-full-pass.rst``
   * - top pass 12, BIST compare registered per memory, ``make signoff`` at commit 2cc54ae
     - ``ledge_rip``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF FAIL, 29 pass, electrical fails on one SRAM output's load; own checks: flat timing met, the strict antenna deck finds 3 gates over 220
     - +0.238 (signoff)
     - 0
     - +0.075 (signoff, fast)
     - 0
     - 0 router markers after the ECO; signoff DRC clean
     - 49,601 at global route (flow)
     - 680,737 (signoff)
     - ``top-full-pass.rst``
   * - ECO stage with buffers for pins over their capacitance limit, on a copy of top pass 12's routed database (scratch)
     - ``ledge_rip``
     - ECO only; no GDS, no signoff run
     - +0.052 (ECO's extraction)
     - 0
     - +0.053 (ECO's extraction)
     - 0
     - 0 markers after the round's route
     - 
     - 
     - ``top-full-pass.rst``
   * - top pass 12 rebuilt from the ECO stage with commit 933b645, stage by stage (not ``make signoff``)
     - ``ledge_rip``
     - GDS with fill and views; whole signoff run without ``--record``: SIGNOFF PASS, 31 pass; own checks not run
     - +0.250 (signoff)
     - 0
     - +0.075 (signoff, fast)
     - 0
     - 0 router markers after the ECO; signoff DRC clean
     - 
     - 680,750 (signoff)
     - ``top-full-pass.rst``
   * - partition pass 14, ``make signoff`` at commit 5823c02 from a clean checkout
     - ``ledge_band``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF PASS, 29 pass; ``--release``: SIGNOFF PASS, 30 pass
     - +0.411 (signoff)
     - 0
     - +0.059 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC clean
     - the same as pass 11
     - 747,370 (signoff)
     - ``partition-full-pass.rst``
   * - top pass 13, ECO with the capacitance check, ``make signoff`` at commit 5823c02
     - ``ledge_rip``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF PASS, 30 pass; own checks: all pass but the strict antenna deck (3 gates over 220)
     - +0.250 (signoff)
     - 0
     - +0.075 (signoff, fast)
     - 0
     - 0 router markers after the ECO; signoff DRC clean
     - 49,601 at global route (flow)
     - 680,752 (signoff)
     - ``top-full-pass.rst``
   * - partition with input nets kept from repair (commit e059275), scratch build, its GDS in place of the partition in top pass 13's GDS
     - ``ledge_band``
     - GDS with fill; strict antenna deck on the combined top GDS: 0 gates over 220; no signoff run
     - +0.112 (ECO's extraction, three rounds)
     - 0
     - +0.037 (ECO's extraction)
     - 0
     - 0 router markers
     - 
     - 
     - ``top-full-pass.rst``
   * - partition pass 15, input nets kept from repair, ``make signoff`` at commit e059275
     - ``ledge_band``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF PASS, 29 pass; ``--release``: SIGNOFF PASS, 30 pass
     - +0.394 (signoff)
     - 0
     - +0.065 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC clean
     - 39,875 at global route (flow)
     - 748,050 (signoff)
     - ``partition-full-pass.rst``
   * - top pass 14, on partition pass 15, ``make signoff`` at commit e059275
     - ``ledge_rip``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF PASS, 30 pass; ``--release``: SIGNOFF PASS, 31 pass; own checks: all pass but flat timing (setup -0.041 ns on one input path); the strict antenna deck passes
     - +0.054 (signoff)
     - 0
     - +0.080 (signoff, fast)
     - 0
     - 0 router markers after the ECO; signoff DRC clean
     - 49,675 at global route (flow)
     - 682,169 (signoff)
     - ``top-full-pass.rst``
   * - top pass 14 rebuilt from the ECO stage with the budget alignment of commit c67e335 (scratch, not ``make signoff``)
     - ``ledge_rip``
     - ECO, finishing and views; ``make flat-timing``: met in every mode; no GDS, no signoff run
     - +0.097 (ECO's extraction); flat +0.091
     - 0
     - +0.069 (ECO's extraction); flat +0.037
     - 0
     - 0 markers after the ECO
     - 
     - 
     - ``top-full-pass.rst``
   * - partition pass 16, port budgets aligned, ``make signoff`` at commit c67e335
     - ``ledge_band``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF PASS, 29 pass
     - +0.345 (signoff)
     - 0
     - +0.062 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC clean
     - 39,884 at global route (flow)
     - 748,144 (signoff)
     - ``partition-full-pass.rst``
   * - top pass 15, the same ``make signoff``
     - ``ledge_rip``
     - stopped in the spare stage (a channel cell out of every group's reach); no GDS, no signoff run
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top-full-pass.rst``
   * - top pass 15 rebuilt from the spare stage with commit bc1414e (scratch, not ``make signoff``)
     - ``ledge_rip``
     - routed views; ``make flat-timing``: met in every mode; no GDS, no signoff run
     - +0.131 (ECO's extraction); flat +0.070
     - 0
     - +0.057 (ECO's extraction); flat +0.035
     - 0
     - 0 markers after the ECO
     - 49,686 at global route (flow)
     - 
     - ``top-full-pass.rst``
   * - partition pass 17, ``make signoff`` at commit c81d645 (release 1.0)
     - ``ledge_band``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF PASS, 29 pass; ``--release``: SIGNOFF PASS, 30 pass
     - +0.406 (signoff)
     - 0
     - +0.065 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC clean
     - 39,936 at global route (flow)
     - 748,865 (signoff)
     - ``partition-full-pass.rst``
   * - top pass 16, on partition pass 17, the same ``make signoff`` (release 1.0)
     - ``ledge_rip``
     - GDS with fill and views; whole signoff run with ``--record``: SIGNOFF PASS, 30 pass; ``--release``: SIGNOFF PASS, 31 pass; every own check passes, flat timing met (setup +0.103 ns, hold +0.022 ns)
     - +0.308 (signoff)
     - 0
     - +0.071 (signoff, fast)
     - 0
     - 0 router markers after the ECO; signoff DRC clean
     - 49,702 at global route (flow)
     - 683,305 (signoff)
     - ``top-full-pass.rst``
   * - partition pass 17 and top pass 16 repeated, ``make signoff`` at commit 5282e26, which holds the release records
     - both
     - GDS with fill and views; both signoff runs SIGNOFF PASS (29 and 30) with the same recorded figures; every own check passes; netlists and DEF the same byte for byte as pass 16's
     - +0.406 and +0.308 (signoff)
     - 0
     - +0.065 and +0.071 (signoff, fast)
     - 0
     - 0 router markers; signoff DRC clean
     - 
     - 748,865 and 683,305 (signoff)
     - ``top-full-pass.rst``
   * - compact trials 1 to 4, release 1.0's netlist and partition views
     - ``ledge_rip`` (compact)
     - global placement or legalization: RSZ-2008 in timing-driven placement, a region read as its bounding box (1,537 cells unplaced), GPL-0301 at 102.5%, 57 cells unplaced
     -
     -
     -
     -
     -
     -
     -
     - ``compact-trials.rst``
   * - compact trial 5, wirelength placement, centre 4.2 mm
     - ``ledge_rip`` (compact)
     - placement
     - -2.700
     - -991.1
     -
     -
     -
     -
     -
     - ``compact-trials.rst``
   * - compact trial 7, timing-driven placement with held nets (commit 94e7d10)
     - ``ledge_rip`` (compact)
     - placement and clock tree; global route stopped with overflow at its 15th extra iteration
     - -2.241 (placed), -4.620 (tree)
     - -231.5 (placed), -475.6 (tree)
     - +0.053 (tree)
     - not known
     -
     - 51,271 (placed)
     - 799,490 (placed)
     - ``compact-trials.rst``
   * - compact trial 8, the stall copied for each band unit
     - ``ledge_rip`` (compact)
     - placement
     - -2.228
     - -15.7
     -
     -
     -
     - 52,758
     - 812,543
     - ``compact-trials.rst``
   * - compact trial 9, centre-fed gates in the centre, crossing nets held
     - ``ledge_rip`` (compact)
     - legalization after repair: 94 cells unplaced; flow set back to trial 8's
     -
     -
     -
     -
     -
     -
     -
     - ``compact-trials.rst``
   * - compact trial 10, line-span registers and their gates copied for each unit
     - ``ledge_rip`` (compact)
     - placement and clock tree
     - -1.100 (placed), -8.741 (tree)
     - -15.6 (placed)
     - +0.037 (tree)
     -
     -
     - 52,796 (placed)
     - 817,356 (placed)
     - ``compact-trials.rst``
   * - compact trial 11, memory BIST controller in the centre (the flow kept)
     - ``ledge_rip`` (compact)
     - placement, clock tree, global route with 10 extra iterations and congestion allowed
     - -0.173 (placed), -1.177 (tree)
     - -0.546 (placed), -35.5 (tree)
     - +0.040 (tree)
     - 132,480
     -
     - 52,197 (placed), 55,076 (tree)
     - 808,361 (placed)
     - ``compact-trials.rst``
   * - compact trials 12 and 13, clip registers put at their logic before repair
     - ``ledge_rip`` (compact)
     - placement; left out
     - -0.559, -0.602
     - -3.4, -3.6
     -
     -
     -
     -
     -
     - ``compact-trials.rst``
   * - compact band-depth experiment, trial 11's flow with a 150 um band (die 13,811,957 um2, above the target; not a candidate)
     - ``ledge_rip`` (compact)
     - placement, clock tree, global route with 10 extra iterations and congestion allowed
     - +0.045 (placed), -0.344 (tree)
     - 0 (placed), -1.1 (tree)
     - +0.037 (tree)
     - 22,486
     -
     - 51,504 (placed), 53,742 (tree)
     - 791,759 (placed)
     - ``compact-trials.rst``
   * - compact split-centre experiment, the clip's front east of the cell memory (a copy of the flow; not kept)
     - ``ledge_rip`` (compact)
     - placement, clock tree, global route with 10 extra iterations and congestion allowed
     - -3.120 (placed), -4.021 (tree)
     - -1,505 (placed), -1,745 (tree)
     - +0.039 (tree)
     - 317,449
     -
     - 56,617 (placed)
     - 911,065 (placed)
     - ``compact-trials.rst``
   * - compact trial 15, units 1,000 um wide, density 0.45
     - ``ledge_rip`` (compact)
     - placement; left out
     - -6.061
     - -491.1
     -
     -
     -
     - 55,203
     - 867,479
     - ``compact-trials.rst``
   * - compact trial 16, units 1,000 um wide, density 0.60
     - ``ledge_rip`` (compact)
     - placement, stopped in setup repair (-5.054 before it); left out
     -
     -
     -
     -
     -
     -
     -
     - ``compact-trials.rst``
   * - compact trial 17, cell memory between the gaps of bands 2 and 3, on the mended RTL (commit 7627104)
     - ``ledge_rip`` (compact)
     - clock tree and global route probe; left out
     - -1.940 (placed), -3.105 (tree)
     - -398.0 (placed), -418.0 (tree)
     -
     - 231,769
     -
     - 54,242 (placed)
     - 860,733 (placed)
     - ``compact-trials.rst``
   * - render load, ``RASTERIZERS`` 1, 2 and 3, ``make render-load`` at commit 6a3fc8f
     - ``ledge_band`` (RTL)
     - simulation
     -
     -
     -
     -
     -
     -
     -
     - ``render-load.rst``
   * - partition pass 18, the mended RTL, ``make signoff`` at commit d48492a (release 1.0.1)
     - ``ledge_band``
     - GDS with fill and views; SIGNOFF PASS (29), ``--release`` 30 at d48492a, 88de62d and 806c275
     - +0.245
     - 0
     - +0.057
     -
     - 0
     - 37,117
     - 763,630
     - ``partition-full-pass.rst``
   * - top pass 17, on partition pass 18, the same ``make signoff`` (release 1.0.1)
     - ``ledge_rip``
     - GDS with fill and views; SIGNOFF PASS (30), ``--release`` 31 at 88de62d and 806c275; every own check passes
     - +0.349
     - 0
     - +0.073
     -
     - 0
     - 40,380
     - 688,599
     - ``top-full-pass.rst``
   * - render load, ``RASTERIZERS`` 1, 2 and 3, 10,000 seeds a count, ``RENDER_LOAD_RUNS=10000 make render-load`` at commit 4ff7cdc
     - ``ledge_band`` (RTL)
     - simulation
     -
     -
     -
     -
     -
     -
     -
     - ``render-load.rst``
