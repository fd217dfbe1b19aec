Final netlists: memory BIST and scan shift
==========================================

Memory BIST and scan shift must pass in simulation on the final netlists.
This record shows where the BIST of each of the 19 macros has run on a routed
netlist, and the results of ``make bist-final``, which runs the BIST through
the TAP on the top's final netlist with the four partitions' final netlists
in it. It also gives the scan shift check on the same netlists. Every run
below is on partition pass 8 (``build/ledge_band/final.odb``, SHA-256
``8be7abd4...``) and top pass 7 (``build/ledge_rip/final.odb``, SHA-256
``8e5db795...``), the databases that the whole signoff runs of those passes
read.

Gate-level runs of signoff
--------------------------

The ``gatesim`` check runs the top's bench (``ledge_rip_tb``, twelve runs,
each from three random starts and from all ones) on the synthesized netlist
and on the final netlist that signoff exports from the level's database. The
rest of the design stays RTL, so neither level simulates both final netlists
together.

.. list-table::
   :header-rows: 1

   * - Level
     - Final netlist simulated
     - RTL around it
     - Result
   * - ``ledge_band``
     - the partition, flattened, in all four of ``u_band0`` to ``u_band3``
     - the whole top, ``jtag_tap`` and ``mbist_ctrl`` among it, with the
       top's three macros
     - 24 of 24 items pass, 2,009 s
   * - ``ledge_rip``
     - the top, flattened, with its three macros
     - the four partitions (``rtl/ledge_band.sv`` and its units), with their
       16 macros
     - 24 of 24 items pass, 1,136 s

In both, the ``mbist`` run starts every engine through the TAP, cuts one run
in its second March element, runs once more to the end with no fault, and
then plants a stuck bit in the read data of some macros. The top's final run
from the first random start printed::

    memory BIST done after about 5298 cycles, status 0000001
    bit 45 of word 300 stuck at 1 in band 0's nw macro: BIST done after about 5286 cycles, status 0000101
    bit 6 of word 17 stuck at 0 in the ne macro of every band: BIST done after about 5285 cycles, status 0111101
    bit 63 of word 511 stuck at 1 in the cell memory: BIST done after about 5286 cycles, status 0000011
    bit 31 of word 0 stuck at 0 in the f-theta table: BIST done after about 5285 cycles, status 0000011
    no fault: BIST done after about 5286 cycles, status 0000001
    BENCH PASS
    - Verilator: $finish at 584us; walltime 8.121 s; speed 72.983 us/s

The partition's final run printed the same status lines. ``MBIST_STATUS``
holds ``done`` in bit 0, the top engine's ``fail`` in bit 1 (the two cell
memory macros and the f-theta table together) and the ``fail`` of bands 0 to
3 in bits 2 to 5.

Signoff therefore leaves two gaps. The partitions' 16 macros ran their BIST
on the partition's netlist only with the TAP and ``mbist_ctrl`` as RTL, and
the top's three ran on the top's netlist with the partitions as RTL. Stuck
bits were planted in 7 of the 19 macros: ``u_cell_lo``, every ``sw`` and
``se`` macro and the ``nw`` macros of bands 1 to 3 never had one.

BIST on both final netlists
---------------------------

``make bist-final`` (``mk/bist.mk``) simulates the top's final netlist with
the four partitions' final netlists in it. The netlists are written by the
scan shift check's writer from the two databases (``BAND_ODB``,
``RIP_ODB``), and the cells are that check's models from the kit's Liberty,
with its model of ``sg13g2_slgcp_1``. The macros use the models that
``signoff/ledge_rip.toml`` names under ``[[macro]]``, the kit's behavioural
core behind the bench's stuck-bit model. Verilator 5.046 builds each bench
in about 6 minutes at 3 threads (365 s and 349 s), and each run starts from
random flop and memory contents (seed 1).

.. list-table::
   :header-rows: 1

   * - Target
     - Bench
     - What passes
   * - ``bist-final-macros``
     - ``scripts/bist_final/bist_final_tb.sv``, with only the TAP driven
     - a run with no fault, then a stuck bit in each of the 19 macros alone,
       then no fault again; each run ends ``done`` with exactly the fail bit
       of that macro's engine and ``core_in_reset`` clear, holds its status
       until the start level falls and then reads 0; the macro models report
       19 stuck bits taken up, one in each run that plants one
   * - ``bist-final-bench``
     - ``tb/ledge_rip_tb.sv`` with ``+test=mbist``, unchanged
     - ``BENCH PASS``, as in signoff's runs
   * - ``bist-final-fails``
     - ``bist_final_tb`` on a top netlist in which band 2's ``bist_fail``
       is cut and its net tied low (``tests/cases/bist_fail_cut``)
     - the check must fail, on exactly the four runs of band 2's macros

A target also fails when Verilator is missing, when its build or run passes
the time limit (``BIST_BUILD_SECONDS``, ``BIST_RUN_SECONDS``, 3,600 s each),
when the run exits with an error or prints no pass line, or when the bench
prints a ``FAIL`` or a Verilator error. The missing simulator and a run limit
of 2 s were each tried once and gave::

    BIST FINAL FAIL: verilator not found
    BIST FINAL FAIL: run timed out after 2 s

The 21 runs of ``bist-final-macros`` (word, bit and value of each stuck bit
from the macro's place in the list):

.. list-table::
   :header-rows: 1

   * - Macro
     - Stuck bit
     - Fail bits (bands 3 to 0, top)
     - Cycles to ``done``, as polled
     - Result
   * - none
     -
     - 00000
     - 5,286
     - PASS
   * - ``u_expander/u_cell_lo``
     - bit 5 of word 37 at 0
     - 00001
     - 5,285
     - PASS
   * - ``u_expander/u_cell_hi``
     - bit 28 of word 186 at 1
     - 00001
     - 5,286
     - PASS
   * - ``u_sweep_ctrl/u_ftheta``
     - bit 19 of word 335 at 0
     - 00001
     - 5,285
     - PASS
   * - ``u_band0``, ``nw``
     - bit 10 of word 484 at 1
     - 00010
     - 5,286
     - PASS
   * - ``u_band0``, ``ne``
     - bit 33 of word 121 at 0
     - 00010
     - 5,286
     - PASS
   * - ``u_band0``, ``sw``
     - bit 56 of word 270 at 1
     - 00010
     - 5,285
     - PASS
   * - ``u_band0``, ``se``
     - bit 15 of word 419 at 0
     - 00010
     - 5,286
     - PASS
   * - ``u_band1``, ``nw``
     - bit 38 of word 56 at 1
     - 00100
     - 5,285
     - PASS
   * - ``u_band1``, ``ne``
     - bit 61 of word 205 at 0
     - 00100
     - 5,286
     - PASS
   * - ``u_band1``, ``sw``
     - bit 20 of word 354 at 1
     - 00100
     - 5,285
     - PASS
   * - ``u_band1``, ``se``
     - bit 43 of word 503 at 0
     - 00100
     - 5,286
     - PASS
   * - ``u_band2``, ``nw``
     - bit 2 of word 140 at 1
     - 01000
     - 5,285
     - PASS
   * - ``u_band2``, ``ne``
     - bit 25 of word 289 at 0
     - 01000
     - 5,286
     - PASS
   * - ``u_band2``, ``sw``
     - bit 48 of word 438 at 1
     - 01000
     - 5,285
     - PASS
   * - ``u_band2``, ``se``
     - bit 7 of word 75 at 0
     - 01000
     - 5,286
     - PASS
   * - ``u_band3``, ``nw``
     - bit 30 of word 224 at 1
     - 10000
     - 5,286
     - PASS
   * - ``u_band3``, ``ne``
     - bit 53 of word 373 at 0
     - 10000
     - 5,286
     - PASS
   * - ``u_band3``, ``sw``
     - bit 12 of word 10 at 1
     - 10000
     - 5,286
     - PASS
   * - ``u_band3``, ``se``
     - bit 35 of word 159 at 0
     - 10000
     - 5,285
     - PASS
   * - none
     -
     - 00000
     - 5,286
     - PASS

Some of its lines::

    memory fault: bit 5 of word 37 stuck at 0 in bist_final_tb.dut.u_expander/u_cell_lo/u_macro.u_fault
    BIST u_expander.u_cell_lo bit 5 of word 37 stuck at 0: done 1 after about 5285 cycles, fail bits 00001, expected 00001
    memory fault: bit 35 of word 159 stuck at 0 in bist_final_tb.dut.u_band3.u_bitmap/u_sram_se/u_macro.u_fault
    BIST u_band3.u_bitmap.u_sram_se bit 35 of word 159 stuck at 0: done 1 after about 5285 cycles, fail bits 10000, expected 10000
    BIST no fault after the stuck bits: done 1 after about 5286 cycles, fail bits 00000, expected 00000
    BIST FINAL PASS 21 runs
    - Verilator: $finish at 1ms; walltime 11.700 s; speed 86.021 us/s

``bist-final-bench`` printed the same status lines as signoff's runs above,
the stuck bits now taken up in the routed partitions::

    memory fault: bit 45 of word 300 stuck at 1 in ledge_rip_tb.dut.u_band0.u_bitmap/u_sram_nw/u_macro.u_fault
    bit 45 of word 300 stuck at 1 in band 0's nw macro: BIST done after about 5286 cycles, status 0000101
    bit 6 of word 17 stuck at 0 in the ne macro of every band: BIST done after about 5285 cycles, status 0111101
    no fault: BIST done after about 5286 cycles, status 0000001
    run mbist: 5 sweeps watched, 3 printed and checked, 3 against model files, 2 blank
    BENCH PASS
    - Verilator: $finish at 584us; walltime 7.722 s; speed 75.647 us/s

``bist-final-fails`` failed as it must::

    BIST u_band2.u_bitmap.u_sram_nw bit 2 of word 140 stuck at 1: done 1 after about 5285 cycles, fail bits 00000, expected 01000
    BIST u_band2.u_bitmap.u_sram_nw bit 2 of word 140 stuck at 1 FAIL
    BIST FINAL FAIL 4 of 21 runs

Where each macro's BIST ran on a final netlist
----------------------------------------------

"Netlist" means that the macro's own level is simulated as its final netlist.
The fail bit is the one that a stuck bit in that macro sets.

.. list-table::
   :header-rows: 1

   * - Macro
     - Fail bit
     - signoff ``gatesim``, ``ledge_band``
     - signoff ``gatesim``, ``ledge_rip``
     - ``make bist-final``
   * - ``u_expander/u_cell_lo``
     - 1
     - RTL
     - netlist, no fault only
     - both netlists, no fault and stuck bit
   * - ``u_expander/u_cell_hi``
     - 1
     - RTL
     - netlist, no fault and stuck bit
     - both netlists, no fault and two stuck bits
   * - ``u_sweep_ctrl/u_ftheta``
     - 1
     - RTL
     - netlist, no fault and stuck bit
     - both netlists, no fault and two stuck bits
   * - ``nw`` of band 0
     - 2
     - netlist (TAP as RTL), no fault and stuck bit
     - RTL
     - both netlists, no fault and two stuck bits
   * - ``nw`` of bands 1 to 3
     - 3 to 5
     - netlist (TAP as RTL), no fault only
     - RTL
     - both netlists, no fault and stuck bit
   * - ``ne`` of bands 0 to 3
     - 2 to 5
     - netlist (TAP as RTL), no fault and stuck bit
     - RTL
     - both netlists, no fault and two stuck bits
   * - ``sw`` and ``se`` of bands 0 to 3
     - 2 to 5
     - netlist (TAP as RTL), no fault only
     - RTL
     - both netlists, no fault and stuck bit

Scan shift
----------

``make scan-shift`` on the same two databases passed every chain of both
levels, with the resets inactive and with them asserted at the pins. The
partition's netlist was simulated alone, the top's with the four partitions'
netlists in it, where chain c of partition b is the top's chain 12b + c.

.. list-table:: ``ledge_band``, 12 chains on ``clk_core``
   :header-rows: 1

   * - Chains
     - Flops
     - Bits checked each
     - Errors, resets inactive
     - Errors, resets asserted
   * - 0
     - 500
     - 578
     - 0
     - 0
   * - 1 to 11
     - 501 each
     - 578
     - 0
     - 0

.. list-table:: ``ledge_rip``, 56 chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Bits checked each
     - Errors, resets inactive
     - Errors, resets asserted
   * - 0 to 11 (partition 0)
     - ``clk_core``
     - 500 (chain 0), 501
     - 646
     - 0
     - 0
   * - 12 to 23 (partition 1)
     - ``clk_core``
     - 500 (chain 12), 501
     - 646
     - 0
     - 0
   * - 24 to 35 (partition 2)
     - ``clk_core``
     - 500 (chain 24), 501
     - 646
     - 0
     - 0
   * - 36 to 47 (partition 3)
     - ``clk_core``
     - 500 (chain 36), 501
     - 646
     - 0
     - 0
   * - 48 to 53, 55 (top)
     - ``clk_core``
     - 524 (48 to 50, 52, 53), 525 (51, 55)
     - 646
     - 0
     - 0
   * - 54 (top)
     - ``clk_fab``
     - 98
     - 646
     - 0
     - 0

::

    SCAN SHIFT PASS 12 chains, resets inactive
    SCAN SHIFT PASS 12 chains, resets asserted
    SCAN SHIFT PASS 56 chains, resets inactive
    SCAN SHIFT PASS 56 chains, resets asserted

The builds took 72 s and 219 s and each run under 2 s.

Partition pass 9 and top pass 8
-------------------------------

The same targets ran on the databases that ``make signoff`` built from commit
1c27392 (partition pass 9, top pass 8 with the output strip), with the
netlists written from their ``final.odb``. ``make bist-final`` passed: each
of the 21 runs of ``bist-final-macros`` ended as expected, and the bench's own
``mbist`` run passed on both final netlists::

    BIST u_band3.u_bitmap.u_sram_se bit 35 of word 159 stuck at 0 PASS
    BIST no fault after the stuck bits PASS
    BIST FINAL PASS 21 runs
    BENCH PASS
    BIST FINAL PASS bench

``make scan-shift`` passed every chain of both levels::

    SCAN SHIFT PASS 12 chains, resets inactive
    SCAN SHIFT PASS 12 chains, resets asserted
    SCAN SHIFT PASS 56 chains, resets inactive
    SCAN SHIFT PASS 56 chains, resets asserted

The bad inputs (``bist-final-fails``, ``scan-shift-fails``) were not run again
on these databases; they ran on the earlier pass above.

Partition pass 13 and top pass 12
---------------------------------

``make signoff`` at commit 2cc54ae ran the same targets on its own final
netlists (``build/checks/netlist/ledge_rip.v`` and ``ledge_band.v``, copied
from the two levels' routed views), with the top's BIST compare registered
for each memory. ``bist-final`` passed in 398 s: each of the 21 runs set
exactly the expected fail bit, ``done`` came about 5,285 cycles after the
start as before the change, and the bench's ``mbist`` run passed on both
netlists::

    BIST u_sweep_ctrl.u_ftheta bit 19 of word 335 stuck at 0: done 1 after about 5285 cycles, fail bits 00001, expected 00001
    BIST FINAL PASS 21 runs
    BENCH PASS
    BIST FINAL PASS bench

``scan-shift`` passed in 169 s, every chain of both levels with the resets
inactive and asserted (12 and 56 chains). Both bad inputs ran in the same
``make signoff`` and failed as they must (``bist-final-fails`` in 167 s,
``scan-shift-fails`` within ``checks-fail``).

Partition pass 15 and top pass 14
---------------------------------

``make signoff`` at commit e059275 (the partition's input nets kept from
repair) ran the same targets on its own final netlists, copied from the two
levels' routed views. ``bist-final`` passed in 386 s (21 runs, each setting
exactly the expected fail bit, and the bench's ``mbist`` run on both
netlists), and ``scan-shift`` in 188 s (12 and 56 chains, resets inactive
and asserted)::

    BIST FINAL PASS 21 runs
    BIST FINAL PASS macros
    BENCH PASS
    BIST FINAL PASS bench
    SCAN SHIFT PASS 12 chains, resets inactive
    SCAN SHIFT PASS 12 chains, resets asserted
    SCAN SHIFT PASS 56 chains, resets inactive
    SCAN SHIFT PASS 56 chains, resets asserted

The bad inputs ran in the same ``make signoff`` and failed as they must
(``bist-final-fails`` in 167 s, with ``BIST FINAL FAIL 4 of 21 runs`` on
its cut netlist; ``scan-shift-fails`` within ``checks-fail``).

Partition pass 17 and top pass 16
---------------------------------

``make signoff`` at commit c81d645 (the flow of bc1414e) ran the same
targets on its own final netlists, copied from the two levels' routed views
(``build/checks/netlist/ledge_rip.v`` and ``ledge_band.v``). ``bist-final``
passed in 351 s (21 runs, each setting exactly the expected fail bit, and
the bench's ``mbist`` run on both netlists), and ``scan-shift`` in 152 s
(12 and 56 chains, resets inactive and asserted)::

    BIST u_band3.u_bitmap.u_sram_se bit 35 of word 159 stuck at 0 PASS
    BIST no fault after the stuck bits PASS
    BIST FINAL PASS 21 runs
    BIST FINAL PASS macros
    BENCH PASS
    BIST FINAL PASS bench
    SCAN SHIFT PASS 12 chains, resets inactive
    SCAN SHIFT PASS 12 chains, resets asserted
    SCAN SHIFT PASS 56 chains, resets inactive
    SCAN SHIFT PASS 56 chains, resets asserted

The bad inputs ran in the same ``make signoff`` and failed as they must
(``bist-final-fails`` in 170 s, with ``BIST FINAL FAIL 4 of 21 runs`` on
its cut netlist; ``scan-shift-fails`` within ``checks-fail``, with ``SCAN
SHIFT FAIL 2 of 12 chains``). These are the netlists of release 1.0.

Not covered
-----------

The cells are zero-delay models of the typical Liberty's functions, so these
runs prove the connections and the logic of the routed netlists, not their
timing. BIST at 120 MHz is timed in the ``mbist`` mode by signoff. The stuck
bit acts on the read data of one word, and no other fault of the March C-
set is simulated. ``make bist-final`` runs from one random start, where
signoff runs three and all ones. Through the TAP a fault in any of the
top's three macros reads as the one top ``fail`` bit. Only the model's
``memory fault`` line tells which macro took it.
