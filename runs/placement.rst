Placement of both levels
========================

Both levels were placed from the full RTL with ``make LEVEL=ledge_band place``
and ``make LEVEL=ledge_rip place``. Slack is at the slow corner in ``func``
with scan flip-flops, clock gates, 5% OCV and 0.25 ns setup uncertainty, with
ideal clocks and OpenROAD's placement parasitics. The top uses the placed
partition's abstract and one-corner Liberty views, which are estimates until
the partition is routed.

Partition
---------

The outline follows from the synthesized area: 422,746 um2 of cells without
ABC buffers, 87,251 um2 more for the scan flip-flops, 4% decap, and the four
macros at 600,410 um2 give a core of 2,019,297 um2 at 56%, which is 1,797.60
by 1,126.44 um (1.596:1, rounded to whole rows). The gap between the north
macros is 228.6 um.

::

    die 1816.80 x 1141.56 um, core 1797.60 x 1126.44 um
    cells 30357, cell area 581071 um2, macro area 600410 um2
    utilization 58.3% (cells and macros over the core)
    func slow setup WNS 0.224 ns, TNS 0.000 ns

The worst paths run from the step distribution register to the beams'
refill address registers (``runs/ledge_band-place-worst.txt``). The floorplan
check passed: macros in their corners in R0 and MX with halos, every pin on
its edge, 12 chains of 500 to 501 flip-flops, 57 spare groups and every cell
within 141.9 um of one.

Placed utilization is 58.3% against the 56% that sized the core, because
repair buffers were added after the sizing. Decap is not yet in, so the
final figure will be higher. The outline is fixed at RTL freeze from the
first full pass, where the routed area goes into the plan's formula.

Top
---

The first top run placed the logic in a band 102 um tall under the macro
strip. The clipping stage's multiply spread over 3 mm of it, and one path
failed::

    u_band_clip/b_r_t0[7] -> u_band_clip/c_xr[33]   -1.09
    die 7406.40 x 1500.66 um
    func slow setup WNS -1.088 ns, TNS -1.088 ns

The path needs 3.9 ns before placement, so the cause was distance, not
logic depth. The floorplan now keeps a logic band of at least 250 um, which
gives the plan's die of about 7,400 by 1,650 um, and the same RTL closed::

    die 7406.40 x 1648.08 um, core 7387.20 x 1632.96 um
    cells 29027, cell area 439125 um2, macro area 8675870 um2
    func slow setup WNS 0.024 ns, TNS 0.000 ns

The worst paths now run from ``band_clip``'s band line registers into the
per-band piece registers (``runs/ledge_rip-place-worst.txt``), with 0.02 ns
to spare. Copies of the clip output registers beside each band would give
that path more room, and are left for the first full pass.

Not checked here: hold (no clock tree), the top's single slew miss on
``u_expander/u_cell_lo/u_macro/A_BIST_ADDR[8]`` (0.58 ns against the macro's
0.38 ns), and the spare share, which is 0.76% in the partition and 1.54% at
the top against about 1%.
