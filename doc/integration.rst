Ledge-RIP integration notes
===========================

Ledge-RIP is delivered as the hardened top block ``ledge_rip``. It holds four
placed instances of the hardened band partition ``ledge_band`` and three SRAM
macros of its own, and the chip connects only to the top's ports and supply
taps. Ports, registers and behaviour are specified in the interface
specification, and the plan gives the floorplan, budgets and test structure.
These notes give what the chip needs to place, supply, clock, constrain, reset,
program and test the block.

Every figure names the run that made it, and section Runs lists them.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Contents
   * - GDS
     - ``ledge_rip``, ``ledge_band``
     - final layout with Activ, Metal1 to Metal5 and TopMetal1 fill
       (``build/LEVEL/final.gds``)
   * - LEF
     - ``ledge_rip``, ``ledge_band``
     - abstract with signal pins, supply taps and obstructions over the whole
       outline
   * - Liberty
     - ``ledge_rip``, ``ledge_band``
     - timing model at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C), one file per corner
   * - netlist
     - ``ledge_rip``, ``ledge_band``
     - routed gate-level Verilog with scan chains and spare cells
   * - SPEF
     - ``ledge_rip``, ``ledge_band``
     - parasitics extracted from the routed layout, one file per corner
   * - SDC
     - ``ledge_rip``, ``ledge_band``
     - one file per mode: ``func``, ``shift`` and ``mbist``

The 19 macros inside are the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (two
at the top, four in each partition) and ``RM_IHPSG13_1P_512x32_c2_bm_bist``
(one at the top).

Outline
-------

The outline below is that of top pass 8, read from its floorplan and routed
database; top pass 17's routed DEF has the same die and places every block
and macro the same. Along the die's south edge, under the partitions, an output strip
of rows holds the top's own ``sg13g2_buf_2`` on each ``mod_out`` bit, each
over its partition pin with the port under it.

.. list-table:: Outline (top pass 17)
   :header-rows: 1

   * - Item
     - Value
   * - die, origin at (0, 0)
     - 8,174.40 by 1,787.94 um, 14,615,337 um2
   * - core
     - 8,155.20 by 1,772.82 um, from (9.60, 7.56) um
   * - output strip
     - the core's lowest 22.68 um: two rows of buffers, one row of decap and
       the partitions' halo
   * - partitions ``u_band0`` to ``u_band3``, west to east, all R0
     - 2,008.80 by 1,258.74 um each, lower left corners at x 9.60,
       2,058.40, 4,107.20 and 6,156.00 um, y 30.24 um
   * - channels between partitions
     - 40.00 um
   * - cell memory ``u_expander/u_cell_lo``, ``u_cell_hi``, R0
     - 784.48 by 191.34 um each, at (2,448.48, 1,589.04) and
       (3,252.96, 1,589.04) um
   * - f-theta table ``u_sweep_ctrl/u_ftheta``, R0
     - 416.64 by 191.34 um, at (4,137.12, 1,589.04) um
   * - halos
     - 10 um around each partition and each macro

Pins
----

Every signal pin is a 0.20 by 0.72 um rectangle on Metal2 at the die edge.
Positions are the pins' x coordinates on their edge.

.. list-table:: Pins by interface (top pass 17)
   :header-rows: 1

   * - Prefix
     - Ports
     - Dir
     - Clock
     - Edge
     - Layer
     - Count
     - Position (x, um)
   * - ``s_axis_``
     - ``tdata[63:0]``, ``tvalid``, ``tlast``
     - in
     - ``clk_core``
     - north
     - Metal2
     - 66
     - 4,047.74 to 4,115.90
   * - ``s_axis_``
     - ``tready``
     - out
     - ``clk_core``
     - north
     - Metal2
     - 1
     - 4,061.66
   * - ``ahb_``
     - ``hsel``, ``hwrite``, ``hready``, ``haddr[15:0]``,
       ``htrans[1:0]``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``
     - in
     - ``clk_fab``
     - north
     - Metal2
     - 63
     - 4,567.58 to 4,975.10, with the unread ``htrans[0]``, ``hburst``
       and ``hprot`` at 8,160.86 to 8,164.22
   * - ``ahb_``, ``irq``
     - ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``irq``
     - out
     - ``clk_fab``
     - north
     - Metal2
     - 35
     - 4,585.82 to 4,879.10
   * - ``jtag_``
     - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - ``jtag_tck``
     - north
     - Metal2
     - 4
     - 4,682.78 to 5,260.70
   * - ``jtag_``
     - ``tdo``, ``tdo_en``
     - out
     - ``jtag_tck``, falling edge
     - north
     - Metal2
     - 2
     - 5,143.10 and 5,138.78
   * - clocks, resets
     - ``clk_core``, ``clk_fab``, ``rst_core_n``, ``rst_fab_n``
     - in
     - asynchronous resets
     - north
     - Metal2
     - 4
     - 2,432.06 to 2,438.30
   * - ``sos_in``, ``index_in``
     - start-of-scan, index
     - in
     - asynchronous
     - north
     - Metal2
     - 2
     - 2,428.70 and 2,430.14
   * - ``scan_en``, ``test_mode``
     - scan enable, test mode
     - in
     - static in each mode
     - north
     - Metal2
     - 2
     - 2,436.86 and 2,435.90
   * - ``scan_``
     - ``scan_in[55:0]``
     - in
     - ``clk_core``, chain 54 ``clk_fab``
     - north
     - Metal2
     - 56
     - each band's chains above that band, the top's chains at 1,167.26
       to 8,164.70
   * - ``scan_``
     - ``scan_out[55:0]``
     - out
     - ``clk_core``, chain 54 ``clk_fab``
     - north
     - Metal2
     - 56
     - each band's chains above that band, the top's chains at 15.26 to
       7,007.42
   * - ``mod_``
     - ``mod_out[63:0]``, bit 16b+i from beam i of band b
     - out
     - ``clk_core``
     - south
     - Metal2
     - 64
     - 16 under each partition's south gap: 1,008.86 to 1,089.50, 3,057.50 to 3,138.14,
       5,106.62 to 5,187.26, 7,155.26 to 7,235.90
   * - supply
     - ``VDD``, ``VSS``
     - inout
     -
     - east, west
     - TopMetal2
     - 2
     - x 0 and 8,174.40 (section Supply)

That is 355 signal pins and 2 supply pins, the abstract's 357. Each
``mod_out`` pin is driven by the top's own ``sg13g2_buf_2`` in the output
strip straight above it, which the partition's output register drives through
the partition's own output buffer.

Supply
------

The block has one rail pair, ``VDD`` and ``VSS``, at 1.20 V. The macros'
``VDDARRAY`` is joined to ``VDD`` inside. TopMetal2 straps, 26 um wide at an
80 um pitch, run east to west across the whole die, 22 for each rail. Three
straps of each rail (the lowest, the middle and the highest) carry a tap of 10
by 26 um at each of the east and west edges, and sign-off feeds each rail at
exactly these six taps as ideal sources (the ``[power]`` sources of the top's
signoff configuration). The abstract also shows every strap end as a 2 um pin
stub. The chip must connect every tap, and the figures below hold only when
all six of each rail are fed. The taps follow the straps, so their positions
change with the output strip.

The currents are those of the IR-drop check of top pass 17 (the whole
sign-off run of ``make signoff`` at commit d48492a), read by ``make
tap-currents``, at the peak workload's power: 232.85 mW *(estimate)* in the
power window of the bench's workload run (431,128 to 465,264 ns), at the
typical corner, which is 194.0 mA per rail at 1.20 V. The check's solver lists
the current in every grid segment, and each tap's current is the sum over the
segments that leave the tap's shape. The six taps of each rail add up to the
rail's current. The last column scales them to 1.25 times peak power, where
the specification's limit on static drop applies.

.. list-table:: Supply taps and their current at the peak workload (top pass 17, estimate)
   :header-rows: 1

   * - Rail
     - Edge
     - Tap centre (x, y um)
     - Current (mA)
     - At 1.25 x peak (mA)
   * - ``VDD``
     - west
     - 5.00, 75.56
     - 45.1
     - 56.4
   * - ``VDD``
     - west
     - 5.00, 875.56
     - 29.3
     - 36.6
   * - ``VDD``
     - west
     - 5.00, 1,755.56
     - 22.0
     - 27.5
   * - ``VDD``
     - east
     - 8,169.40, 75.56
     - 46.5
     - 58.1
   * - ``VDD``
     - east
     - 8,169.40, 875.56
     - 30.9
     - 38.7
   * - ``VDD``
     - east
     - 8,169.40, 1,755.56
     - 20.1
     - 25.2
   * - ``VSS``
     - west
     - 5.00, 35.56
     - 60.7
     - 75.9
   * - ``VSS``
     - west
     - 5.00, 835.56
     - 20.2
     - 25.3
   * - ``VSS``
     - west
     - 5.00, 1,715.56
     - 22.2
     - 27.8
   * - ``VSS``
     - east
     - 8,169.40, 35.56
     - 47.9
     - 59.9
   * - ``VSS``
     - east
     - 8,169.40, 835.56
     - 23.0
     - 28.7
   * - ``VSS``
     - east
     - 8,169.40, 1,715.56
     - 20.0
     - 25.1
   * - each rail
     -
     -
     - 194.0
     - 242.6 (``VDD``), 242.5 (``VSS``)

The block takes the whole of the specification's drop budget: 1.6% at peak
power, shared as 1.0% in the top grid and 0.6% in a partition. Top pass 17
measured 0.7646% on ``VDD`` and 0.7282% on ``VSS`` *(estimate)*, and partition
pass 18 0.0327% and 0.0352%; added per rail and scaled by 1.25 (``make
ir-sum``), the block's drop is 0.9966% on ``VDD`` and 0.9542% on ``VSS``,
against the specification's 2%. The chip must bring the supply to every tap
with its own drop counted outside the block.

Clocks
------

.. list-table:: Clock ports
   :header-rows: 1

   * - Port
     - Function
     - Frequency
   * - ``clk_core``
     - datapath, memory BIST, scan chains 0 to 53 and 55
     - 120 MHz (8.333 ns), 25 MHz in scan shift
   * - ``clk_fab``
     - AHB-Lite slave, scan chain 54
     - 80 MHz (12.5 ns), 25 MHz in scan shift
   * - ``jtag_tck``
     - TAP
     - 20 MHz (50 ns) in every mode

The three clocks are asynchronous to each other and need no phase relation.
None is divided inside the block. Each is timed with 0.25 ns setup and 0.05 ns
hold uncertainty and a 5% derate on cells and nets, early and late. The
insertion delay from each clock port to the registers of both levels, and the
skew among those registers, are taken from the flat run, which times the
partitions as logic rather than through their Liberty views.

.. list-table:: Clock insertion delay and skew over the registers of both levels (flat run on partition pass 18 and top pass 17, ``make signoff`` at commit d48492a)
   :header-rows: 1

   * - Clock port
     - Corner
     - Insertion delay min, mean, max (ns)
     - Skew (ns)
   * - ``clk_core``
     - slow
     - 4.171, 5.377, 6.048
     - 1.877
   * - ``clk_core``
     - typical
     - 2.640, 3.419, 3.847
     - 1.206
   * - ``clk_core``
     - fast
     - 1.812, 2.346, 2.634
     - 0.822
   * - ``clk_fab``
     - slow
     - 1.933, 2.040, 2.405
     - 0.472
   * - ``clk_fab``
     - typical
     - 1.224, 1.290, 1.514
     - 0.291
   * - ``clk_fab``
     - fast
     - 0.832, 0.877, 1.024
     - 0.192
   * - ``jtag_tck``
     - slow
     - 0.690, 0.706, 0.859
     - 0.168
   * - ``jtag_tck``
     - typical
     - 0.436, 0.447, 0.542
     - 0.106
   * - ``jtag_tck``
     - fast
     - 0.295, 0.303, 0.366
     - 0.072

Port budgets
------------

Each port is timed against a budget outside the block. The budgets are the
specification's limits, held in the ``[[timing.port]]`` entries of the top's
signoff configuration and set in the constraints of each mode, and the plan
derives what they leave inside. Every input is driven by an ``sg13g2_buf_4``
and every output carries 20 fF. The minimum delay outside is 0 ns at every
port: the block meets hold with inputs that change at the reference edge, and
its outputs change no earlier than that edge, so the hold time of the chip's
registers at the outputs must come from the chip's own delay.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ns)
     - Left inside after 0.25 ns uncertainty
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` in,
       ``s_axis_tready`` out
     - ``clk_core``, 8.333 ns
     - 3.7
     - 4.38 ns, port to or from a register
   * - ``mod_out``
     - ``clk_core``, 8.333 ns
     - 3.3
     - 4.78 ns, from the partition's output register
   * - ``ahb_*``, ``irq``
     - ``clk_fab``, 12.5 ns
     - 6.2
     - 6.05 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - ``jtag_tck``, 50 ns
     - 20 (40%)
     - 29.75 ns
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - ``jtag_tck``, from the falling edge
     - 20 (40%)
     - 4.75 ns (25 - 20 - 0.25)
   * - ``scan_in``, ``scan_out`` of the core chains, ``scan_en``,
       ``test_mode``, in ``func`` and ``mbist``
     - ``clk_core``, 8.333 ns
     - 3.33 (40%)
     - 4.75 ns
   * - ``scan_in[54]``, ``scan_out[54]`` in ``func`` and ``mbist``
     - ``clk_fab``, 12.5 ns
     - 5.0 (40%)
     - 7.25 ns
   * - every port but the TAP's in ``shift``
     - 40 ns
     - 16 (40%)
     - 23.75 ns
   * - ``sos_in``, ``index_in``, ``rst_core_n``, ``rst_fab_n``
     - asynchronous
     -
     - wire to the synchronizer's first stage at most 4.0 ns

The budgets count from the mean clock arrival at the top's own registers of
the port's clock, at each corner, not from the clock port. The chip's
registers on the far side of a port must see their clock at that time, or the
difference comes out of the budget outside. The flat run on top pass 17
measured these reference points over the top's own registers:

.. list-table:: Mean clock arrival at the top's registers (flat run on top pass 17)
   :header-rows: 1

   * - Clock
     - Registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_core``
     - 3,696
     - 4.392
     - 2.783
     - 1.911
   * - ``clk_fab``
     - 98
     - 2.040
     - 1.290
     - 0.877
   * - ``jtag_tck``
     - 75
     - 0.706
     - 0.447
     - 0.303

Top pass 7 measured the spread of the port registers around these means at
slow: 0.123 ns over 146 ``clk_core`` registers, 0.237 ns over 82 ``clk_fab``
registers and 0.071 ns over 24 ``jtag_tck`` registers.

The project's flat run of both levels counts the top's port budgets from the
same reference as the top's sign-off run, the mean clock arrival at the top's
own registers, with the partitions' and SRAMs' clock pins held while the
constraints are read. On partition pass 18 and top pass 17 (``make signoff``
at commit d48492a) it meets setup and hold in every mode at slow and fast: worst setup +0.006 ns at slow,
worst hold +0.025 ns at fast, and through the partitions' ports setup +0.785 ns
and hold +0.105 ns. Counting the partitions' registers too would put the reference about 1.0 ns
later at slow, because they sit deeper in the tree: the mean ``clk_core``
arrival is 4.392 ns over the top's registers and 5.377 ns over both levels at
slow.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer in its own domain inside the block, so the chip
needs no reset synchronizer. While ``test_mode`` is 1 every reset is held
inactive inside the block.

.. list-table:: Reset order at power-up
   :header-rows: 1

   * - Step
     - Action
   * - 1
     - Hold ``rst_core_n``, ``rst_fab_n`` and ``jtag_trst_n`` low with
       ``test_mode`` and ``scan_en`` at 0 and all three clocks running.
       ``clk_core`` must run while ``rst_core_n`` is low, because each
       partition takes the core reset from a register at its pin and
       enters reset only at a ``clk_core`` edge. The bench holds the resets
       for 24 ``clk_core`` cycles.
   * - 2
     - Release the three in any order. The bench releases ``rst_fab_n``,
       then ``rst_core_n`` three cycles later, then ``jtag_trst_n``.
       ``jtag_trst_n`` is asserted at power-up too, because it is the only
       reset of the ``MBIST_CTRL`` start level.
   * - 3
     - Start AHB transfers from the third ``clk_fab`` edge after
       ``rst_fab_n`` rises.
   * - 4
     - Wait until ``FAB_STATUS.core_in_reset`` (or ``MBIST_STATUS`` bit 6)
       reads 0 before any core register access, which ends with ERROR until
       then.

Any reset may also be asserted alone, in mid-traffic. What it does is given in
the interface specification, section Resets, and summarized here:

.. list-table:: Each reset alone
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves
     - Ports while asserted
     - After release
   * - ``rst_core_n``
     - every core register, both tiles' state, credits, start offsets,
       flags, ``CTRL``, the facet, the BIST engines
     - memory contents (the f-theta table among them), the fab registers,
       the TAP
     - ``s_axis_tready`` 0, ``mod_out`` 0 from the first ``clk_core`` edge
       after the assertion, AHB core addresses answer ERROR,
       ``core_in_reset`` 1 at AHB and TAP
     - ``s_axis_tready`` rises a few cycles later. Each band clears its
       render tile, and the facet is unknown until the next ``index_in``
       pulse.
   * - ``rst_fab_n``
     - the AHB slave, the fabric end of the handshake, ``irq``
     - every core register, printing, the stream
     - ``ahb_hreadyout`` 1, ``ahb_hresp`` OKAY, ``irq`` 0
     - The first address phase may come at the third ``clk_fab`` edge. A
       core-register transfer waits until the core end has seen the fabric
       end idle.
   * - ``jtag_trst_n``
     - the TAP (instruction ``IDCODE``), the ``MBIST_CTRL`` start level
     - the core and fabric domains, but a running BIST ends as its start
       level falls
     - ``jtag_tdo_en`` 0
     - the TAP stays in Test-Logic-Reset for the first two rising edges of
       ``jtag_tck`` and follows ``jtag_tms`` from the third, so ``jtag_tms``
       must be 1 until then

Programming
-----------

After a core reset and before the first tile, the host programs the block over
AHB-Lite with 32-bit word-aligned transfers, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Register or action
     - Note
   * - 1
     - wait for ``FAB_STATUS.core_in_reset`` = 0
     - ``ID`` (0x0000, 0x1ED6_E001) reads in the fabric domain at any time
   * - 2
     - ``FTHETA[0]`` to ``FTHETA[511]`` (0x0800 to 0x0FFC)
     - survives a core reset, written again after power-up and after
       memory BIST
   * - 3
     - ``OFFSET[b][i]`` (0x1000 to 0x10FC), the 64 start offsets
     - cleared by a core reset, used from the next swap
   * - 4
     - ``IRQ_ENABLE`` (0x001C)
     - as required
   * - 5
     - ``CTRL.print_enable`` (0x0010)
     - sampled at each accepted start-of-scan
   * - 6
     - stream the tiles, each cell's LOAD records ahead of the REF records
       that use it
     - the cell memory is undefined until loaded, and memory BIST
       overwrites it

Nothing prints until the first ``index_in`` pulse after the core reset has
made the facet known. A tile prints in the first accepted sweep that starts at
least 32 cycles after its swap. The rated render time holds for a tile sent in
band-balanced order, where at every point of the stream the pieces sent so far
to any two bands differ in number by at most eight, and with at most 1,500
stream records a tile (records walked in cells are not counted). ``sos_in``
and ``index_in`` must be high and low for at least three ``clk_core`` cycles
each. A pin that is high when the core reset ends gives no pulse until it has
been sampled low.

Scan
----

The block has 56 mux-D chains, tested with launch-off-capture as "Launch and
Capture in Scan Testing: from Principles to Timing Configuration" describes it
in section 2.2. Chain 12b+c is chain c of band b, through the partition's
``scan_in``/``scan_out`` [c]. Each chain holds one clock domain, and the TAP
flops and spare cells are on no chain. The scan shift simulation passes through
all 56 chains of top pass 17 and all 12 of partition pass 18, with the resets
inactive and asserted.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Run
   * - 0 to 47, chains 0, 1, 3, 5, 6, 8 and 10 of each band
     - ``clk_core``
     - 501
     - partition pass 18
   * - 0 to 47, chains 2, 4, 7, 9 and 11 of each band
     - ``clk_core``
     - 502
     - partition pass 18
   * - 48 and 51
     - ``clk_core``
     - 528
     - top pass 17
   * - 49, 50, 52, 53 and 55
     - ``clk_core``
     - 528
     - top pass 17
   * - 54
     - ``clk_fab``
     - 98
     - top pass 17

The longest chain holds 528 flops, so one load and unload takes 528 shift
cycles, 21.1 us at 25 MHz.

.. list-table:: Test settings
   :header-rows: 1

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - function
     - 0
     - 0
     - ``clk_core`` 120 MHz, ``clk_fab`` 80 MHz
   * - shift
     - 1
     - 1
     - ``clk_core`` and ``clk_fab`` at 25 MHz
   * - launch and capture
     - 1
     - 0, settled before the launch pulse
     - two pulses of one domain's clock at its functional period
       (8.333 ns or 12.5 ns), the first launching and the second capturing
   * - memory BIST
     - 0
     - 0
     - ``clk_core`` 120 MHz, ``jtag_tck`` 20 MHz

``scan_en`` never switches between launch and capture, so it is held static in
timing, 1 in ``shift`` and 0 in ``func`` and ``mbist``, as section 3.2 of the
same reference asks. The ``func`` mode therefore times every launch-to-capture
path. ``test_mode`` holds every asynchronous reset inactive, and ``scan_en``
opens every clock gate through its test enable for the shift.
``clk_core`` and ``clk_fab`` are asynchronous, and the paths between them are
bounded but not timed as launch and capture, so a capture pulses one domain at
a time.

Memory BIST
-----------

Memory BIST runs March C- on all 19 macros at 120 MHz and is controlled through
the TAP, which has a 4-bit instruction register and no boundary register.

.. list-table:: TAP instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE`` (after reset)
     - 32 bits, 0x1ED6_E001
   * - 1000
     - ``MBIST_CTRL``
     - 1 bit, the start level, taken at Update-DR. Capture-DR loads the
       current start level.
   * - 1001
     - ``MBIST_STATUS``
     - 7 bits: 0 ``done``, 1 ``fail`` of the top's macros, 5:2 ``fail`` of
       bands 0 to 3, 6 ``core_in_reset``
   * - 1111 and every other code
     - ``BYPASS``
     - 1 bit

``jtag_tdo`` and ``jtag_tdo_en`` change on the falling edge of ``jtag_tck``.

.. list-table:: BIST sequence
   :header-rows: 1

   * - Step
     - Action
   * - 1
     - Reset the TAP with ``jtag_trst_n``, or with five TCK cycles at
       ``jtag_tms`` = 1. Test-Logic-Reset through TMS keeps the start level.
       ``IDCODE`` can be read as a connection check.
   * - 2
     - Load ``MBIST_CTRL`` and shift a 1. The run starts at Update-DR. The
       stream stops, sweeps are blank and ``mod_out`` stays 0.
   * - 3
     - Load ``MBIST_STATUS`` and read it until ``done`` is 1.
   * - 4
     - Keep the result, then load ``MBIST_CTRL`` and shift a 0. The engines
       leave BIST, and the status reads 0 from then on.
   * - 5
     - Assert and release ``rst_core_n``, then program the block again
       (section Programming). A start level still 1 over a core reset starts
       no run until it has been 0.

The result tells which engine read a wrong word: the top's engine covers the
cell memory and the f-theta table, and each band's engine its four bitmap
macros. It gives no address or bit. Each engine runs 5,120 March cycles on
its 512 words, and all run together. The bench's ``test=mbist`` run in top
pass 7's signoff saw ``done`` about 5,290 ``clk_core`` cycles (44 us) after the
Update-DR of the start, polling ``MBIST_STATUS`` through the TAP. The same run
plants stuck bits in a band macro, in every band's ``ne`` macro, in the cell
memory and in the f-theta table, and the expected ``fail`` bits are reported
in each case, on the RTL and on the final netlist.

Keep-outs and fill
------------------

.. list-table:: What the top's GDS holds (top pass 17)
   :header-rows: 1

   * - Item
     - Content
   * - top cell
     - ``ledge_rip``, 8,174.40 by 1,787.94 um with its prBoundary
   * - partitions
     - four instances of ``ledge_band``, its GDS with fill from partition
       pass 18
   * - SRAMs
     - the kit's layout of the three top macros and the sixteen in the
       partitions
   * - fill
     - Activ, Metal1 to Metal5 and TopMetal1 fill at both levels, with no
       TopMetal2 or GatPoly fill
   * - a second top cell
     - ``ledge_rip_GatPoly_fill_5000x1400``, one GatPoly square that nothing
       references. The chip takes ``ledge_rip`` as the block's cell.

.. list-table:: Layers and keep-outs
   :header-rows: 1

   * - Item
     - Extent
   * - block outline
     - The abstract obstructs Metal1 to TopMetal2 over the whole outline, so
       the chip places and routes nothing over the block.
   * - top signal routing
     - Metal2 to TopMetal1, under the signoff limit of TopMetal2
   * - top supply
     - Metal1 rails, Metal5 and TopMetal1 straps, TopMetal2 straps across the
       die
   * - partitions
     - Metal1 to Metal5 and TopMetal1, signals and supply
   * - halos
     - 10 um around each partition and each macro, inside the block
   * - block edge
     - pins on Metal2 and the TopMetal2 straps and taps reach the outline, so
       the chip's fill keeps the kit's fill spacing from the outline

Density is judged on the top's GDS with fill, which holds the four partitions.
The partition's own limits run no density rule, since the partition may not
draw TopMetal2 and the top's straps meet it there. The density deck of top
pass 17 passes every rule, the windowed ones included:

.. list-table:: Global density on the top's GDS with fill (top pass 17)
   :header-rows: 1

   * - Layer
     - Density
     - Kit's range
   * - Activ
     - 40.07%
     - 35 to 55%
   * - GatPoly
     - 20.12%
     - at least 15%
   * - Metal1
     - 53.96%
     - 35 to 60%
   * - Metal2
     - 48.05%
     - 35 to 60%
   * - Metal3
     - 50.38%
     - 35 to 60%
   * - Metal4
     - 59.08%
     - 35 to 60%
   * - Metal5
     - 44.77%
     - 35 to 60%
   * - TopMetal1
     - 47.15%
     - 25 to 70%
   * - TopMetal2
     - 64.32%
     - 25 to 70%

The rest of top pass 17's DRC is clean, and LVS passes 12 of 12 items.
Both take each partition as a black box, which its own run of partition
pass 18 passed on the same GDS, and the kit's SRAMs as the kit's.

Estimates
---------

These figures rest on an abstract or on a typical-only SRAM model, and are
estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
     - Why
   * - peak power 232.85 mW and the tap currents (top pass 17)
     - the typical corner alone, the kit's typical SRAM Liberty, and each
       partition as the 45.24 mW of partition pass 18
     - The power check runs only at the typical corner, so the SRAM access
       energy is the typical model's. The partitions' power is added per
       instance through their abstract, and the activity has no glitches.
   * - top IR drop, 0.76% and 0.73% (top pass 17)
     - the same power, with each partition's current drawn through its
       abstract's supply pins
     - The partition's own grid is not part of the top's solution, and its
       drop is that of the partition's own run.
   * - top setup and hold slack on paths into and out of the partitions
       (top pass 17)
     - the partitions' Liberty views
     - Signoff times the top with each partition as its Liberty abstract. The
       flat run times the same paths through the partitions' netlists.
   * - antenna at the partitions' inputs (top pass 17)
     - the partition's abstract
     - The abstract has no gate areas, so signoff's antenna check does not
       see those nets. The project's strict antenna deck reads them on the
       top's GDS (``make antenna-strict``).

Runs
----

The figures come from these runs and their records:

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Run record
   * - top pass 17
     - ``ledge_rip`` built by ``make signoff`` at commit d48492a from an empty
       build folder on partition pass 18, routed with fill, and its whole
       ``signoff run`` with ``--record``
     - "Top: first full pass", section Pass 17
   * - partition pass 18
     - ``ledge_band`` built by the same ``make signoff``, routed with fill,
       and its whole ``signoff run`` with ``--record``
     - "Partition: first full pass and the frozen outline", section Pass 18
   * - flat run
     - ``make flat-timing`` in the same ``make signoff``, on both levels' final
       netlists and extracted SPEF, every mode at the slow and fast corners,
       and the clock figures at the typical corner too
     - "Top: first full pass", section Pass 17
   * - top pass 8
     - the outline, unchanged since
     - "Top: first full pass", section Pass 8
   * - top pass 7
     - the spread of the port registers around the mean clock arrival, and
       the BIST run time of the bench's ``mbist`` run
     - "Top: first full pass", section Pass 7
