Mutants of the first bench
==========================

The first run of ``signoff run signoff/ledge_rip.toml --only
lock,design,bench,coverage,mutants`` passed the bench (12 runs) and
coverage, and failed both mutant bars::

    FAIL  mutants      0 of 2 items passed, 870 s
      fail all: 80 % (at least 85), 24 of 30 caught (5 others proved equivalent, 1 set aside)
      fail control: 50 % (at least 70), 10 of 20 caught (1 others proved equivalent, 2 set aside)

The survivors showed what the bench did not look at: the expander's walk
going on during a BIST stop, ``test_mode`` ignored by a reset synchronizer,
an inverted BIST write enable on the f-theta macro, a fraction bit of band
3's left edge, a swap at the end of a blank sweep over an unprinted tile, the
TAP's Test-Logic-Reset through TMS, a BIST run cut in its second element and
started again, and a swap during BIST. A check for each was added to an
existing run, from the specification, with no new run and no change to the
RTL or the draw. The clip and basic cases gained fractional band-3 edges,
far-out and negative edges, a long walk and start offsets in words 47 and 63.

Memory faults and a BIST stop in mid-render
--------------------------------------------

A later round answered the survivors that need a memory fault or a BIST run
that starts during rendering, again with no change to the RTL or the layout.
The two SRAM macros are simulated by a model in ``tb/`` that wraps the kit's
behavioural core and can hold one bit of one word stuck on its reads. The
bench plants the fault through variables of its package, which the model reads,
so it never reaches inside the design, and with no fault planted the model
behaves as the kit's. Both sign-off configurations name this model for the
two macros.

The ``mbist`` run ends with six more BIST runs:

* A BIST run starts while every band still has odd-word writes of tile 2 of
  the ``basic`` case to make, with that tile's end already in the band. No band
  may report the tile done during the run, because the writes stay stopped.
* Four runs, each with one stuck bit: in band 0's ``nw`` macro, in the ``ne``
  macro of every band, in the cell memory and in the f-theta table. Each must
  end with ``done`` and the fail bits of exactly the engines that read the
  faulty macro, and both must read 0 once the start level falls.
* A last run with no fault must end with no fail bit.

The ``credits`` run prints its tile once more with beam i of every band one
pixel behind beam i - 1, so that the beams of a band cross each word boundary
in consecutive cycles and every refill waits behind the one before.

.. list-table::
   :header-rows: 1

   * - Level and run
     - All
     - Control
     - Lines
     - Branches
   * - ``ledge_rip``, first bench
     - 24 of 30 (80%)
     - 10 of 20 (50%)
     -
     -
   * - ``ledge_rip``, before this round (commit 9cc410a)
     - 27 of 30 (90.0%)
     - 14 of 20 (70.0%)
     - 97.6%
     - 97.9%
   * - ``ledge_rip``, after it (commit 74226c1)
     - 27 of 30 (90.0%)
     - 17 of 20 (85.0%)
     - 98.3%
     - 98.6%
   * - ``ledge_band``, first bench
     - 24 of 30 (80%)
     - 15 of 20 (75%)
     -
     -
   * - ``ledge_band``, before this round (commit 9cc410a)
     - 27 of 30 (90.0%)
     - 16 of 20 (80.0%)
     - 96.7%
     - 96.8%
   * - ``ledge_band``, after it (commit 74226c1)
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)
     - 98.2%
     - 98.4%

Each row after the first bench is one run of ``signoff run
signoff/NAME.toml --only lock,design,bench,coverage,mutants`` at the commit
named. A mutant that is caught, proved equivalent or set aside is
replaced by another draw, so the survivors of the two runs of a level differ
in part. The figure over all modules stays at 27 of 30 at both levels,
because the three survivors there are among those listed below in each run.
The figures that this record gave before the round (28 of 30 and 14 of 20 at
the top, 27 of 30 and 16 of 20 in the partition) came from runs on earlier
RTL, so both levels were measured again at commit 9cc410a.

Survivors
---------

Each survivor below was worked through against the specification. These were
answered in this round, from the runs before it:

* ``band_round_robin.sv:20`` (top, the odd write slot of band 0 granted
  during BIST): caught by the BIST run that stops tile 2.
* ``mbist_ctrl.sv:136`` (top, the bands kept in BIST after the start level
  falls), ``band_mbist.sv:76`` (top, a band that goes straight to its done
  state), ``band_mbist.sv:63`` and ``band_mbist.sv:172`` (partition, no reads
  at all, and the ``ne`` macros left out of the compare): caught by the runs
  with a stuck bit.

These are left in the runs after it, with the reason:

* ``core_regs.sv:102`` (top): equivalent. The stuck bit adds only word
  address 9 (byte 0x0024) to ``RENDER_CYCLES``, and the fabric end answers
  0x0024 with ERROR without a request to the core, so the core's address never
  holds it.
* ``bitmap.sv:35`` (top): equivalent. Without its reset the tile roles keep
  their value over a core reset, but the two tiles are symmetric: the render
  tile is cleared before anything is rendered into it, and the print tile is
  read only after a swap, which prefetches from it.
* ``beam.sv:47`` (top): equivalent. A beam past pixel 4,095 also asks for
  refills. Its bit is 0 from then on, and it cannot come back into the line
  within a sweep, because that takes a wrap past pixel 8,191, far more than
  4,095 steps of at most 2.0 give. Its requests come at most once for each 64
  pixels on each half, the rate that the refill budget already allows every
  beam.
* ``sweep_ctrl.sv:147`` (top): equivalent at the ports. The facet candidates
  are read in segments 0 to 30 instead of in segment 31. They are used only at
  a print start, and between a sweep's end (4,097 cycles) and the earliest
  accepted start-of-scan (4,160) both versions read each of them every 16
  cycles. The added reads take only cycles that the segment and host reads
  leave free.
* ``sweep_ctrl.sv:201`` (top): not distinguishable from the specification.
  The next segment's entry is read every other cycle instead of once near the
  start of the segment, so a write to entry s+1 that lands late in segment s
  already counts in this sweep. The interface fixes only that segment s+1 is
  read during segment s, so the bench accepts either.
* ``band_mbist.sv:97`` (top): equivalent at the ports. A band whose start
  level falls in mid-run passes one cycle through its done state on the way
  out. The top's ``done`` needs its own engine done as well. A band starts
  its March two cycles before the top's engine, so a fall that reaches a band
  in mid-run finds the top's engine running too, and its abort skips the state
  that sets the top's own done.
* ``sram_512x64.sv:19`` (partition, address bit 5 inverted on the BIST port
  of the ``ne`` macro): equivalent for March C-. Each word still gets the same
  six operations, and for words that differ in bit 5 the up and down elements
  only trade places, so a stuck bit or a coupling fault is found as before,
  and the macro still ends all-zero.
* ``beam.sv:76`` (partition, beam 7's odd refill request held): not caught.
  The held request only reads the word that the window half already holds, and
  the round-robin arbiter still serves every other beam once a round. The
  RTL's assertion that a refill is served before the beam asks again is left
  out of mutant runs. The staggered print in the ``credits`` run, added for
  it, passes with the mutant.
* ``band_mbist.sv:48`` (partition): equivalent within the top. ``armed``
  clears in every cycle with the request high, not only in ENTER. That differs
  only if ``bist_en`` rises again within the five cycles of the band's LEAVE
  state, and ``mbist_ctrl`` passes through its own leave and settle guards and
  waits for a TAP scan before a new start.
* ``band_sweep.sv:34`` (partition, beam 0 always advancing): equivalent. The
  step is 0 outside printing sweeps, so the position stays. The one extra step
  after pixel 4,095 moves a position that the next sweep reloads, and the
  refill it may ask for goes into a window that the next swap's prefetch
  fills again.
* ``band_mbist.sv:79`` (partition, the ENTER match inverted in the logic of
  ``count``): equivalent. ``count`` is then cleared in IDLE, DRAIN, FINISHED
  and LEAVE instead of in ENTER, and IDLE is the only way into ENTER, so a
  March still starts at word 0.
