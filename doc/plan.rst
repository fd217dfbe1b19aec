Ledge-RIP design plan
=====================

Ledge-RIP is the raster engine of a laser direct imager head. It takes swath
primitives from a 64-bit AXI4-Stream, unrolls cell references, clips
trapezoids into four bands of 16 lines, renders each band into a
double-buffered bitmap and reads the bitmap out as 64 modulator bits, one bit
per beam in every 120 MHz cycle. The process is IHP SG13G2 and timing is
closed at the slow corner (1.08 V, 125 C). What is seen at the ports and
registers is specified in the interface specification. This document gives the
structure behind it and derives the sizes and margins that the implementation
is held to.

Figures marked *(estimate)* rest on the planning estimate of cell counts and
power, made before synthesis. Measured figures are added with their runs.

Design
------

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells *(estimate)*
     - SRAM macros
   * - top
     - ``ledge_rip``
     - 1
     - 14,000 of its own (21,900 at the first synthesis)
     - two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (cell memory), one
       ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (f-theta table)
   * - partition
     - ``ledge_band``
     - 4 (``u_band0`` to ``u_band3``, west to east)
     - 17,000 each (22,500 at the first synthesis)
     - four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (bitmap)

The requirements estimate 17,000 cells a partition, 14,000 at the top and
82,000 in all. Synthesized, the partition has 22,408 cells and the top 24,698
of its own, 114,330 in all with four partitions and 19 macros (signoff's size
check on partition pass 18 and top pass 17). As routed, with scan, the clock
trees, repair, decap and spare cells, the partition holds 37,117 cells and the
top 40,380 of its own, 188,848 in all (``make check-final`` on the same
passes). The partition
is hardened once and placed four times in the same orientation, and it carries
no band index. Its one parameter is ``RASTERIZERS`` (1 to 3), which is 1: the
first synthesis gave 22,502 cells with one rasterizer, about 24,900 with two and
27,814 with three, and one comes nearest to the planned 17,000. Every
SRAM, clock gate and synchronizer sits behind a wrapper: ``sram_512x64`` and
``sram_512x32`` hold the kit macro as ``u_macro`` with ``A_DLY`` tied to 1,
``clock_gate`` holds ``sg13g2_slgcp_1`` as ``u_cell``, and ``sync_2ff`` holds
the two flops ``stage1`` and ``stage2``.

Data flow
~~~~~~~~~

Stream beats enter ``u_axis_in`` and reach ``u_expander``, which assembles
128-bit records, writes LOAD payloads into the cell memory and walks cells for
REF records. Every rendered trapezoid goes to ``u_band_clip``, which moves its
edges to the tile with a full-width multiply, cuts it into at most four pieces
and sends each piece to its band against that band's credits. A clip output
register beside each partition drives the partition's ``prim_*`` pins.

Inside a partition, ``band_in`` holds the pieces in an 8-entry FIFO and hands
whole pieces to the rasterizers. Each rasterizer walks its piece line by line
and writes masked words of all ones into the render tile of ``bitmap``.
``u_sweep_ctrl`` synchronizes the start-of-scan and the index, counts the
facet, reads the f-theta table and broadcasts the pitch step, the sweep strobe
and the swap strobe through a register beside each partition. In each
partition the 16 beams accumulate the step from their start offsets, and
``gather`` refills each beam's 128-bit window from the print tile and selects
one bit a cycle for ``mod_out``.

Configuration enters on ``clk_fab`` through ``u_ahb_regs`` and reaches the core
registers, the f-theta table and the partitions' offset registers through a
request and acknowledge handshake. ``u_jtag_tap`` starts memory BIST and reads
its result, and ``u_mbist_ctrl`` runs the top's macros and collects the
partitions' results.

.. list-table:: Top units
   :header-rows: 1

   * - Instance
     - Clock
     - Function
   * - ``u_axis_in``
     - ``clk_core``
     - skid buffer on ``s_axis_*``, ``s_axis_tready`` low in reset
   * - ``u_expander``
     - ``clk_core``
     - record assembly, LOAD, cell walks with a 4-level stack of return
       address and offset, end of tile; holds ``u_cell_lo`` and ``u_cell_hi``
   * - ``u_band_clip``
     - ``clk_core``
     - clipping to lines 0 to 63, one band unit per band moving edges by at
       most 48 more lines, pieces and credits (8 a band)
   * - ``u_sweep_ctrl``
     - ``clk_core``
     - start-of-scan and index, facet, sweep count, f-theta reads one
       segment ahead, swap decision, step broadcast; holds ``u_ftheta``
   * - ``u_ahb_regs``
     - ``clk_fab``
     - AHB-Lite slave, fabric registers, fabric end of the handshake,
       ``irq``
   * - ``u_jtag_tap``
     - ``jtag_tck``
     - IEEE 1149.1 TAP with ``IDCODE``, ``BYPASS``, ``MBIST_CTRL`` and
       ``MBIST_STATUS``
   * - ``u_mbist_ctrl``
     - ``clk_core``
     - March C- on the three top macros, start and result collection for the
       partitions, access guard around ``A_BIST_EN``
   * - ``u_band0`` to ``u_band3``
     - ``clk_core``
     - the partitions

.. list-table:: Partition units
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - ``band_in``
     - 1
     - 8-entry piece FIFO behind the credit interface, ``prim_credit``
       pulses, dispatch of whole pieces to idle rasterizers, ``tile_done``
   * - ``rasterizer``
     - ``RASTERIZERS``
     - edge stepping per line, clamp to pixels 0 to 4,095, masked writes of
       one even and one odd word a cycle
   * - ``bitmap``
     - 1
     - the four macros, tile roles, the 512-cycle clear, the read port for
       refills and prefetch, BIST port muxing
   * - ``gather``
     - 1
     - refill arbiter per print macro, 16 windows of 128 flops in even and
       odd halves (each half clock-gated), tile mux, two select stages,
       output register
   * - ``beam``
     - 16
     - 24-bit position (signed 14.10 pixels), one-cycle add and refill
       compare, prefetch at the swap, zero outside pixels 0 to 4,095
   * - ``band_cfg``
     - 1
     - 16 shadow and 16 active start offsets over ``cfg_*``
   * - ``band_mbist``
     - 1
     - March C- on the four bitmap macros

.. list-table:: Macros
   :header-rows: 1

   * - Instance
     - Kit macro
     - Contents
   * - ``u_expander/u_cell_lo/u_macro``, ``u_expander/u_cell_hi/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - cell memory, low and high 64 bits of a 128-bit record
   * - ``u_sweep_ctrl/u_ftheta/u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - f-theta table, 16 facets by 32 segments
   * - ``u_bitmap/u_sram_nw/u_macro``, ``u_bitmap/u_sram_ne/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - tile A, even and odd words
   * - ``u_bitmap/u_sram_sw/u_macro``, ``u_bitmap/u_sram_se/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - tile B, even and odd words

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period in func and mbist
     - Period in shift
     - Logic
   * - ``clk_core``
     - ``clk_core``
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
     - datapath at both levels, memory BIST
   * - ``clk_fab``
     - ``clk_fab``
     - 12.5 ns (80 MHz)
     - 40 ns (25 MHz)
     - AHB-Lite slave and its registers
   * - ``jtag_tck``
     - ``jtag_tck``
     - 50 ns (20 MHz)
     - 50 ns
     - TAP

The three clocks are asynchronous to each other and none is divided. Setup
uncertainty is 0.25 ns and hold uncertainty 0.05 ns in every mode, and a 5%
on-chip variation derate applies to cells and nets, early and late.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Reaches
   * - ``rst_core_n``
     - asynchronous
     - two-flop synchronizer on ``clk_core`` in the top
     - top core logic, and each partition through one register beside it,
       equal in depth for all four, timed at the partition as an input
   * - ``rst_fab_n``
     - asynchronous
     - two-flop synchronizer on ``clk_fab``
     - AHB slave, fabric end of the handshake, ``irq``
   * - ``jtag_trst_n``
     - asynchronous
     - two-flop synchronizer on ``jtag_tck``
     - TAP and the ``MBIST_CTRL`` start level

Each partition registers ``rst_core_n`` next to its pin and ORs it with
``test_mode`` before it drives any asynchronous reset, so that no reset
releases asynchronously in test mode. The in-reset state of each domain
reaches the other domains as a synchronized level, and a handshake end whose
partner is in reset clears itself synchronously. Held data of a handshake has
no reset. The specification, section Resets, gives what each reset alone
clears and leaves.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Case analysis
     - Timed paths
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0, BIST port select off
     - functional paths at speed, which are also the launch-off-capture
       paths
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - scan shift at 25 MHz on ``clk_core`` and ``clk_fab``
   * - ``mbist``
     - ``scan_en`` = 0, ``test_mode`` = 0, BIST port select on
     - BIST engines to the macro BIST ports at 120 MHz

The BIST port select is the set of registers that drive the macros'
``A_BIST_EN`` pins, found by query in the constraints.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a landscape rectangle of 1.6:1 at 56% utilization, where
utilization counts standard cells, decap and macros over the core area. The
outline is fixed at RTL freeze from the first full pass. Until then it follows
from the planning estimate, and the measured cell area of that pass goes into
the same formula:

.. math::

   A_{core} = \frac{1.04\,A_{cells} + 4\,A_{macro}}{0.56}, \qquad
   H = \sqrt{A_{core} / 1.6}, \qquad W = 1.6\,H

Here ``A_cells`` is the standard-cell area without decap, with every flop
counted at the area of its scan equivalent, and the factor 1.04 adds the 4%
decap. ``A_macro`` is 784.48 by 191.34 um, 150,102.4 um2.

.. list-table:: Partition outline from the planning estimate
   :header-rows: 1

   * - Item
     - Count
     - Area each
     - Area
   * - scan flops *(estimate)*
     - 4,600
     - 63.5 um2 (``sg13g2_sdfrbpq_1``)
     - 292,100 um2
   * - other cells *(estimate)*
     - 12,400
     - about 11 um2
     - 136,400 um2
   * - decap, 4% of the cells
     -
     -
     - 17,140 um2
   * - standard cells with decap
     -
     -
     - 445,640 um2
   * - bitmap macros
     - 4
     - 150,102.4 um2
     - 600,410 um2
   * - core at 56%
     -
     -
     - 1,867,950 um2
   * - core height and width
     -
     -
     - 1,080.5 by 1,728.8 um

The first placement put the measured synthesis area into the same formula:
422,746 um2 of cells without ABC buffers, 87,251 um2 more for the 6,011 scan
flip-flops and 4% decap give 530,397 um2 of logic, and with the macros a core
of 2,019,297 um2, or 1,797.6 by 1,126.4 um (1.596:1 after rounding to whole
rows). Repair raised the placed utilization to 58.3%, and on that outline
the first full pass measured, after the clock tree, hold repair, decap and
global route, 706,041 um2 of standard cells and 31,770 um2 of decap (4.50%),
737,811 um2 in all, which filled the core to 66.1%.

At RTL freeze the outline is fixed from that measured area, with decap
already counted, so the factor 1.04 drops out:

.. math::

   A_{core} = \frac{737{,}811 + 600{,}410}{0.56} = 2{,}389{,}680\ \mathrm{um^2},
   \qquad H = 1{,}222.1\ \mathrm{um}, \qquad W = 1{,}955.4\ \mathrm{um}

.. list-table:: Partition outline at RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - core width
     - 1,953.60 um (4,070 sites)
   * - core height
     - 1,220.94 um (323 rows)
   * - core area
     - 2,385,228 um2, 56.1% full at the measured area, 1.600:1
   * - die width and height
     - 1,972.80 by 1,236.06 um (margins of 9.6 um east and west, 7.56 um north and south)
   * - die area
     - 2,438,499 um2

The RTL is frozen with this outline: partition die 1,972.80 by 1,236.06 um,
2,438,499 um2 (core 1,953.60 by 1,220.94 um, 1.600:1, 56.1% at the measured
area). Two RTL changes came with the first full pass, each from a report: the
SRAM wrappers' simulation checks wait for their history (gate-level runs from
a random state stopped at the first clock edge; the netlist is unchanged),
and ``mbist_ctrl`` keeps 20 copies of the BIST data bit (one register across
the north strip missed setup by 0.53 ns after the top's clock tree). A later
RTL change needs a reason from a report, a review or a failing test.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``band_clip`` sums each band's edge move with the move to t0 in stage c,
       with the move decoded a stage earlier, so stage d holds only the
       end-of-tile select (latency and credits unchanged)
     - the top's signoff run missed setup by 3.457 ns from stage d's adders to
       the band-side piece registers up to 4 mm away
   * - ``band_cfg`` keeps its clock gates open during reset
     - the top's gate-level runs from random start states read non-zero OFFSET
       registers after reset, because a band reset register that starts low
       gives no falling edge and those registers are clocked only through the
       gates
   * - the simulation checks in ``beam``, ``bitmap``, ``band_in``,
       ``rasterizer`` and ``band_clip`` begin two clock edges after reset is
       seen (no netlist change)
     - the same runs stopped in those checks before reset had acted
   * - ``band_clip`` registers each band's edges as carry-save pairs in
       stage c and runs the carry trees in stage d (latency, credits and
       outputs unchanged)
     - the top's routed pass 3 missed setup by 1.018 ns at slow in its own
       extraction from ``b_r_t0`` through stage c's carry tree to ``c_xr``,
       which lay 2.6 mm apart
   * - ``band_clip`` registers its stall from the next values of its terms
       (outputs unchanged cycle for cycle)
     - the top's signoff run of pass 3 missed setup by 1.16 ns from the
       credit registers through the stall to the enables of the clip's
       registers and the band-side piece registers
   * - ``ledge_rip`` has a seventh ``clk_core`` chain of its own, on
       ``scan_in``/``scan_out`` [55] (no logic change; the port is tied low
       until the flow stitches it)
     - ``make check-final`` on the routed top of pass 5 found its six core
       chains at 611 or 612 flops against about 600, after the clip's
       carry-save pairs and registered stall added about 300 flops
   * - ``mbist_ctrl`` registers the compare of each memory (cell_lo,
       cell_hi, f-theta) beside its capture flops, and ``fail_top`` takes
       their OR a cycle later (the fail flag comes one cycle later, still
       before the done flag; results unchanged)
     - the flat timing run of top pass 11 missed setup by 0.105 ns at slow
       from ``expected[2]`` through the single compare of 160 bits across
       about 2,100 um of the north strip to ``fail_top``, after an ECO with
       more rounds, one with buffering and a late clock on ``fail_top``
       had each left it failing

The first full pass's outline filled to 58.0% once routed (pass 6): repair
buffers for long wires and hold, decap at 4.4% and port diodes came to
782,039 um2 of cells, 44,228 um2 more than the area it was sized from. The
outline is therefore taken again from that routed area, by the same formula:

.. math::

   A_{core} = \frac{782{,}039 + 600{,}410}{0.56} = 2{,}468{,}659\ \mathrm{um^2},
   \qquad H = 1{,}242.1\ \mathrm{um}, \qquad W = 1{,}987.4\ \mathrm{um}

.. list-table:: Partition outline from the routed pass 6
   :header-rows: 1

   * - Item
     - Value
   * - core width
     - 1,989.60 um (4,145 sites)
   * - core height
     - 1,243.62 um (329 rows)
   * - core area
     - 2,474,307 um2, 55.9% full at pass 6's routed area, 1.600:1
   * - die width and height
     - 2,008.80 by 1,258.74 um (margins as above)
   * - die area
     - 2,528,557 um2

The flow takes this outline from ``fixed_core`` in the partition's settings.
The specification holds the frozen outline as a goal of at most 2,530,000 um2
of die area, which sign-off measures on the partition.
The gap between the north macros grows to 420.6 um. The top's die follows from
the partition's abstract, four partitions and three 40 um channels.

From the planning estimate alone, the core would be about 1,730 by 1,080 um
*(estimate)*, rounded in the
floorplan to whole sites (0.48 um) and rows (3.78 um). Margins of 9.6 um east
and west and 7.56 um north and south make the partition outline about 1,748
by 1,096 um. Without the macros the
logic area is about 1,267,500 um2, which the standard cells fill to about 35%
*(estimate)*. The 56% figure is set by the macros.

Macro placement
~~~~~~~~~~~~~~~

``u_sram_nw`` and ``u_sram_ne`` sit in the north corners with their pins facing
south (R0), ``u_sram_sw`` and ``u_sram_se`` in the south corners facing north
(MX). Two macros side by side take 2 x 784.48 = 1,568.96 um of the width and
two stacked take 2 x 191.34 = 382.68 um of the height, which leaves:

* a central band of 1,220.94 - 382.68 = 838.26 um between the macro edges,
  818.26 um inside the 10 um macro halos (697.8 um on the planning outline);
* a gap of 1,953.60 - 1,568.96 = 384.64 um between ``nw`` and ``ne`` and between
  ``sw`` and ``se``, 364.64 um inside the halos (159.8 um on the planning
  outline).

The gaps are the only way into and out of the band below Metal5, because the
macros block Metal1 to Metal4. Inputs enter through the north gap and
``mod_out`` leaves through the south gap.

The band holds the logic in the order of the data flow. Even-word bit columns
run from the ``A_DOUT`` pins of ``nw`` to those of ``sw``, and odd-word columns
from ``ne`` to ``se``. R0 and MX keep each bit's pin at the same x in both
macros of a column. A column is about 12 um wide (784.48 um over 64 bits) and
holds the capture flop at each macro's pin, the tile mux and the 16 window bits
of that bit position, 18 flops in all. The 128 columns hold 2,304 flops, about
146,000 um2 *(estimate)*. The input registers sit in the north gap next to
their pins. ``band_in``, ``band_cfg``, the rasterizers and the write-port
registers sit near the centre of the band. The beams and the select stages sit
toward the south gap, and the output registers in it.

Partition pins
~~~~~~~~~~~~~~

.. list-table:: Partition pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - north
     - ``clk_core``, ``rst_core_n``, ``prim_valid``, ``prim_data`` (134),
       ``prim_credit``, ``step_pitch`` (12), ``step_sweep``, ``step_swap``,
       ``cfg_valid``, ``cfg_write``, ``cfg_addr`` (4), ``cfg_wdata`` (24),
       ``cfg_rdata`` (24), ``tile_done``, ``bist_en``, ``bist_done``,
       ``bist_fail``, ``scan_en``, ``test_mode``, ``scan_in`` (12),
       ``scan_out`` (12)
     - 236
   * - south
     - ``mod_out`` (16)
     - 16
   * - east, west
     - none
     - 0

The 236 north pins must fit the north gap, not the 1,730 um edge. On the
vertical layers Metal2 and Metal4 (0.48 um pitch), with a pin on every second
track of each, they take 118 x 0.96 = 113 um of the 140 um gap. The 16
``mod_out`` pins take about 8 um of the south gap.

Each input but ``clk_core`` has a port buffer of its own beside the pin
(``sg13g2_buf_4``), and its net from the pin carries only that buffer and
antenna diodes: the flow sets it ``dont_touch`` from placement on, so the
delay that hold repair adds goes behind the buffer. The partition's abstract
has no gate areas, so the top's wire into a pin is judged only on the top's
GDS, where the gate that it loads is the first gate on the partition's net.
Up to top pass 13 that was often a hold delay cell (``sg13g2_dlygate4sd3_1``,
0.109 um2 of gate in its LEF), and the kit's antenna deck in its strict form
(a diode counts only from the metal where it joins the gate) found three of
them at ratios of 330 to 387 against 200, where the top's wire reached
``u_band1``. The buffer's gate is 0.315 um2, 2.9 times the delay cell's,
and the buffer's output protects the delay cells behind it: on top pass 14
the strict deck marks no gate at a partition input, and none anywhere over
220. Two
earlier attempts left the delay cells on the net and added diodes beside
them; legalised in the full input gap, the diodes stood 25 to 55 um away and
joined the net above Metal3.

Top floorplan
~~~~~~~~~~~~~

The four partitions stand in a row along the south edge, ``u_band0`` to the
west, with 40 um channels between them. Four partition outlines of
about 1,748 um and three channels take 4 x 1,748 + 3 x 40 = 7,112 um. With
about 44 um at each of the east and west edges for the supply taps and the
straps that join them, the die is about 7,200 um wide *(estimate)*. On the
frozen partition outline (2,008.80 by 1,258.74 um) the core is
4 x 2,008.80 + 3 x 40 = 8,155.20 um wide, and the die, with 9.6 um margins,
8,174.40 um.

A strip along the north edge, about 550 um tall, holds the top's macros and
logic. The macro row, 191.34 um tall, holds the cell memory (``u_cell_lo`` and
``u_cell_hi`` side by side, 1,569 um) west of the centre and the f-theta table
(416.64 um) east of it, all with their pins facing south. Below the macros a
logic band of about 320 um holds the top's 14,000 cells *(estimate)*, and a 40
um channel separates it from the partitions. The die is then about 7,200 by
1,650 um *(estimate)*. On the frozen partition outline, with a logic band of
250 um and the output strip below, the core is 1,772.82 um tall and the die
8,174.40 by 1,787.94 um.

Each band's clip output register and broadcast register are placed beside that
partition's north gap, where every partition input comes from a register a
short wire away. Each ``mod_out`` bit passes from the partition's output
register through one buffer of the top's own, in the output strip under the
partitions, to the top's south pin.

Output strip
~~~~~~~~~~~~

A block's output port is driven by a buffer of its own level. The partitions
stand on the south edge, so the top has a strip of rows between the core's
south edge, 7.56 um above the die's, and the partitions, just deep enough for
one ``sg13g2_buf_2`` (2.40 by 3.78 um) per ``mod_out`` bit. Each buffer stands
over its partition pin, so that the partition pin and the top's port both lie
within the buffer's width, and the port sits straight under the buffer on the
die edge. The partition's pin placer spreads its 16 ``mod_out`` pins over
about 110 um of the south gap (x = 997.8 to 1,108.4 um in the partition), and
at most three of them lie within one buffer width, two of them a single track
(0.48 um) apart. Two rows of buffers are then enough when the buffers of close
pins are packed towards the west, each still over its pin. Pins packed at
0.48 um would put five pins under one buffer width and need four rows, so the
floorplan places the buffers, fixed and ``dont_touch``, and stops with an
error when a pin cannot be covered.

Logic is kept out of the strip by placement blockages, which leave a window
of 40 um on either side of each partition's buffers. The nearest channel is
about 900 um from a partition's south gap, so each window holds a spare group
of its own, within reach of its 16 buffers.

The partitions' halo of 10 um comes on top of the buffer rows. The top's
TopMetal1 straps end about 13 um short of a partition, so the rail of the row
next to the halo gets no via there. That row holds fixed decap, as the lowest
row above the partitions does, and the strip is three rows and the halo,
3 x 3.78 + 10 = 21.34 um, rounded up to 22.68 um (six rows). The die grows by
the same height. The strip's TopMetal1 straps are too short to reach the wide
TopMetal2 straps over the partitions, so a thin TopMetal2 pair (3 um each,
2 um apart) runs along the strip and joins them. The wide straps start 8 um
higher than before, to keep their 5 um spacing from the pair.

The pair itself reaches the wide straps only in the three channels, and
pdngen ends each channel's TopMetal1 straps at the rows beside the
partitions' halo, above the pair. On pass 8 the strip's ``VDD`` therefore
reached the grid through Metal1 rails across the channels, and sign-off's
drop was 17.4 mV (1.45%) at the strip buffers of ``u_band3``, against the
top's share of 1.0%. The pdn stage now carries each channel's TopMetal1
straps of each rail down to that rail's thin strap, at least 5 um wide and
joined to it by a TopVia2 array (``strip_bridges`` in the top's pdn script),
and stops with an error where a bridge would come within 2 um of the other
rail's straps or of its vias' TopMetal1. Sign-off's drop script, run on pass 8's routed database with
the six bridges added, read ``VDD`` 0.75% and ``VSS`` 0.73%, at the same
power as the pass 8 run; top pass 9, built with them, measured 0.76% and
0.74% in its signoff run.

The buffer adds to the ``mod_out`` path. Of the 8.333 ns cycle the
specification's 3.3 ns lie outside the top and 0.25 ns are setup
uncertainty. The top counts its port budgets from the mean clock arrival at
its own registers (Port budgets), so the top's clock tree delay to a
partition's clock pin counts only by its difference from that mean. The
partition's own part, from its clock pin through its output register to its
pin, is at most 3.3 ns, which leaves 8.333 - 3.3 - 0.25 - 3.3 = 1.48 ns for
the top's wire and buffer and for the partitions' clock arriving later than
the top's registers. Each buffer is about 20 um of wire from the partition pin
and 8 um from the port, and an ``sg13g2_buf_2`` into the 20 fF port load takes
about 0.2 ns at the slow corner *(estimate)*. The tree balances the partition
clock pins against the top's own registers, and sign-off measures the
remaining slack on every ``mod_out`` port.

.. list-table:: Top pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - north
     - ``clk_core``, ``clk_fab``, ``rst_core_n``, ``rst_fab_n`` (4),
       ``s_axis_*`` (67), ``ahb_*`` (97), ``irq``, ``jtag_*`` (6),
       ``sos_in``, ``index_in``, ``scan_en``, ``test_mode``, ``scan_in`` (56),
       ``scan_out`` (56)
     - 291
   * - south
     - ``mod_out`` (64), 16 under each partition's own ``mod_out`` pins
     - 64
   * - east, west
     - supply taps only
     - 0

The stream pins lie between the cell memory and the f-theta table, where 67
pins need about 32 um at 0.96 um on two layers. The AHB and JTAG pins lie
further east. Of the 7,200 um north edge the macros cover about 1,990 um, so
the 291 pins have about 5,200 um. On the south edge each partition's 16 bits
lie under its south gap, each under its own output buffer.

Compact top outline
~~~~~~~~~~~~~~~~~~~

Release 1.0's top (the tall outline) is 8,174.40 by 1,787.94 um, 14,615,337
um2. Its width is set by the four partitions in a row. Above them, the 40 um
channel, a 250 um logic band and the macro row with its halo make a north
strip of 451 um, of which the top's own cells (0.646 mm2 routed, without fill,
decap, diodes and tie cells) use about a quarter. The compact outline keeps the
partitions, their pins, the output strip, the channels, the pin sides and the
RTL, and shortens only that strip. It is built with ``OUTLINE=compact`` into
its own folder and judged by its own sign-off configuration, whose goal is a
die of at most 13,200,000 um2 after rounding to whole rows. Release 1.0's
outline stays the default (``OUTLINE=tall``).

No top macro stands over a partition's north gap (x = 794.08 to 1,214.72 um in
the partition). The cell memory pair (2 x 784.48 um, 20 um apart, 1,608.96 um
with halos) is centred between the gaps of ``u_band1`` and ``u_band2``, where
1,628.16 um are free. The f-theta table stands between the gaps of
``u_band2`` and ``u_band3``, east of band unit 2's region.

The top's logic is placed in the macro row beside the macros and in a band of
rows under them. Global placement takes five regions, whose members are found
in the netlist (``flow/ledge_rip/regions.tcl``):

.. list-table:: Placement regions of the compact top
   :header-rows: 1

   * - Region
     - Members
     - Place
   * - ``unit0`` to ``unit3``
     - the registers from the clip's stage-c pair registers to the band's
       inputs that drive only that band and each other, the registers that
       take a band output, and every gate that drives only them
     - the macro row, 640 um wide, centred over the gap of ``u_band0`` and
       ``u_band3``, and against the cell memory's halo over the gaps of
       ``u_band1`` and ``u_band2``
   * - ``centre``
     - the expander, the stream buffer, the cell memory capture registers,
       the memory BIST's controller and every clip register that no unit
       holds (stages a and b, the shared registers of stage c, the stall and
       the credits), and every gate that drives only them and the macros
     - the rows under the macros, 4.2 mm long, centred on the cell memory

A band unit thus holds its band's carry-save add, carry tree, piece register
and broadcast, configuration and step registers, so the long wire to
``u_band0`` and ``u_band3`` falls on the stage from the clip's stage-b
registers to the carry-save add (review rows C1 and C2).

Each region is a rectangle clear of the macros and their halos, because the
placer reads a region as one rectangle and sees no macro inside it (it put
centre cells over the cell memory when the centre reached around it). The
regions steer global placement alone. They are taken out when it ends, so that
legalization, repair buffers, spare groups and the clock tree may use their
rows. With the regions in, the repair inside timing-driven global placement
stopped on nets whose loads span regions (RSZ-2008), so nets of 100 loads or
more are held from it and buffered by the placement stage, and legalization
reaches 960 um along the rows, since the band under the cell memory has
macros above it and partitions below.

The contents of each region, measured on release 1.0's routed top (top pass
16), and the rows that hold them at release 1.0's placement density of 0.60:

.. list-table:: Region contents and size
   :header-rows: 1

   * - Region
     - Routed area (um2)
     - Rows at 0.60 (um2)
     - Rows given (um2)
   * - ``centre``
     - 202,785
     - 337,975
     - 445,956 (4,200 by 106.18 um)
   * - ``unit0``
     - 63,029
     - 105,048
     - 128,858 (640 by 201.34 um)
   * - ``unit1``
     - 53,596
     - 89,327
     - 128,858
   * - ``unit2``
     - 56,281
     - 93,802
     - 128,858
   * - ``unit3``
     - 67,029
     - 111,715
     - 128,858

The placer counts the die's fixed decap rows (55,793 um2) against every
region and pads each cell by a site on both sides, and it raises a region's
density above 0.60 where its members do not fit that way. The rows given
include that allowance. The macro row is 201.34 um deep over the gaps, and the
band's depth sets the rows under the macros. A band of 75 um (106.18 um of
rows between the partitions' halo and the macros' halo) holds the centre in
4.2 mm of the 8.16 mm core, and the die after rounding to whole rows is

    22.68 + ceil((1,258.74 + 40 + 75 + 191.34 + 10) / 3.78) x 3.78
    = 22.68 + 417 x 3.78 = 1,598.94 um of core,

1,614.06 um with the margins, and 8,174.40 x 1,614.06 = 13,193,972 um2, 9.7%
below release 1.0. The target allows a band of at most 76.18 um (417 rows).

The power grid is the same design on the shorter die: TopMetal2 straps at an
80 um pitch across the die, three taps per rail on each of the east and west
edges at the lowest, middle and highest strap (``VDD`` at y = 75.56, 795.56
and 1,595.56 um, ``VSS`` at 35.56, 755.56 and 1,555.56 um). Each rail has
20 straps in place of 22. Scaled from release 1.0's 0.74%, the drop should be
about 0.85% against the top's 1.0%, and about 1.11% summed with the
partition's at 1.25 times peak power against 2% *(estimate)*.
Pins keep the tall outline's rules, read from the macros' places: the stream
pins lie between the cell memory and the f-theta table, over band unit 2, the
AHB and JTAG pins east of the table, and the rest west of the cell memory.
Spare groups, decap rows above the partitions and density follow from the
same scripts on the new outline. The staggered grid reaches every cell within
150 um with about 100 groups, about 0.9% of the compact top's placed cells, so
its share window is 0.85% to 1.15%.

The clip's stall register enables every clip register in one stage, and the
units of bands 0 and 3 stand about 3 mm from the centre (design review, row
C5). Before global placement the compact flow therefore copies the stall
register, and each gate that it drives, once for each band unit, and moves
the loads inside each unit onto its copies. The copies take the stall's own
inputs, so the distance falls on the stall's inputs, a stage of little logic.
Each band's first line and line count come from the stage-b registers
``b_t0``, ``b_end``, ``b_eot`` and ``b_visible``, which the shared
``c_covered`` reads too. Each unit therefore also takes a copy of those
registers and of every gate between them and the unit, found in the netlist
as the gates in the registers' fan-out that drive the unit's cells; the
unit's cells read the copies, and originals left without loads are removed.

The outline is not closed. Its best placed trial (``runs/compact-trials.rst``,
trial 11) misses setup by 0.173 ns at placement and by 1.177 ns after the
clock tree, where legalization of the tree stage's repair moves cells up to
146 um along the 28 rows under the macros. Global route of that tree
overflows (132,480 in total after 10 extra iterations), nearly all of it
between x = 2.5 and 6.0 mm, most of it spilled over the partitions: the rows
under the cell memory and the f-theta table do not carry the centre's
horizontal wiring (design review, row C4). The band's depth was derived from
the cells' area alone, and the target leaves no room for another row. A band
of 150 um, above the target, still overflowed (22,486, around the cell
memory, x = 3.0 to 5.0 mm). On trial 11, 908 nets of the north strip cross
the cell memory's middle, where the band and Metal5 over the macros give
about 800 horizontal tracks *(estimate)*, and a split that put the clip's
front east of the cell memory overflowed more (317,449). Closing the outline
thus needs less wiring along the cell memory's span, or the centre's logic given room elsewhere (for example
the macro row west of the cell memory), rather than a deeper band.

Power grid
----------

Each partition has Metal1 rails along the rows, Metal5 straps across the
macros' Metal4 supply pins (``VDD``, ``VDDARRAY`` and ``VSS``) and across the
logic, and TopMetal1 straps, which are the partition's supply pins. Every
macro's ``VDDARRAY`` joins ``VDD``. The top adds its own rails and straps in
the north strip and TopMetal2 straps across the whole die, joined to the
partitions' TopMetal1 by TopVia2. Supply enters through three taps per rail on
each of the east and west edges on TopMetal2, and sign-off takes these six taps
as the sources of each rail.

IR-drop budget
~~~~~~~~~~~~~~

The specification's limit is a static drop of 2% per rail at 1.25 times the
peak-workload power. Static drop scales with current, and at the peak workload
it is 2% / 1.25 = 1.6%. The drops of the two levels add along the path from a
tap to a cell, so the limit is shared out:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak power
     - At 1.20 V
   * - top grid, taps to partition pins
     - 1.0%
     - 12.0 mV
   * - partition grid, pins to cells
     - 0.6%
     - 7.2 mV
   * - sum
     - 1.6%
     - 19.2 mV

Sign-off measures each level's drop at the power of the workload run's peak
window against that level's share.

Peak power
~~~~~~~~~~

The first estimate of peak power is 250 mW, of which each partition takes about
45 mW *(estimate)*. The SRAM part follows from the kit's Liberty at the
typical corner (1.20 V, 25 C), where the clock-pin energy of
``RM_IHPSG13_1P_512x64_c2_bm_bist`` is 80.0 pJ for a write and 68.9 pJ for a
read (42.3 and 36.0 pJ for ``RM_IHPSG13_1P_512x32_c2_bm_bist``), and from the
access rates of the peak workload:

.. list-table::
   :header-rows: 1

   * - Item
     - Rate at peak
     - Power
   * - render writes in a partition
     - 2 a cycle
     - 2 x 80.0 pJ x 120 MHz = 19.2 mW
   * - refill reads in a partition
     - 16 beams at 1.0 pixel a cycle, one word each 64 cycles
     - 0.25 x 68.9 pJ x 120 MHz = 2.1 mW
   * - cell memory reads during a walk
     - at most one record a cycle on both macros
     - at most 2 x 68.9 pJ x 120 MHz = 16.5 mW
   * - f-theta reads
     - one each 128 cycles
     - 0.03 mW

Four partitions spend about 85 mW in their macros and the top at most 17 mW.
SRAM accesses are therefore a third to two fifths of the 250 mW *(estimate)*.
The logic and clock tree of a partition take the remaining 24 mW of its 45 mW
*(estimate)*. An idle macro draws no access energy with ``A_MEN`` low, and
every wrapper keeps ``A_MEN`` low when it has no access.

Top grid width
~~~~~~~~~~~~~~

The TopMetal2 straps run east to west and are fed from both ends. For a
current ``I`` drawn evenly along a strap set of length ``L`` and total width
``W``, fed at both ends, the largest drop is at the middle:

.. math::

   V = \frac{\rho\,I\,L}{8\,W}

With 250 mW at 1.20 V (``I`` = 208 mA), ``L`` = 8,174 um (the die width on
the frozen partition outline) and TopMetal2 at 0.0145 ohm per square, the
12.0 mV share needs ``W`` of at least 258 um per rail, summed over its
straps, about 14% of the die height for each rail *(estimate)*. The straps
must be wider than this minimum, because the taps are points and the vias add
resistance. Each rail has 22 straps of 26 um across the die, 572 um in all.

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

Decap is at least 4% of each partition's standard-cell area, 17,140 um2 in the
estimate above (about 1,350 ``sg13g2_decap_8`` cells), and is placed before
detailed routing.

Spare groups sit on a staggered grid fitted to the logic areas: rows 140 um
apart, groups 280 um apart in a row, alternate rows offset by 140 um. The
group points are then the points (140 a, 140 b) with a + b even, and every
point of the plane lies within 140 um (Manhattan) of one of them. The point
midway between two groups of a row, for example, is 140 um from both and from
the groups of the rows above and below. The largest distance from a cell to a
group is therefore 140 um in open logic area, within the 150 um limit. A grid
point inside a macro's keep-out moves to its nearest free edge, and one over a
partition is dropped, since the partition holds its own groups. Logic that the
grid leaves out of reach, and repair buffers placed later, get a group of
their own. Decap and fill cells need no spare.

Each group covers 2 x 140 x 140 = 39,200 um2 of open logic area. A region
narrower than the grid needs more: a band of height ``h`` takes ceil(h / 140)
rows of groups across its width, one every 280 um, and a strip or channel of
length ``L`` one group per 300 um. The share of cells that the reach needs
therefore differs by level:

.. list-table:: Spare share needed for the 150 um reach
   :header-rows: 1

   * - Level
     - Logic areas
     - Groups the reach needs
     - Cells
     - Share in groups of four
   * - partition
     - core of 2,474,307 um2 less four macros with their halos, 1,794,000
       um2, in one piece around the macros
     - 46 over the area and about 25 along the macros' edges and the two
       gaps, about 71 (pass 9 placed 68)
     - 36,414 (pass 8)
     - 0.8%
   * - top
     - the north band, 8,155 um wide and 481 um from the partitions' halo to
       the core's edge, whose north edge holds the port buffers; three
       channels of 1,279 um; the buffers of the output strip
     - 4 rows of 29 over the north band, 4 in each channel below the north
       band's reach and one beside each partition's buffers, about 132
       (pass 8 placed 134)
     - about 40,500 (pass 7 and the 64 output buffers)
     - 1.3%

The specification asks for spare groups at about 1% of the cells, with every
cell within reach. The target is the larger of 1% and the share that the
reach needs, held by the floorplan check within 0.15 points of it: 0.85% to
1.15% in the partition and 1.18% to 1.48% at the top. The partition's groups
hold a fifth gate (``sg13g2_a21oi_1``), which brings them from 0.8% to about
1.0% (0.93% on pass 9). The top keeps groups of four. Spare cells stay off the scan chains, and
the floorplan check measures the share and the largest distance to a group on
the placed and routed design.

Fill and density
~~~~~~~~~~~~~~~~

Density is judged on the top's GDS with fill, on every layer and over the
whole die, partitions included. The kit's density rules are global and reach
TopMetal2, which the partition does not draw, since its top layer is
TopMetal1. Over a partition the top's own TopMetal2 straps and fill make up
that layer, so the partition's own sign-off run leaves density out, as the
specification's partition limits do, and the top's run checks it with the
partitions in place.

Test
----

Scan
~~~~

Scan is mux-D with launch-off-capture ("Launch and Capture in Scan Testing:
from Principles to Timing Configuration", section 2.2). After a shift at 25 MHz
with ``scan_en`` at 1, ``scan_en`` falls and settles before the first capture
pulse. That pulse launches the transition from the functional inputs, and the
second pulse, one functional period later, captures it. Because the launch edge
is a capture edge, ``scan_en`` never has to switch at speed, and the ``func``
mode timing covers every launch-to-capture path. ``scan_en`` is held static in
timing: case analysis sets it to 0 in ``func`` and ``mbist`` and to 1 in
``shift``, and no mode times it switching (the same article, section 3.2).

``test_mode`` is 1 through shift and capture. It holds every asynchronous reset
inactive, and no reset releases during a capture. Every clock gate takes
``scan_en`` on its test enable (``SCE``) and passes the clock in shift.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops
   * - 0 to 47
     - ``scan_in``/``scan_out`` [12b+c], chain c of band b, through the
       partition's ``scan_in``/``scan_out`` [c]
     - ``clk_core``
     - about 4,600 a partition, about 380 a chain *(estimate)*
   * - 48 to 53, 55
     - ``scan_in``/``scan_out`` [53:48] and [55]
     - ``clk_core``
     - the top's core flops, at most about 600 a chain
   * - 54
     - ``scan_in``/``scan_out`` [54]
     - ``clk_fab``
     - the AHB slave and its registers

Each chain holds one clock domain and at most about 600 flops, and never ends
on a synchronizer's first stage (``stage1`` of a ``sync_2ff``). The TAP flops
and the spare cells stay off the chains. The partition declares its scan ports
in its RTL, where ``scan_out`` is 0, and the flow stitches the chains by
location after placement.

Memory BIST
~~~~~~~~~~~

Memory BIST runs at speed on ``clk_core`` and is started and read through the
TAP (``MBIST_CTRL`` and ``MBIST_STATUS``). Each partition tests its four bitmap
macros and ``u_mbist_ctrl`` tests the top's three, all with March C-. A macro
allows no access in the cycle before and after ``A_BIST_EN`` changes. Every
``A_MEN`` and ``A_BIST_MEN`` is held low from two cycles before each change of
``A_BIST_EN`` until two cycles after it, and every SRAM wrapper asserts this in
simulation. A March C- pass is 10 operations a word, 5,120 operations on a
512-word macro. BIST overwrites the cell memory, the f-theta table and both
tiles, and function resumes only after a core reset and a reload.

Budgets
-------

Render
~~~~~~

In one sweep (4,096 cycles) a partition must clear its render tile and write
750 spans per rasterizer. A span of 128 pixels (two words wide) touches three
words unless it starts on a word boundary, and on average it writes
2 x 1/64 + 3 x 63/64 = 2.98 words. Any two adjacent words are one even and one
odd, and each macro of the render pair takes one write a cycle from either
rasterizer or the clear. The render time is therefore the word writes divided
by the slots the rasterizers can fill, plus the 512-cycle clear, which comes
first.

.. list-table:: Render budget by ``RASTERIZERS``
   :header-rows: 1

   * - ``RASTERIZERS``
     - Spans
     - Word writes
     - Write cycles
     - With the clear
     - Margin to 4,096
     - Measured
   * - 1
     - 750
     - 2,238
     - 1,488 (one pair a cycle, 1.98 cycles a span)
     - 2,000
     - 2,096
     - 2,007 and 2,010
   * - 2
     - 1,500
     - 4,477
     - 2,238 (two slots a cycle)
     - 2,750
     - 1,346
     - 3,135 and 3,128
   * - 3
     - 2,250
     - 6,715
     - 3,357 (two slots a cycle)
     - 3,869
     - 227
     - 4,221 and 4,359, **misses the sweep**

The measured column comes from ``make render-load``
(``scripts/render_load/``), which builds the partition at each ``RASTERIZERS``
value and renders two tiles after a swap at seed 1, each of 750 spans per
rasterizer, 128 pixels wide at random sub-pixel positions, in pieces of 16
lines sent as fast as the credits allow. The figure is the cycles from
``step_swap`` to ``tile_done`` at the partition's pins, clear included. The
ranges below come from ``RENDER_LOAD_RUNS=10000 make render-load``, which
repeats the bench at seeds 1 to 10,000, two tiles a run, with other random
positions at each seed.

With the one rasterizer of this design the rated tile renders in about 2,000
cycles (1,973 to 2,019 over 20,000 tiles), under half a sweep.
``RASTERIZERS`` = 3 does not meet the sweep: 2,250 spans take about 4,100 to
4,450 cycles, up to about 350 more than 4,096, so a partition built with three
rasterizers underruns at its rated load. The 20,000 tiles measured took 4,086
to 4,415 cycles, and every run had a tile over 4,096; the rounded upper figure
allows for positions that those seeds did not draw. Two rasterizers render
1,500 spans in about 3,000 to 3,260 cycles (2,977 to 3,259), inside the sweep
but up to about 510 cycles above the budget.

The budget assumes that every write slot is filled. A rasterizer writes a
three-word span as a pair and then a single word, and takes no new write until
both halves are accepted, so when every waiting write has the same word parity
the other macro's slot stays idle. A copy of the render-load bench with
counters added (not kept) found one slot unused, after the clear, in about 750
of 2,620 cycles with two rasterizers and in 700 to 960 of about 3,800 with
three, and never while a write of the other parity waited.
``FIGURE render_cycles`` of the workload run measures the figure of the built
design at the top.

The rasterizers can only be as fast as their feed. The stream carries one beat
a cycle and two beats a record, and the clipping stage takes one trapezoid a
cycle. Until its clear is done, a band takes little more than the eight pieces
that its credits allow. The stream of a tile therefore runs mostly in the 3,584
cycles after the clear. If every trapezoid comes from the stream, the tile must
arrive in at most about 1,790 records (3,584 cycles at two beats a record), so
each trapezoid must give on average more than 1.7 of the tile's 3,000 spans.
Records walked from the cell memory cost no stream beats. A tile of 750
single-line trapezoids a band would need 6,000 beats and cannot meet the sweep
whatever the rasterizer does. The specification therefore limits a rated tile
to 1,500 stream records.

Stream order
~~~~~~~~~~~~

The rating holds for a tile sent in band-balanced order (the specification,
section Stream throughput): at every point of the stream, the pieces sent so
far to any two bands differ by at most eight. The expander then stalls only on
a band whose eight credits are all out, which is a band with a full FIFO. A
band that has run out of pieces meanwhile has taken at least as many as the
band that holds the expander, because it was sent at least that band's count
less eight. A band therefore waits only when it is ahead, and the tile renders
in about the time of its busiest band. The rated tile has pieces
of the same kind in every band, where equal counts mean equal work.

Ordering by leading x alone does not give this. It feeds all bands together
only when every band's artwork is spread evenly over x. Take a tile whose band
b artwork lies in the b-th quarter of the line (x from 1,024b to 1,024b +
1,023), 750 spans a band, sent by leading x. Every band 0 piece comes before
every band 1 piece, and so on. Each band receives its first piece only after
the band before it has at most nine pieces left (eight in its FIFO, one in the
rasterizer), so the bands render almost one after another:

* band 0: 512 (clear) + 1,488 = 2,000 cycles;
* bands 1 to 3: about 1,488 cycles each more, less the time of the nine
  pieces that overlap (at most about 150 cycles with 16-line pieces);
* the tile: about 6,000 cycles, more than a sweep, so the next sweep
  underruns.

With the artwork split in two halves (bands 0 and 1 left, bands 2 and 3
right) the same order takes about 3,300 cycles with one rasterizer, which
still fits, and about 4,750 with two rasterizers at twice the spans, which does
not. Sent in band-balanced order, any such artwork renders in about 2,000
cycles with one rasterizer.

Refill
~~~~~~

Each beam's window holds two words, an even half and an odd half of 64 bits.
When a beam enters word w it requests word w+1 into the half that held word
w-1. At the largest step of 2.0 pixels a cycle, a beam that has just entered
word w is less than 2 pixels into it and needs at least 32 cycles to reach word
w+1. In the worst case all 16 beams request from the same macro in the same
cycle (equal start offsets). Because a beam's requests alternate between the
even and the odd macro, no more than 16 requests wait on one macro. The last of
them is read within 16 cycles, and the read, the capture flop and the window
load add 3 cycles. The refill takes at most 19 of the 32 cycles, a margin of 13
cycles.

The same figures cover the prefetch at a swap, which reads words W0 and W0+1
of all 16 beams, 16 reads on each macro of the print pair. It ends 19 cycles
after the swap, inside the 32 cycles that the specification requires between a
swap and the start-of-scan that starts the print. Refill reads go to the print
pair and render writes to the other pair, and they never meet on one macro.

First pixel
~~~~~~~~~~~

The first pixel must leave ``mod_out`` at most nine cycles after the
synchronized start-of-scan, in the same cycle in all four partitions.

.. list-table:: First-pixel pipeline
   :header-rows: 1

   * - Stage
     - Where
     - Cycle
   * - synchronizer ``stage1`` samples ``sos_in`` high
     - ``u_sweep_ctrl``
     - S-2
   * - synchronizer ``stage2``
     - ``u_sweep_ctrl``
     - S-1
   * - edge detect, the synchronized start-of-scan
     - ``u_sweep_ctrl``
     - S
   * - broadcast register, ``step_sweep`` at the partition pin
     - top, beside each partition
     - S+1
   * - partition input register
     - partition, next to the pin
     - S+2
   * - position load from the start offset
     - ``beam``
     - S+3
   * - select stage 1 (128 to 8)
     - ``gather``
     - S+4
   * - select stage 2 (8 to 1)
     - ``gather``
     - S+5
   * - output register, pixel 0 on ``mod_out``
     - ``gather``, next to the pin
     - S+6

Pixel 0 appears in cycle S+6, three cycles inside the limit. The swap has
already been made and the first two words of every window fetched, and the
print needs no memory access to start. Every partition gets ``step_sweep``
from its own broadcast register, all four loaded from the same edge detect in
the same cycle. The core reset reaches every partition at the same depth, and
the four pipelines run in step.

SRAM read path
~~~~~~~~~~~~~~

At the slow corner the kit's Liberty gives a clock to ``A_DOUT`` delay of 6.31
to 6.73 ns over its slew and load range, and 7.06 ns for the slowest case with
the 5% late derate.
Of the 8.333 ns cycle, 0.25 ns is setup uncertainty, which leaves about 1.0 ns
for the wire to the capture flop and its setup (about 0.2 ns). Every
``A_DOUT`` bit therefore goes straight into a capture flop placed at its pin,
with no logic between, and muxing and compare come one cycle later. Every
macro input is driven straight from a flop.

Port budgets
~~~~~~~~~~~~

Every partition input and output is registered next to its pin. Each partition
port has an input or output delay of 5.0 ns of the 8.333 ns cycle, and the
partition's own part of a port path (pin to register, or register to pin) is
3.3 ns, 3.1 ns after setup uncertainty. The 5.0 ns outside the partition covers
the top's wire from the broadcast register beside the partition to its pin.
For ``mod_out`` it covers the wire to the top's port and the specification's
3.3 ns outside the top, which leaves 5.0 - 3.3 = 1.7 ns for the top's wire to
the south edge.

.. list-table:: Top port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside (the specification's)
     - Left inside after 0.25 ns uncertainty
   * - ``s_axis_*``
     - ``clk_core``, 8.333 ns
     - 3.7 ns
     - 4.38 ns, port to the skid buffer register
   * - ``mod_out``
     - ``clk_core``, 8.333 ns
     - 3.3 ns
     - 4.78 ns, partition output register to port
   * - ``ahb_*``, ``irq``
     - ``clk_fab``, 12.5 ns
     - 6.2 ns
     - 6.05 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - ``jtag_tck``, 50 ns
     - 20 ns (40%)
     - 29.75 ns
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - ``jtag_tck``, falling edge to rising edge
     - 20 ns (40%)
     - 25 - 20 - 0.25 = 4.75 ns
   * - ``scan_*``, ``test_mode`` in shift
     - 40 ns
     - 16 ns (40%)
     - 23.75 ns
   * - ``sos_in``, ``index_in``, ``rst_core_n``, ``rst_fab_n``
     - asynchronous
     - none
     - wire to the synchronizer's first stage at most 4.0 ns

Every port is timed with an ``sg13g2_buf_4`` driver and a 20 fF load.

The top's budgets count from the mean clock arrival at the top's own
registers, as the top's sign-off run reads them, with the partitions and the
SRAMs as abstracts that hold no registers. The project's flat run of both
levels counts them from the same reference: it holds the clock at the
partitions' and the top SRAMs' clock pins while it reads the top's
constraints, and releases it before any path is timed. Counting the
partitions' registers too would put the reference 0.92 ns later at the slow
corner (5.37 ns against 4.45 ns on partition pass 8 and top pass 7), because
they sit deeper in the tree, and would charge that to the stream and
modulator ports.

The constraints choose the reference register when they are read (signoff's
``at_mean_arrival``): signoff reads them on the extracted wires, one corner
at a time, but the flow reads them ahead of the parasitics and with the slow
and fast corners together. On top pass 14's extracted wires the flow's
register stood 0.10 ns ahead of the slow mean, and the ECO passed an input
path that flat timing then missed by 0.041 ns. So once the parasitics are in
(clock tree, global route, detailed route, each ECO round) the flow moves
each port delay by its reference register's distance from that corner's
mean: max delays at slow, min delays at fast, from the constraints' own
values (``align_port_budgets`` in ``flow/common.tcl``). Signoff and the flat
run read the constraints as they are.

The partition's timing views carry the 5% derate in their input checks.
OpenSTA's ``write_timing_model`` leaves the SDC's derates out: the
partition's fast view came out byte for byte the same with them set to 1.0.
Its setup and hold checks at the inputs were therefore optimistic by 5% of
the partition's clock latency and input path, and the flat run of partition
pass 10 and top pass 9 found the one miss it left: hold at
``u_band3/prim_data_q[117]`` from the top's ``band_prim_data[519]``, -0.003 ns
at the fast corner in every mode, where the top, through the view, read
+0.054 ns. The view writer now times each input twice, with and without the
derates, from an input arriving at time zero, and moves the input's hold and
removal checks by the difference of its worst min slack, and its setup and
recovery checks by that of its worst max slack. On partition pass 10's
database this moved the 193 hold and 193 setup checks by up to 0.071 ns at the
fast corner and 0.168 ns at the slow one; the hold check at
``prim_data[117]`` went from 0.477 to 0.540 ns (rise) and from 0.484 to 0.547
ns (fall), the value that the partition's own timing with the derates gives
for that path. The clock-to-output arcs are left as written; flat timing
found no miss through them.

Accumulator
~~~~~~~~~~~

Each beam adds the step to its 24-bit position and decides on a refill in one
cycle. The step is at most 2,048 (2.0 pixels), less than one word (65,536 in
1/1,024 pixel), so the word index (position bits 23:16) rises by at most one a
cycle and a word change is exactly the carry out of bit 15. The refill compare
is therefore that carry and a range check on the 8-bit word index, behind a
fast adder. A stage has about 6.5 ns for logic at the slow corner with the
derate *(estimate)*.

Risks
-----

.. list-table::
   :header-rows: 1

   * - Risk
     - Answer
   * - Decap and spare cells compete for rows with the 2,048 gather flops at
       56% utilization.
     - The 56% is set by the macros, and the logic area is about 35% full
       *(estimate)*. The gather flops fill the 128 bit columns between the
       ``A_DOUT`` pins, about 146,000 um2 of the 1,206,000 um2 band
       *(estimate)*. Decap (4%, counted in the 56%) and spare groups take
       the rows left free around the columns. A spare group may move up to
       10 um from its grid point to find free rows, which keeps every cell
       within 150 um of a group.
   * - The macros block Metal1 to Metal4, and routing crowds onto Metal5
       beside the power grid.
     - No signal has to cross a macro. Inputs come through the north gap,
       ``mod_out`` leaves through the south gap, and each bit column takes
       its data from the ``A_DOUT`` pins beside it. Metal5 straps are dense
       only over the macros, where they reach the Metal4 supply pins. In the
       band they are kept to what the partition's 0.6% needs, and TopMetal1
       carries the current across the partition. Global routing overflow on
       Metal5 after placement is the measure.
   * - The beam accumulator (24-bit add and refill compare) must close in
       one cycle.
     - The compare reduces to the add's carry out of bit 15 and an 8-bit
       range check (section Accumulator), with a fast adder chosen in the
       RTL. The position, adder and request register of a beam are placed
       together toward the south gap.
   * - The first pixel must come at most nine cycles after the synchronized
       start-of-scan, in the same cycle in all four partitions.
     - The pipeline takes six cycles, three fewer than the limit. Equal-depth
       broadcast registers beside each partition and an equal-depth core
       reset keep the partitions in step. Should the wire from
       ``u_sweep_ctrl`` to the farthest broadcast register not fit in a
       cycle, one more stage is added to all four paths alike, giving seven.
