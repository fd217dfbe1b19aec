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

Macro accesses: refills, table reads and the March order
--------------------------------------------------------

The last whole sign-off run at each level (the top's pass 7 and the
partition's pass 8, with the bench of the round above) left the eleven
survivors listed there. Six of them change only which words a macro is asked
for, which the ports show late or not at all, and the bench judged the ports
alone. The macro models in ``tb/`` now count what the macros are asked to do,
and the bench holds the counts to the rules that the design plan and the
interface specification give. The RTL and the draw are unchanged.

* The models count the functional accesses of every bitmap macro, by band and
  word parity, and the reads of the f-theta table. The bench reads the counts
  through its package, the path by which it already plants memory faults, and
  judges only the change between two of its own readings.
* ``test=basic`` ends with a counted print at 2.0 pixels a cycle, in which
  beams 0, 1, 4, 5 and so on of every band end the sweep one step short of a
  word boundary inside the line and the other beams leave the line on the
  right. From just before the start-of-scan until the last refill is served,
  each band's even and odd reads must equal the refills that its beams'
  positions give: a beam that enters word v (1 to 62) from inside its line
  reads word v + 1 (design plan, section Refill), and outside pixels 0 to
  4,095 no refill is made (design review, R9). No tile waits, so no swap
  brings prefetch reads into the count.
* In the same sweep the table is read 30 times in segments 1 to 30, one entry
  a segment (interface specification, section Step, and the f-theta rate in
  the design plan, section Peak power).
* For 256 cycles after that sweep, with nothing to print, render or clear, no
  bitmap macro is accessed, since a wrapper keeps ``A_MEN`` low when it has no
  access (design plan, section Peak power).
* In every BIST run each model checks that a March access goes to the word of
  the access before or to a neighbour, 511 and 0 meeting between elements,
  because each March C- element runs up or down through the addresses
  (interface specification, section Memory BIST).

The survivors and what answers them:

.. list-table::
   :header-rows: 1
   :widths: 10 28 42 20

   * - Mutant
     - Place and change
     - Why it survived
     - Answer
   * - top 12, all
     - ``core_regs.sv:102``, bit 0 of the core's address left out of the
       compare for ``RENDER_CYCLES``, so word 9 reads it too
     - The core loads its address only for a request, and the fabric end
       raises one only after accepting a core address (words 4 to 8 and
       0x200 to 0x43F) and holds that address until the request falls.
       Byte 0x0024 ends with ERROR in the fabric end, so word 9 never
       reaches the core.
     - equivalent, no test
   * - top 30, all
     - ``bitmap.sv:35``, band 0's ``print_tile_b`` without its reset
     - The two tiles are alike. After a reset the render tile is cleared
       before use, and the print tile is read only after a swap, whose
       prefetch fills the windows. Which tile renders first is not
       specified.
     - equivalent at the ports, no test
   * - top 33, all
     - ``beam.sv:47``, band 1 beam 2, position bit 22 left out of the range
       check, so the beam asks for refills at pixels 4,096 to 8,063
     - The bit is 0 there, and the beam cannot come back into the line
       within a sweep, which would take 12,288 pixels, more than 4,095 steps
       of 2.0. The extra reads fill windows that nothing prints.
     - refill count, ``test=basic``
   * - top 98, control
     - ``sweep_ctrl.sv:147``, the segment-31 term of ``between_segments``
       inverted, so the next facet's candidates are read in segments 0 to 30
       instead of 31
     - The reads take only free cycles. Between a sweep's end (4,097 cycles)
       and the earliest accepted start-of-scan (4,160 cycles) both versions
       read each candidate several times, so a print starts with the same
       step.
     - table read count, ``test=basic``
   * - top 103, control
     - ``band_mbist.sv:97``, band 0 goes from RUN to FINISHED instead of
       LEAVE when the start level falls
     - Band 0 passes one cycle through its done state and leaves BIST a
       cycle later. ``MBIST_STATUS.done`` also needs the top's engine, which
       starts two cycles after the bands and is still running whenever a
       band is, and the bands run in step, so no cycle has every engine
       done. A fail bit that falls a cycle later lies within the latency
       that the specification leaves open.
     - equivalent at the ports, no test
   * - top 112, control
     - ``sweep_ctrl.sv:201``, the segment read's condition inverted, so
       entry s+1 is read every other cycle through segment s
     - At the ports it shows only as a write to entry s+1 late in segment s
       counting in this sweep. The specification does not fix the cycle of
       that read, so ``test=ahb`` accepts either value.
     - table read count, ``test=basic``
   * - partition 11, all
     - ``sram_512x64.sv:19``, bit 5 of ``A_BIST_ADDR`` of ``u_sram_ne``
       inverted
     - Every word still gets the same operations, and the up and down orders
       are still each other's reverse, so every stuck bit is found and the
       macro ends all zero.
     - March order check, ``test=mbist`` and ``test=reset_jtag``
   * - partition 14, all
     - ``beam.sv:76``, beam 7's odd refill request held
     - It re-reads the word that the half holds, and the round-robin arbiter
       still serves every beam once a round, within the refill budget. The
       RTL's ``refill_overrun_odd`` assertion fires, but mutants run without
       assertions.
     - refill count and idle check, ``test=basic``
   * - partition 17, all
     - ``band_mbist.sv:48``, ``armed`` cleared in every cycle with the
       request high, not only in ENTER
     - It differs only if ``bist_en`` rises again within the five cycles of
       LEAVE. ``mbist_ctrl`` passes its own leave and settle guards, ten
       cycles, before a new start, and the partition is tested only inside
       the top.
     - equivalent within the top, no test
   * - partition 90, control
     - ``band_sweep.sv:34``, ``position_advance`` (read by every beam, named
       after beam 0's port) held at 1
     - Every beam takes one more step after pixel 4,095, the step being 0
       elsewhere. The next print reloads the position, and a refill that the
       step asks for goes into a window that the next prefetch fills again.
     - refill count, ``test=basic``
   * - partition 104, control
     - ``band_mbist.sv:79``, the ENTER match inverted in the logic of
       ``count``
     - ``count`` is cleared in IDLE, DRAIN, FINISHED and LEAVE instead of
       ENTER, and RUN keeps its increment. IDLE is the only way into ENTER,
       so a March starts at word 0, and outside RUN ``count`` drives only the
       BIST address while ``A_BIST_MEN`` is low.
     - equivalent, no test

Each answered mutant was also applied by hand to a copy of the RTL outside
the checkout, limited by a parameter of the copy to the instance that the tool
names, and the whole bench was run on each copy. The bench passes every run on
the unchanged RTL, and fails on the copies with the same lines as in the
tool's own runs below. The copy of mutant 14 also stops at the RTL's
``refill_overrun_odd`` assertion in ``test=clip``, ``order``, ``swap``,
``credits`` and ``reset_jtag``. On the unchanged RTL the counted print reads
324, 332, 340 and 348 even words in bands 0 to 3, and as many odd ones.

After the change, each level was run with ``signoff run signoff/NAME.toml
--only lock,design,bench,coverage,mutants -j 3``. Every check passed at both
levels. The tool's line for the mutant check, with its two items as
``report.json`` gives them, before (the last whole run of each level) and
after::

    ledge_rip, pass 7 whole run
    PASS  mutants      2 of 2 items passed, 3154 s
      all: 90 % (at least 85), 27 of 30 caught (5 others proved equivalent, 1 set aside)
      control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 2 set aside)

    ledge_rip, this round
    PASS  mutants      2 of 2 items passed, 1230 s
      all: 93.333 % (at least 85), 28 of 30 caught (5 others proved equivalent, 1 set aside)
      control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)

    ledge_band, pass 8 whole run
    PASS  mutants      2 of 2 items passed, 3208 s
      all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
      control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 2 set aside)

    ledge_band, this round
    PASS  mutants      2 of 2 items passed, 771 s
      all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
      control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

and the caught survivors' runs in them::

    33,all,caught,test=basic   BENCH FAIL at 313894.776 ns: band 1 reads 363 even words in the sweep from cycle 33504, its beams enter 332 that need a refill
    98,control,caught,test=basic   BENCH FAIL at 311719.602 ns: the table is read 509 times in segments 1 to 30 of the sweep from cycle 33504, once a segment expected
    112,control,caught,test=basic   BENCH FAIL at 314519.826 ns: the table is read 1918 times in segments 1 to 30 of the sweep from cycle 33840, once a segment expected
    11,all,caught,test=reset_jtag   BENCH FAIL at 119986.598 ns: BIST access to word 0 after word 63 in ledge_rip_tb.dut.u_band0.u_bitmap.u_sram_ne.u_macro
    14,all,caught,test=basic   BENCH FAIL at 313894.776 ns: band 0 reads 2258 odd words in the sweep from cycle 33504, its beams enter 324 that need a refill
    90,control,caught,test=basic   BENCH FAIL at 313894.776 ns: band 0 reads 328 even words in the sweep from cycle 33504, its beams enter 324 that need a refill

The partition's control draw also changed in one place. Mutant 99
(``bitmap.sv:187``, ``A_BIST_MEN`` of ``u_sram_sw`` held at 1) was set aside
by rule before. It is now caught by the March order check in ``test=mbist``,
because the macro is accessed at the held address in the guard cycles before
the next run's first word, so the tool no longer draws mutant 111 in its place.

.. list-table::
   :header-rows: 1

   * - Level and run
     - All
     - Control
     - Lines
     - Branches
   * - ``ledge_rip``, pass 7 whole run
     - 27 of 30 (90.0%)
     - 17 of 20 (85.0%)
     - 98.3%
     - 98.6%
   * - ``ledge_rip``, this round
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - 98.3%
     - 98.6%
   * - ``ledge_band``, pass 8 whole run
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)
     - 98.2%
     - 98.4%
   * - ``ledge_band``, this round
     - 29 of 30 (96.7%)
     - 19 of 20 (95.0%)
     - 98.2%
     - 98.4%

The counted print adds about one second to ``test=basic``, and the bench
check took 360 s at the top and 357 s in the partition's run.

Five survivors stay: top 12, 30 and 103 and partition 17 and 104, each
equivalent at the ports or within the top for the reason in the table. None
of them was proved by the tool, which gives up after about a minute. Mutant
112 is caught only through the table's read count. Its effect at the ports, a
late write to the next segment's entry counting in the current sweep, would
need the specification to fix the cycle in which that entry is read. Gate-level
simulation of the changed bench was not run. It belongs to the next whole
sign-off run, where the models count accesses in the netlists the same way.

The release run
---------------

The whole signoff runs of ``make signoff`` at commit c81d645 (partition
pass 17, top pass 16) drew the same mutants and left a subset of the same
survivors, each listed above with its reason::

    ledge_band all 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
    ledge_band control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
    ledge_rip all 93.333 % (at least 85), 28 of 30 caught (5 others proved equivalent, 1 set aside)
    ledge_rip control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)

The survivors there are top 12, 30 and 103 and partition 17. Partition
104 did not survive this time: the tool proved it equivalent, as its row
above argues.

The mended RTL
--------------

The RTL mends of ``rtl-mends.rst`` moved the draw. The signoff runs of
``make signoff`` at commit d48492a (partition pass 18, top pass 17) passed
both bars::

    ledge_band all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    ledge_band control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    ledge_rip all 90 % (at least 85), 27 of 30 caught (5 others proved equivalent)
    ledge_rip control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)

Two survivors were new. ``bitmap.sv:65`` (partition, ``!access_stop`` stuck
at 1 in the tile clear's advance) lets the clear run on while the bitmap's
access stop holds, and ``bitmap.sv:206`` (top, band 0's
``port_bist_enable`` without its reset) keeps ``A_BIST_EN`` high one cycle
longer after a core reset. The access stop's hold registers are non-zero only
just after a core reset that came during BIST, and the ``mbist`` run's resets
were five cycles long, by which time they had emptied. The ``mbist`` run now
also resets the core once over a single rising edge and once between two
edges, 1,012 cycles into a BIST run, with the bands' March in element 1 and
the low words of both tiles at 1, then reloads and prints (commit 4a44c48).
With ``bitmap.sv:65`` the print shows the March's 1s in word 0 of every band
(``beam 0 pixel 29 ... is 1, expected 0``), and with ``mbist_ctrl``'s stop
taken without its hold registers the f-theta model flags the table's refresh
read in the second cycle after ``A_BIST_EN`` falls; both were run on copies
of the RTL with the mutant made by hand. In the ``--release`` runs on the
same build with that bench, neither new survivor is left::

    ledge_band all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    ledge_band control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    ledge_rip all 93.333 % (at least 85), 28 of 30 caught (5 others proved equivalent)
    ledge_rip control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)

The survivors left are partition 18 (``band_mbist.sv:48``) and top 12
(``core_regs.sv:102``), 31 (``bitmap.sv:35``) and 102 (``band_mbist.sv:97``),
each listed above with its reason.

The ``--release`` runs at commit 806c275, whose bench adds two reads of
``STATUS.facet`` after a core reset, on the same build drew the same mutants
and gave the same scores and survivors::

    ledge_band all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    ledge_band control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    ledge_rip all 93.333 % (at least 85), 28 of 30 caught (5 others proved equivalent)
    ledge_rip control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)

A lost reset outside the draw
-----------------------------

A mutant outside signoff's draw passed every run at commit 1ad3d41:
``sweep_ctrl.sv`` line 291 without ``index_pending <= 1'b0``, the reset of
the flag that an index pulse leaves for the next start-of-scan. Without it,
an index pulse that comes after an accepted start-of-scan and before a core
reset survives the reset. The first start-of-scan after the reset is then
facet 0 instead of 1, and because that facet counts as one after the index,
the next index pulse sets ``index_error`` while the facet is still unknown.
The interface notes, section Start-of-scan and index, state both: the facet
counts the accepted start-of-scans from 0 at a core reset while it is
unknown, and an index pulse sets ``index_error`` only when a start-of-scan
has been accepted since the facet became known. They now also say in so many
words that an index pulse before a core reset counts for no start-of-scan
after it. No run pulsed ``index_in`` between a start-of-scan and a core
reset.

``test=sos`` now does (commit 43711cc): after the print that follows the
first core reset, an index pulse, a 40-cycle core reset 20 cycles later, a
start-of-scan 40 cycles after the reset ends, a read of ``STATUS`` 200
cycles into that sweep (expected: facet 1, ``facet_known`` 0), an index
pulse after the sweep and a check of ``IRQ_STATUS`` (expected: no flag; the
``index_error`` of the pulse before the reset is cleared by the reset). The
run simulates 630 us instead of 594. On a copy of the RTL with the line
taken out, ``signoff run signoff/ledge_rip.toml --only lock,design,bench``
failed only in ``test=sos``, with ``STATUS is 00000004 in the first sweep
after a core reset that followed an index pulse, expected facet 1 unknown``;
with that read also taken out of the copy's bench, it failed on the flag:
``index pulses on each side of a core reset: IRQ_STATUS is 1000, expected
0000``. On the RTL as it is, 17 of 17 items passed.

``signoff run signoff/ledge_rip.toml --only
lock,design,bench,coverage,mutants`` at commit 43711cc gave the top the
same scores and survivors (12, 31 and 102) as the ``--release`` runs above::

    ledge_rip all 93.333 % (at least 85), 28 of 30 caught (5 others proved equivalent)
    ledge_rip control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)

Its note gives the twelve runs as 48 s together, on a machine busy with a
layout run; with no other load the bench's runs took 41 s with this test
and 45 s without it at commit 1ad3d41 (the same runs, so the spread is the
machine's). Both are over the 40 s that signoff's guidance sets for them,
beyond which gatesim and mutants run slowly.

``make signoff`` at commit 43711cc, from a clean checkout in an empty build
folder, rebuilt release 1.0.1's design with its flow and passed its 21 steps
(partition SIGNOFF PASS with 29 checks, top with 30, the same figures as at
commit d48492a). ``signoff run --release`` at both levels on that build gave
SIGNOFF PASS with 30 and 31 checks. The top's mutants and verdicts were
those of the run above; the partition's control draw left ``band_mbist.sv:79`` (partition
104) a survivor in both the ``make signoff`` run and the ``--release`` run,
where the runs at commit 806c275 proved it equivalent::

    ledge_band all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    ledge_band control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    ledge_rip all 93.333 % (at least 85), 28 of 30 caught (5 others proved equivalent)
    ledge_rip control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)

A survivor is one whose proof is still undecided after about a minute; these
runs shared the machine with other sign-off runs, and the proof was not run
again on its own. The mutant's row above gives the reason it changes no
output. The partition's survivors are 18 (``band_mbist.sv:48``) and 104;
the top's 12, 31 and 102.
