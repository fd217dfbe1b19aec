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

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Lines
     - Branches
   * - ``ledge_rip``, first bench
     - 24 of 30 (80%)
     - 10 of 20 (50%)
     -
     -
   * - ``ledge_rip``, now
     - 28 of 30 (93.3%)
     - 14 of 20 (70.0%)
     - 97.5%
     - 97.9%
   * - ``ledge_band``, first bench
     - 24 of 30 (80%)
     - 15 of 20 (75%)
     -
     -
   * - ``ledge_band``, now
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 96.5%
     - 96.6%

The top's control figure is at its bar with no margin. The ``ledge_band``
rows come from a run in which the partition's configuration also named the
f-theta macro, which the top's bench simulates; the configuration now does.

Survivors left, with the reason each was not answered:

* ``core_regs.sv:102`` (top): equivalent, because the only address it would
  change (0x0024) is answered ERROR by the fabric end without reaching the
  core.
* ``bitmap.sv:35`` (top): equivalent, because the two tiles are symmetric and
  the render tile is cleared after reset.
* ``mbist_ctrl.sv:136``, ``band_mbist.sv:97``, ``band_mbist.sv:76``,
  ``band_mbist.sv:63``, ``band_mbist.sv:172`` and ``sram_512x64.sv:19``:
  BIST behaviour that shows only with a memory fault, which the kit's models
  cannot inject, or that the top's later done masks.
* ``band_round_robin.sv:20`` (top): shows only if BIST starts while a band
  has only odd-word writes left; no test was built for it.
* ``sweep_ctrl.sv:147`` and ``sweep_ctrl.sv:201``: the table is read in
  other cycles of a segment or between sweeps. The specification does not fix
  those cycles, so the bench accepts either.
* ``beam.sv:76``, ``band_mbist.sv:48``, ``band_sweep.sv:34`` and
  ``band_mbist.sv:79`` (partition): extra reads or earlier clears that leave
  every output the same.
