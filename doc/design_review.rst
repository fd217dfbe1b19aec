Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Each row gives a failing case that was shown, its
severity, the fix as it now stands in the specification and the plan, and the
bench run (``test=``) or check that covers it. Rows R1 to R11 come from that
review, rows S1 to S6 from a second one, and rows T1 to T6 from a review of the
output strip that the top gained after its first full pass (Top floorplan,
Output strip in the plan), made on the requirements and the plan alone. Rows
C1 to C4 come from a review of the compact top outline (Floorplan, Compact top
outline in the plan), made on the requirements, the plan and release 1.0's
documents and records, and row C5 from the compact outline's placed trials.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile arrives sorted by y, or as a REF to a pad array inside one
       band. A shallow ``band_in`` fills, the single expander stalls, and
       bands 1 to 3 idle until band 0 is done. Four bands of 1,500 spans then
       take about 6,200 cycles, and every sweep underruns.
     - serious
     - The rated render time is stated for a stream that feeds all bands
       together, in band-balanced order (see S6). ``band_in`` holds eight
       pieces. Because a whole band cannot be buffered in flops, a
       band-ordered tile may underrun.
     - ``test=order``: a band-ordered tile takes 5,929 cycles and sets
       ``underrun``; the band-balanced tile takes 2,018
   * - R2
     - The windows are prefetched before the swap is decided. Band 3 writes
       its last span (line 5, word 0) just after the prefetch reads that word,
       the tile swaps at the next start-of-scan, and 128 pixels print without
       the span. An offset written 5 cycles before the start-of-scan prints
       from stale windows.
     - serious
     - The swap is decided at the end of a sweep and broadcast to all bands.
       Offsets are latched and windows prefetched only after a positive
       decision, and the start-of-scan only starts the print, 6 cycles to
       the first pixel.
     - ``test=swap``: the last span just before and just after the decision,
       an offset write just before and just after it
   * - R3
     - A cell placed 40 lines above the tile holds a 100-line trace at 0.5
       pixel a line. Band 3 needs its edge moved 88 lines, a 6-bit move
       wraps to 24, and the edge is 32 pixels off. A pad from x = 4,060 to
       4,159 writes word 64, which is word 0 of the next line.
     - serious
     - Coordinates stay full width, ``u_band_clip`` moves the edges to the
       tile with a full-width multiply and then by at most 48 lines to each
       band, and spans are clamped to pixels 0 to 4,095.
     - ``test=clip``: a REF places a sloped trapezoid 100 lines above the
       tile, and a pad crosses x = 4,096
   * - R4
     - A 128-pixel span at x = 32 touches words 0, 1 and 2 and takes two
       cycles on the pair. At 1.98 cycles a span, three rasterizers need 4,465
       cycles plus the 512-cycle clear, more than a sweep.
     - serious
     - Each macro of the render pair takes one write a cycle from either
       rasterizer or the clear. The first synthesis set ``RASTERIZERS`` to 1
       (750 spans a band), for about 2,000 cycles. The budget of the word
       writes over two plus the clear (2,750 cycles with two rasterizers)
       assumes every write slot filled, which does not hold: two
       rasterizers take about 3,000 to 3,260 cycles and three miss the
       sweep at about 4,100 to 4,450 (plan, Budgets, Render).
     - ``test=workload``: ``FIGURE render_cycles`` 2,021, at most 4,096;
       ``make render-load`` at one to three rasterizers
       (``runs/render-load.rst``)
   * - R5
     - A fine checkerboard is 32,768 one-pixel spans a band, 22 times the
       rated tile. A workload of rated tiles toggles each beam about 190
       times a sweep, so power and IR drop would rest on too low an
       activity.
     - serious
     - The workload run renders a checkerboard over several sweeps, then
       prints it while a rated tile renders and the expander streams. That
       sweep is the power window, and the rated tiles give the render time.
     - ``test=workload``: the power window, and sign-off's power and IR
       checks on it
   * - R6
     - Both rasterizers are busy and the top sends a piece every cycle. The
       full flag crosses two register stages each way, and three or four
       pieces arrive after ``band_in`` is full and are lost.
     - serious
     - Credit flow control with eight credits a band, each returned by a
       registered ``prim_credit`` pulse when a FIFO entry is taken.
     - ``test=credits``: back-to-back pieces while long pieces keep the
       rasterizers busy, every printed pixel checked
   * - R7
     - After a BIST run the TAP start and its core copy are both 1. A core
       reset alone clears the copy, and BIST starts again after the release.
       An AHB write during a core reset is acknowledged and lost.
     - serious
     - Both ends of each crossing are cleared together, because each
       domain's in-reset state reaches the others as a synchronized level.
       AHB answers core addresses with ERROR while the core is in
       reset. The BIST start is a level held in a TAP register, and a level
       still 1 after a core reset is ignored until it has been 0.
     - ``test=reset_core``, ``test=reset_fab``, ``test=reset_jtag``: each
       reset alone in mid-traffic, and an access in the first cycle after it
       ends
   * - R8
     - BIST starts while the head prints. Refill and expander reads reach
       some macros in the cycle before ``A_BIST_EN`` rises, which the macro
       forbids, and after BIST the f-theta table holds the March background,
       so the step is 0.
     - serious
     - Every ``A_MEN`` and ``A_BIST_MEN`` is low from two cycles before to
       two cycles after each change of ``A_BIST_EN``, and the requesters are
       stopped for the whole run. Function resumes only after a core reset
       and a reload. A core reset clears the enables at once, so
       ``A_BIST_EN`` falls two cycles later, from registers that carry no
       reset, and functional access waits until that fall is two cycles old.
     - ``test=mbist``: BIST started mid-print, then a core reset, a reload
       and a correct print, and eight core resets in the middle of BIST
       runs; the SRAM wrappers' assertion and the bench's macro models on
       the cycles around ``A_BIST_EN``, in RTL and netlist runs
   * - R9
     - Beam 15 with a start offset of +40 pixels reaches word 64 at the end
       of the sweep, address 512 wraps to 0, and it prints the first 40
       pixels of line 0. An offset of -40 gives word -1, the end of another
       line.
     - serious
     - The position is a 14-bit signed pixel index with 10 fraction bits.
       Outside pixels 0 to 4,095 the bit is 0 and no refill is made.
     - ``test=basic``: offsets of -40 and +40 pixels and a step of 2.0
   * - R10
     - The first start-of-scan after reset counts as facet 0 whatever facet
       it is, and a glitch or a missed pulse moves every later sweep to
       another facet's row of the table.
     - serious
     - ``index_in``, synchronized like ``sos_in``, restarts the count at the
       next start-of-scan. A start-of-scan inside the minimum period sets
       ``sos_early`` and is ignored.
     - ``test=sos``: an index pulse, a glitch inside the minimum period, a
       missed start-of-scan
   * - R11
     - On a 200 um spare grid a cell at the centre of a square is 200 um of
       routing from the nearest group, and grid points inside macros are
       lost.
     - minor
     - A staggered grid fitted to the logic areas, rows 140 um apart and
       groups 280 um apart in a row, alternate rows offset by 140 um, at
       most 140 um from any cell in open logic area.
     - ``scripts/check_floorplan.tcl``, which measures the largest distance
       from a placed cell to a spare group
   * - S1
     - A second tile completes while the first still waits for its sweep.
       The next decision swaps again, and the first tile is discarded
       without being printed.
     - serious
     - ``unprinted`` is set at a swap and cleared only at the end of that
       tile's printing sweep, and no swap is made while it is set
       (specification, section Swap rule).
     - ``test=swap``: each tile prints exactly once, in order
   * - S2
     - After a core reset in mid-revolution the facet count restarts at 0,
       and tiles print with another facet's correction until the next index
       pulse.
     - serious
     - After a core reset the facet is unknown until the first index pulse.
       Until then every sweep is blank and no tile is swapped. A pin that is
       still high when the reset ends gives no pulse until it has been
       sampled low, so neither a start-of-scan nor an index comes from a
       level held through the reset.
     - ``test=sos``: a core reset mid-revolution, nothing printed before an
       index, an index pulse before a core reset that counts for no
       start-of-scan after it, and a reset that ends while ``sos_in`` is high;
       ``test=reset_core``: a reset that ends while ``index_in`` is high
   * - S3
     - An idle swap made just before a start-of-scan starts a print from
       windows that the prefetch has not filled yet. Separately, after a
       negative decision at the end of a sweep, a tile completed just after
       it could still swap before the next start-of-scan, and whether that
       sweep underruns was not defined.
     - serious
     - A printing sweep needs 32 cycles between the swap and the
       start-of-scan. A start-of-scan inside them gives a blank sweep and
       the tile prints in the next one. A negative decision sets
       ``blank_pending``, which holds until the end of its blank sweep, so
       a tile completed after the decision waits one sweep.
     - ``test=swap``: a start-of-scan right after an idle swap, a tile
       completed after a negative decision
   * - S4
     - A reset of one domain asynchronously changes handshake signals that
       the other, running domain samples, which can corrupt a transfer in
       flight.
     - serious
     - Held data of a handshake is never reset. Each domain passes its
       in-reset state to the others as a synchronized level, and the
       partner's end clears itself synchronously. RTL simulation cannot show
       the asynchronous corruption itself, so the structure (no reset on held
       data, qualified crossings) is judged by sign-off's crossings check.
     - ``test=reset_fab`` and ``test=reset_core``: a start-offset write in
       flight keeps the old or the new value, never a mix; sign-off's
       crossings check
   * - S5
     - The power window included sweeps in which the rasterizers were idle,
       so the averaged activity was below the peak workload.
     - serious
     - The window is one printing sweep of the checkerboard while the
       inverse checkerboard still renders and streams. Every beam toggles
       every cycle, every rasterizer writes and the expander streams
       throughout.
     - ``test=workload``: ``FIGURE power_from_ns`` and
       ``FIGURE power_to_ns``
   * - S6
     - A tile ordered by leading x, with band 0 artwork on the left and band
       3 artwork on the right, sends every band 0 piece first. Band 3 idles
       until band 0 is nearly done, and the tile misses the sweep.
     - serious
     - The rating is stated for band-balanced order: at every point of the
       stream, the pieces sent to any two bands differ by at most eight
       (specification, section Stream throughput).
     - ``test=order``: with one rasterizer the uneven x-ordered tile of the
       case (band 0 left of x = 2,048, band 3 right of it, bands 1 and 2
       spread) still fits, at 3,330 cycles,
       and the band-ordered tile misses at 5,929; the balanced tile takes
       2,018
   * - T1
     - The plan gave a partition's 16 ``mod_out`` pins as packed within about
       8 um. At a 0.48 um pitch five pins fall under one 2.40 um buffer, a
       row holds at most four buffers that each cover their pin, and two
       rows cover only eight of the 16 pins.
     - serious
     - The plan now gives the pins as the partition's pin placer spreads
       them, over about 110 um with at most three under one buffer width,
       where two rows suffice. The floorplan stops with an error when a pin
       cannot be covered.
     - the top's floorplan stage places all 64 buffers, each over its pin
   * - T2
     - No spare group reaches the strip. The buffers stand at least 794 um
       from a channel and 1,300 um from the top's logic band, far beyond
       150 um.
     - serious
     - Placement blockages keep logic out of the strip but for a 40 um
       window on either side of each partition's buffers, which holds a spare
       group of its own.
     - ``make LEVEL=ledge_rip check-final``: farthest cell from a spare group
   * - T3
     - The 1.48 ns left for the top's wire and buffer on ``mod_out`` leaves
       out the top tree's delay to the partitions' clock pins, which spans
       6 mm. The path fails once that delay exceeds about 1.3 ns.
     - serious
     - The top's port budgets count from the mean clock arrival at its own
       registers, so the tree delay to a partition counts only by its
       difference from that mean. The plan now says so, and the tree
       balances the partition clock pins against the top's registers.
     - sign-off's timing check on every ``mod_out`` port at slow and fast
   * - T4
     - With no offset between core and die, the strip's first rail lies half
       outside the die and gets no via.
     - serious
     - None needed: the core starts 7.56 um above the die's south edge, as
       on every edge of the top. The plan now states the offset.
     - the top's power grid stage: every strip rail has a via every 60 um
   * - T5
     - The decap row's upper VDD rail lies above the strip's TopMetal1 strap
       ends, so its decap cells could sit on a floating rail.
     - serious
     - None needed: the rail runs the die's width and takes vias from the
       straps in each of the three channels, as the decap row above the
       partitions does. Decap draws leakage alone.
     - the floorplan check's rail test, and LVS at the top
   * - T6
     - The plan's top die figures (7,200 um wide, straps of 227 um per
       rail) predate the frozen partition outline, which makes the die
       8,174 um wide and needs 258 um of TopMetal2 per rail.
     - minor
     - The plan now gives the die and the strap width on the frozen
       outline. Each rail has 572 um of TopMetal2 straps.
     - sign-off's IR-drop check at the top
   * - C1
     - The region around the cell memory and the two centre gaps offers about
       0.36 mm2, or 0.31 mm2 once bands 1 and 2's registers, the stream buffer
       and the cell memory's capture registers are in, while the clip alone
       is about half of release 1.0's 0.683 mm2 of routed cells and needed a
       placement density of 0.60. A fixed 50 um band spreads the clip or
       packs it into overflow.
     - serious
     - Only the expander, the stream buffer and the clip's shared front stay
       in the centre region, and each band unit has a region of its own.
       Each region is sized from its routed contents on release 1.0's top at
       0.60, with the placer's own count of fixed cells. The placer reads a
       region as one rectangle, so the centre is 4.2 mm of the 106 um of rows
       under the macros (75 um band), and the units stand in the macro row.
     - compact placed trials 3 to 7 (``runs/compact-trials.rst``): each
       region's utilization after global placement, and legalization
   * - C2
     - With all of the clip at the centre, stage d (the carry tree and
       select, release 1.0's worst path) must also drive 1.63 mm more to
       ``u_band0``'s and ``u_band3``'s piece registers, 0.3 to 0.6 ns that
       the frozen RTL does not have.
     - serious
     - Each band unit, from its stage-c pair registers to its piece and
       broadcast registers, with its configuration and step registers, is
       placed in its own region over its band's gap, so the distance falls on
       the stage of the carry-save add.
     - placed setup at slow on the stage-c and stage-d paths of every band,
       and flat timing in every mode (open: see C5)
   * - C3
     - The die target ignored row rounding: a 50 um band rounds up to 411
       rows, a die of 1,591.38 um and 13,008,577 um2, above the 13,000,000
       stated.
     - minor
     - The target is stated for the die after rounding to whole rows. The
       75 um band gives 417 rows, a die of 8,174.40 by 1,614.06 um and
       13,193,972 um2, against 13,200,000.
     - the compact sign-off configuration's goal on ``die_area_um2``, and
       the floorplan report of every compact trial
   * - C4
     - About 490 nets cross the cell memory's 1.6 mm span on about 680
       horizontal tracks (72% full), where release 1.0's wider passage still
       overflowed two tiles once.
     - serious (raised from minor by trial 11)
     - A placed trial with global route decides before detailed routing.
       Open: global route of trial 11's tree overflowed 132,480 in total
       after 10 extra iterations, between x = 2.5 and 6.0 mm and mostly
       spilled over the partitions, since the centre's own wiring fills the
       rows under the cell memory and the f-theta table. The 75 um band was
       sized from cell area alone, and the target leaves no room for another
       row; a 150 um band, above the target, still overflowed 22,486 around
       the cell memory, so the fix lies in the plan's arrangement of the
       centre, not in the band's depth. 908 north-strip nets cross the cell
       memory's middle on trial 11, not 490; putting the clip's front east
       of the cell memory raised the overflow to 317,449. Moving the cell
       memory between the gaps of bands 2 and 3 (trial 17) cut the nets
       across it to 716 but spread the control logic, and the overflow rose
       to 231,769 over the whole strip from x = 2.1 to 6.2 mm.
     - global route of compact trials 11 and 17 (``runs/compact-trials.rst``);
       trial 7's route was stopped before its report
   * - C5
     - The clip's stall register enables every clip register, the band units'
       too, through one register stage. With units 0 and 3 over their gaps,
       about 3 mm from the centre, the enable crosses the die in that stage:
       placed trial 7 missed setup by 2.24 ns from ``stall`` to
       ``c_first_line`` of band 3, and by 1.99 ns from ``b_end`` to band 3's
       ``c_line_count``.
     - serious
     - The compact flow copies the stall register and the gates that it
       drives for each band unit before global placement, so the enable
       stays local and the distance falls on the stall's inputs (trial 8:
       TNS -231.5 to -15.7 ns). Each unit also takes a copy of the line
       span's stage-b registers and of the gates between them and the unit
       (trial 10: band 3's line span no longer fails). Placed setup is
       -0.173 ns on trial 11, on the clip's stage a to b inside the centre;
       the paths of this row meet at placement. Open until the compact top
       meets timing after the tree; release 1.0's outline stays the default.
     - compact placed trials 7, 8, 10 and 11 (``runs/compact-trials.rst``)

