Render load at one to three rasterizers
=======================================

The plan allows ``RASTERIZERS`` from 1 to 3, with 750 spans a tile per
rasterizer, and its render budget gave 3,869 cycles with the clear for three,
227 cycles inside the sweep. The design is built with one. ``make
render-load`` (``scripts/render_load/``) builds the partition alone at each
value with Verilator and renders three tiles of 750 spans per rasterizer,
each span 128 pixels wide at a random sub-pixel position (seed 1), in
pieces of 16 lines sent as fast as the credits allow and closed with the
end-of-tile piece, with ``step_swap`` as soon as ``tile_done`` is seen. The
first tile, rendered from reset, is not counted. The bench checks every word
of the render pair against a model of the pieces at each ``tile_done``, the
credit count, the end-of-tile order and the printed bits of the last tile.
Run at commit 6a3fc8f::

    render_load rasterizers 1 spans 750 cycles 2007 2010 budget 4096
    render_load rasterizers 2 spans 1500 cycles 3135 3128 budget 4096
    render_load rasterizers 3 spans 2250 cycles 4221 4359 budget 4096

.. list-table::
   :header-rows: 1

   * - ``RASTERIZERS``
     - Spans
     - Plan's budget with the clear
     - Measured, two tiles
     - Against 4,096
   * - 1
     - 750
     - 2,000
     - 2,007 and 2,010
     - met
   * - 2
     - 1,500
     - 2,750
     - 3,135 and 3,128
     - met
   * - 3
     - 2,250
     - 3,869
     - 4,221 and 4,359
     - **missed**, by up to 263 cycles

Seeds 2 to 6 gave 2,003 to 2,012, 3,044 to 3,202 and 4,164 to 4,364 cycles.
The figure is taken at the partition's pins; the top's ``RENDER_CYCLES``
counts from two cycles earlier and sees ``tile_done`` one register later.
A partition built with three rasterizers therefore underruns at its rated
load, and the plan's render budget lists the miss.

The budget assumed every write slot filled. A rasterizer writes a
three-word span as a pair and then a single word and takes no new write until
both halves are accepted, so when every waiting write has the same word
parity the other macro's slot idles. A copy of the bench with slot counters
(not kept) found one slot unused, after the clear, in about 750 of 2,620
cycles at two rasterizers and in 700 to 960 of about 3,800 at three, and
never while a write of the other parity waited, so the arbiters are not the
cause.

The script fails when it cannot run. With a count of 4 it stopped at the
build (``RASTERIZERS is 4, the partition is built with 1 to 3``, then
``render_load FAIL: build with 4 rasterizers failed or took over 1800 s``,
exit 1), and a missing
model file and a count that is not a number exit 1 too. It does not judge the
budget, and it runs outside CI.

Range over 10,000 seeds
-----------------------

The plan first gave "up to 4,359 cycles, 263 more than 4,096" for three
rasterizers, the larger of the two tiles at seed 1. A figure given for a
listed miss reads as a bound, and other random positions take longer, so the
script gained ``RENDER_LOAD_RUNS`` (commit 4ff7cdc): it builds each count
once, runs the bench at that many seeds, two tiles after a swap each, split
over four threads, and gives the range of all tiles, the range of each run's
worse tile and the runs whose worse tile is over 4,096. A failed, timed-out or
unparsed run fails the script (seen with ``RENDER_LOAD_RUN_SECONDS=0.01``:
``render_load FAIL: runs with 3 rasterizers failed``, exit 1; and with
``RENDER_LOAD_RUNS=abc``, exit 1). ``RENDER_LOAD_RUNS=10000 make render-load``
at commit 4ff7cdc, 12 minutes for the three counts, builds included; a
second run of the script alone gave the same lines::

    render_load rasterizers 1 spans 750 runs 10000 seeds 1 to 10000 tiles 20000 cycles 1973 to 2019 worse tile 1995 to 2019 runs over budget 0 budget 4096
    render_load rasterizers 2 spans 1500 runs 10000 seeds 1 to 10000 tiles 20000 cycles 2977 to 3259 worse tile 3023 to 3259 runs over budget 0 budget 4096
    render_load rasterizers 3 spans 2250 runs 10000 seeds 1 to 10000 tiles 20000 cycles 4086 to 4415 worse tile 4142 to 4415 runs over budget 10000 budget 4096

.. list-table::
   :header-rows: 1

   * - ``RASTERIZERS``
     - All 20,000 tiles
     - Worse tile of each run
     - Runs over 4,096
     - Plan's statement
   * - 1
     - 1,973 to 2,019
     - 1,995 to 2,019
     - 0
     - about 2,000
   * - 2
     - 2,977 to 3,259
     - 3,023 to 3,259
     - 0
     - about 3,000 to 3,260, up to about 510 above the budget of 2,750
   * - 3
     - 4,086 to 4,415
     - 4,142 to 4,415
     - 10,000
     - about 4,100 to 4,450, up to about 350 over 4,096

At three rasterizers, sorted from the run's ``tiles.txt`` with awk, the worse
tile of a run had a median of 4,260 cycles, 95% of runs stayed at or under
4,325 and 99.9% at or under 4,385; 74 of the 10,000 runs went over 4,359. Ten thousand seeds are a sample, not a bound, so the
plan rounds the upper figure up to about 4,450. The load is the one above:
each piece's slope is drawn from -4 to +4 pixels a line and its left edge
from the positions that keep the piece inside the tile.
