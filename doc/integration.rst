Ledge-RIP integration notes
===========================

Ledge-RIP is delivered as the hardened top block ``ledge_rip``, which holds
four placed instances of the hardened band partition ``ledge_band`` and three
SRAM macros of its own. The chip connects only to the top's ports. Ports,
registers and behaviour are given in the interface specification, and the plan
gives the floorplan, budgets and test structure.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Contents
   * - GDS
     - ``ledge_rip``, ``ledge_band``
     - final layout with metal, Activ and GatPoly fill (``build/LEVEL/final.gds``)
   * - LEF
     - ``ledge_rip``, ``ledge_band``
     - abstract with pins, supply pins and obstructions
   * - Liberty
     - ``ledge_rip``, ``ledge_band``
     - timing model at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C), one file per corner
   * - netlist
     - ``ledge_rip``, ``ledge_band``
     - routed gate-level Verilog with scan chains and spare cells
   * - SPEF
     - ``ledge_rip``, ``ledge_band``
     - parasitics extracted from the routed layout
   * - SDC
     - ``ledge_rip``, ``ledge_band``
     - one file per mode: ``func``, ``shift`` and ``mbist``

The macros inside are the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
``RM_IHPSG13_1P_512x32_c2_bm_bist``. Because the top uses routing layers up
to TopMetal2, the chip routes no signal across the block.

Supply
------

The block has one supply rail pair, ``VDD`` and ``VSS``. The macros'
``VDDARRAY`` is joined to ``VDD`` inside. Each rail enters through six taps on
TopMetal2, three on the east edge and three on the west edge, and sign-off
analyses the block's static drop with these six taps as ideal sources. The
block takes the whole of its drop budget (1.6% at peak power, 1.0% in the top
grid and 0.6% in a partition), and the chip must deliver the supply to every
tap with its own drop accounted outside the block. Peak power is about 250 mW,
about 208 mA per rail at 1.20 V or about 35 mA a tap if the taps share it
evenly *(estimate)*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Frequency
   * - ``clk_core``
     - datapath, memory BIST, scan chains 0 to 53
     - 120 MHz, 25 MHz in scan shift
   * - ``clk_fab``
     - AHB-Lite slave, scan chain 54
     - 80 MHz, 25 MHz in scan shift
   * - ``jtag_tck``
     - TAP
     - 20 MHz
   * - ``rst_core_n``, ``rst_fab_n``
     - domain resets, active low
     - asynchronous
   * - ``jtag_trst_n``
     - TAP reset, active low
     - asynchronous
   * - ``sos_in``, ``index_in``
     - start-of-scan and index, active high, at least 3 ``clk_core`` cycles
       wide
     - asynchronous

The three clocks are asynchronous to each other and need no phase relation.
Each reset is asserted asynchronously and released through a synchronizer in
its own domain inside the block, and the chip needs no reset synchronizer. Any
domain may be reset alone, and the specification, section Resets, gives what
each one clears and what the ports do meanwhile. ``scan_en`` and
``test_mode`` must be 0 in functional use.

Port timing
-----------

The block was timed with the budgets below outside its ports, an
``sg13g2_buf_4`` driving every input and 20 fF on every output. Setup
uncertainty is 0.25 ns and hold uncertainty 0.05 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``
     - ``clk_core``
     - 3.7 ns
     - 3.7 ns
   * - ``mod_out``
     - ``clk_core``
     -
     - 3.3 ns
   * - ``ahb_*``, ``irq``
     - ``clk_fab``
     - 6.2 ns
     - 6.2 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``, ``jtag_tdo``,
       ``jtag_tdo_en``
     - ``jtag_tck``
     - 20 ns (40%)
     - 20 ns (40%), ``jtag_tdo`` launched on the falling edge
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - chain clock
     - 40% of the period
     - 40% of the period
   * - ``sos_in``, ``index_in``, ``rst_core_n``, ``rst_fab_n``
     - none
     - asynchronous, into two-flop synchronizers
     -

Scan
----

The block has 55 mux-D chains, tested with launch-off-capture. Chain 12b+c is
chain c of band b (b from 0 to 3, c from 0 to 11), chains 48 to 53 are the
top's ``clk_core`` chains and chain 54 is its ``clk_fab`` chain. Each chain
holds one clock domain. The TAP flops and the spare cells are on no chain.

* Shift: ``test_mode`` = 1, ``scan_en`` = 1, ``clk_core`` and ``clk_fab`` at
  25 MHz.
* Capture: ``test_mode`` stays 1, ``scan_en`` = 0 and settled before the first
  capture pulse, then two pulses at the functional period of the chain's clock
  (launch, then capture).
* ``test_mode`` holds every asynchronous reset inactive, and ``scan_en`` opens
  every clock gate for the shift.

Memory BIST
-----------

Memory BIST runs March C- on all 19 macros at 120 MHz and is controlled through
the TAP.

1. Reset the TAP with ``jtag_trst_n``, or with five TCK cycles at
   ``jtag_tms`` = 1. ``IDCODE`` (0x1ED6_E001) can be read as a connection
   check.
2. Load instruction ``MBIST_CTRL`` (1000) and shift a 1 into its data register.
   The run starts at Update-DR.
3. Load ``MBIST_STATUS`` (1001) and read its 7 bits until ``done`` (bit 0)
   is set. Bit 1 is ``fail`` of the top's macros, bits 5:2 ``fail`` of bands 0
   to 3.
   Keep this result, because the bands hold theirs only while the start level
   is 1.
4. Load ``MBIST_CTRL`` and shift a 0. The engines leave BIST.
5. Assert and release ``rst_core_n``, then program the block again (section
   Programming).

While BIST runs the stream is not accepted, sweeps are blank and ``mod_out``
stays 0. A March C- pass is 5,120 operations on a 512-word macro, about 43 us
at 120 MHz at one operation a cycle *(estimate)*. BIST overwrites every macro,
which is why step 5 is required.

Stream order
------------

``s_axis_tlast`` on the second beat of a record ends a tile. The rated render
time (a tile of 1,500 two-word spans a band within one sweep) holds only for a
tile sent in band-balanced order: at every point of the stream, the pieces sent
so far to any two bands differ in number by at most eight. A piece is the part
of a rendered trapezoid, after cell walks and clipping, that falls in one band.
A tile sent band after band, or sorted by leading x with its artwork spread
unevenly over the bands, stalls the stream on one band and misses the sweep.

The stream itself carries one beat a cycle and a record is two beats, and a
tile must also arrive in few enough records. Sent entirely from the stream, a
rated tile needs on average more than three of its spans from each trapezoid.
Cells walked from the cell memory cost no stream beats.

Programming
-----------

After a reset of the core domain:

1. Wait until ``FAB_STATUS.core_in_reset`` is 0.
2. Write the f-theta table (``FTHETA``, 512 entries). It survives a core reset
   and needs writing again only after memory BIST or a power-up.
3. Write the 64 start offsets (``OFFSET``). A core reset clears them.
4. Set ``IRQ_ENABLE`` as required.
5. Set ``CTRL.print_enable``.
6. Stream the tiles, with the LOAD records of each cell ahead of the REF
   records that use it.

Nothing prints until the first ``index_in`` pulse after the reset has made the
facet known. A tile prints in the first accepted sweep that starts at least 32
cycles after its swap. Underruns, early start-of-scan pulses, index errors and
dropped cell references are reported in ``IRQ_STATUS`` and on ``irq``.
