Flat timing: port budgets from the top's own registers
=======================================================

``make flat-timing`` times the top with the four partitions linked as logic,
in one OpenSTA session for each mode and corner. These runs read the final
databases of partition pass 8 and top pass 7, copied into a build folder of
their own, with the netlists written from those databases and each level's
SPEF from its hand-off views::

    make BUILD=<folder> BAND_ODB=<folder>/ledge_band/final.odb RIP_ODB=<folder>/ledge_rip/final.odb \
        BAND_SPEF=<folder>/ledge_band/views/ledge_band_@corner@.spef \
        RIP_SPEF=<folder>/ledge_rip/views/ledge_rip_@corner@.spef flat-timing

Every mode is timed at the slow and fast corners, and a seventh session at
the typical corner gives only the budgets' references and the clock figures.
The seven sessions ran one after another in about 25 minutes, each in one
thread and about 1.7 GB.

Cause
-----

The top's constraints set every port delay with ``at_mean_arrival``, which
counts the delay from the register nearest the mean clock arrival of the
registers that the session sees. In the top's signoff run the partitions and
the SRAMs are abstracts without registers, so the mean is that of the top's
own flip-flops. The flat run saw the partitions' 24,044 flip-flops as well,
which lie 0.75 to 1.28 ns deeper in the ``clk_core`` tree than the top's
3,670 at the slow corner. The mean moved from 4.448 ns to 5.370 ns, and the
register chosen as the reference had a late arrival of 5.68 ns in the port
paths. Every stream input therefore arrived 0.97 ns later than the top's
budget allows, and every ``clk_core`` output was required 0.87 ns later for
hold. The run before the fix, on the same databases and SPEF, printed::

    FLAT func  slow setup WNS   -0.600 TNS   -20.237  hold WNS   -0.241 TNS    -0.479  unchecked 0  parasitics routed, propagated clocks
    FLAT func  fast setup WNS    2.246 TNS     0.000  hold WNS   -0.155 TNS    -0.359  unchecked 0  parasitics routed, propagated clocks

The 97 setup misses were all AXI input registers (50 of
``u_axis_in/skid_data``, 46 of ``beat_data`` and ``beat_last``) fed from
``s_axis_tdata``, and the worst capturing clock arrives at 4.21 ns. The hold
misses were ``s_axis_tready`` and ``scan_out[52]``, and at fast also
``scan_out[53]``, against a reference whose early arrival was 5.06 ns at slow
and 2.31 ns at fast.

Fix
---

``scripts/flat_timing.tcl`` now holds the clock at 0 on the four partitions'
``clk_core`` pins and on the clock pins of the top's three SRAMs while it reads
the top's constraints, and releases them before any path is timed. The
constraints then count from the top's own flip-flops, as the top's signoff
run does. The script writes the constraints back out, reads the reference pin
of every port delay, and prints one line for each clock and reference pin,
with the number of the top's registers, their mean arrival, the pin and its
arrival. A reference that is not a register of the top, or a propagated clock
without a reference pin, is a reference fault and fails the session. Every
port delay and its reference are listed in ``references.rpt`` beside the
session's reports. The bounds of the asynchronous inputs, which the
constraints derive from the same mean arrival, are printed as ``bound``
lines.

Each session also prints the insertion delay of every propagated clock over
the flip-flops of both levels and of each level alone. An arrival is taken
midway between the early and the late arrival (with the 5% derates), as the
budgets count it, and the SRAMs are left out, as they are from the budgets.
A session passes only when its reference, insertion and summary lines are
present with every figure a number.

Paths inside the partitions time as before the fix. The 20 worst endpoints
in the partitions have the same slack in both runs, in setup and hold at
fast and in hold at slow (at slow the former setup list held top endpoints
only).

Results
-------

The slow session in ``func``::

    FLAT func  slow reference clk_fab registers 98 mean 1.945 pin host_write_data[26]$_DFFE_PP_/CLK arrival 1.948 delays 201 ports ahb_haddr ahb_hburst ahb_hprot ahb_hrdata ahb_hready ahb_hreadyout ahb_hresp ahb_hsel ahb_hsize ahb_htrans ahb_hwdata ahb_hwrite irq rst_fab_n scan_in scan_out
    FLAT func  slow reference clk_core registers 3670 mean 4.448 pin band_prim_data[278]$_DFFE_PP_/CLK arrival 4.448 delays 489 ports index_in mod_out rst_core_n s_axis_tdata s_axis_tlast s_axis_tready s_axis_tvalid scan_en scan_in scan_out sos_in test_mode
    FLAT func  slow reference jtag_tck registers 75 mean 0.570 pin u_jtag_tap/state[5]$_DFF_PN0_/CLK arrival 0.570 delays 10 ports jtag_tdi jtag_tdo jtag_tdo_en jtag_tms jtag_trst_n
    FLAT func  slow bound 8.448 from index_in rst_core_n sos_in
    FLAT func  slow bound 5.945 from rst_fab_n
    FLAT func  slow insertion clk_core all registers 27714 min 4.248 mean 5.370 max 5.910 skew 1.661
    FLAT func  slow insertion clk_core top registers 3670 min 4.248 mean 4.448 max 4.712 skew 0.464
    setup through band ports: worst 1.069 ns, u_band0/cfg_rdata[7]$_DFF_PN0_/Q to cfg_rdata[79]$_DFF_P_/D
    setup failing endpoints: 0 in the bands, 0 in the top
    hold through band ports: worst 0.388 ns, scan_in[13] to u_band1/capture_nw[39]$_DFF_P_/SCD
    hold failing endpoints: 0 in the bands, 0 in the top
    FLAT func  slow setup WNS    0.376 TNS     0.000  hold WNS    0.160 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT PASS func slow

All six timing sessions pass and the typical session ends ``FLAT
MEASURED func typ``.

.. list-table:: Flat timing before and after the fix (partition pass 8, top pass 7)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS before (ns)
     - Setup WNS after (ns)
     - Hold WNS before (ns)
     - Hold WNS after (ns)
   * - ``func``
     - slow
     - -0.600 (97 endpoints)
     - +0.376
     - -0.241 (2 endpoints)
     - +0.160
   * - ``func``
     - fast
     - +2.246
     - +2.693
     - -0.155 (3 endpoints)
     - +0.036
   * - ``shift``
     - slow
     - +2.576
     - +2.630
     - -0.241
     - +0.160
   * - ``shift``
     - fast
     - +3.374
     - +3.404
     - -0.155
     - +0.036
   * - ``mbist``
     - slow
     - -0.600
     - +0.376
     - -0.241
     - +0.160
   * - ``mbist``
     - fast
     - +2.246
     - +2.693
     - -0.155
     - +0.036

.. list-table:: ``clk_core`` budget reference
   :header-rows: 1

   * - Corner
     - Before, mean of every flip-flop (ns)
     - After, mean of the top's 3,670 flip-flops (ns)
     - After, reference pin
     - Top's signoff run, pass 7 (ns)
   * - slow
     - 5.370
     - 4.448
     - ``band_prim_data[278]$_DFFE_PP_/CLK``
     - 4.560
   * - typical
     - 3.496
     - 2.896
     - ``u_band_clip/c_r_pair[236]$_DFFE_PN_/CLK``
     - 2.898
   * - fast
     - 2.461
     - 2.045
     - ``cell_capture_lo[24]$_DFF_P_/CLK``
     - 1.995

The figures of the former reference are the mean over every flip-flop from
this run's insertion lines. The former reference also counted the 19 SRAM
clock pins. The signoff column is ``clock_arrival_clk_core`` of that run's
report, from its own extraction.

The worst paths left are met. At slow the worst setup is
``s_axis_tdata[9]`` to ``beat_data[9]`` (+0.376 ns), with the launch
reference at 4.71 ns late arrival, 1.32 ns in two hold delay cells on the
input and 0.96 ns in four buffers on the wire. The former hold misses meet
with margin in ``func`` (``s_axis_tready`` and ``scan_out[52]`` +0.63 ns at
slow and +0.23 ns at fast, ``scan_out[53]`` +0.91 and +0.34 ns), read from
one more session per corner with path reports added. The worst hold is at
fast inside every partition, on the scan input of
``u_gather/g_window[3].window_odd[59]`` (+0.036 ns).

Clock insertion delay and skew
------------------------------

Insertion delay of ``clk_core`` from its port to each flip-flop, midway
between early and late arrival, from the ``func`` sessions. Skew is the
largest minus the smallest insertion delay in the set.

.. list-table:: ``clk_core`` insertion delay and skew (partition pass 8, top pass 7)
   :header-rows: 1

   * - Corner
     - Registers
     - Count
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - slow
     - both levels
     - 27,714
     - 4.248
     - 5.370
     - 5.910
     - 1.661
   * - slow
     - top
     - 3,670
     - 4.248
     - 4.448
     - 4.712
     - 0.464
   * - slow
     - ``u_band0`` to ``u_band3``
     - 6,011 each
     - 5.454, 4.950, 5.159, 5.481
     - 5.704, 5.200, 5.409, 5.731
     - 5.882, 5.378, 5.588, 5.910
     - 0.428 each
   * - typical
     - both levels
     - 27,714
     - 2.766
     - 3.496
     - 3.848
     - 1.081
   * - typical
     - top
     - 3,670
     - 2.766
     - 2.896
     - 3.069
     - 0.302
   * - typical
     - ``u_band0`` to ``u_band3``
     - 6,011 each
     - 3.551, 3.227, 3.348, 3.568
     - 3.715, 3.391, 3.512, 3.732
     - 3.830, 3.506, 3.627, 3.848
     - 0.279 each
   * - fast
     - both levels
     - 27,714
     - 1.957
     - 2.461
     - 2.707
     - 0.751
   * - fast
     - top
     - 3,670
     - 1.957
     - 2.045
     - 2.168
     - 0.211
   * - fast
     - ``u_band0`` to ``u_band3``
     - 6,011 each
     - 2.508, 2.283, 2.358, 2.520
     - 2.616, 2.391, 2.465, 2.628
     - 2.695, 2.471, 2.545, 2.707
     - 0.188 each

The skew over both levels comes mostly from the partitions, whose
registers sit behind their own trees. Inside a partition it is the same in
all four, which share one netlist and one SPEF. Between them the top's tree
delivers the clock to ``u_band1`` first and to ``u_band3`` last, 0.53 ns
later at slow.

.. list-table:: Fabric and TAP clocks, top only
   :header-rows: 1

   * - Clock
     - Registers
     - Slow min, mean, max, skew (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_fab``
     - 98
     - 1.771, 1.945, 2.975, 1.203
     - 1.170, 1.286, 1.954, 0.784
     - 0.834, 0.917, 1.377, 0.543
   * - ``jtag_tck``
     - 75
     - 0.564, 0.570, 0.639, 0.076
     - 0.362, 0.367, 0.413, 0.051
     - 0.250, 0.254, 0.283, 0.032

Bad inputs
----------

``make flat-timing-fails`` (the functional constraints with the core
period cut by half) still fails as it must::

    FLAT func  slow setup WNS   -3.791 TNS -24037.163  hold WNS    0.160 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks

``make flat-timing-reference-fails`` reads the functional constraints with
the ``clk_core`` port budgets counted from the first register of ``u_band0``
(``tests/cases/flat_timing_band_reference``), and fails on the reference::

    FLAT func  slow reference clk_core registers 3670 mean 4.448 pin u_band0/_32841_/CLK arrival none delays 486 ports mod_out s_axis_tdata s_axis_tlast s_axis_tready s_axis_tvalid scan_en scan_in scan_out test_mode fault not a register of the top
    FLAT func  slow setup WNS   -0.867 TNS   -50.245  hold WNS   -0.479 TNS    -1.155  unchecked 0  reference faults 1  parasitics routed, propagated clocks

A session log without one of the insertion lines, with a figure that is not
a number (``nan``), without the summary line, without the reference line or
without the verdict line fails in make, which was tried with a stand-in for
``sta`` that printed an edited log.

Not checked
-----------

The hand-off SPEF of these passes holds one extraction at the nominal
capacitance, written once for each corner (the three files differ only in
their date line). The slow and fast sessions therefore differ in their
libraries alone, where signoff scales the capacitance by 1.12 at slow and
0.88 at fast. That is why the top's mean arrival matches signoff's within
2 ps at the typical corner and not at the others. Setup and hold are not
checked at the typical corner.

Without SPEF the target estimates the wires with ideal clocks and prints no
insertion figures. That form serves placed databases. It was run once in
``func`` at slow on these final databases, to see it read and report, and
failed hold by 0.633 ns at the cell memory's data inputs, whose clock the
routed tree brings about 1.5 ns ahead of the top's flip-flops.

Partition pass 9 and top pass 8
-------------------------------

The same target ran on the databases that ``make signoff`` built from commit
1c27392, with each level's views' SPEF (now at signoff's capacitance scaling
of each corner). Every mode passes at slow and fast, nothing fails inside the
partitions or through their ports, and the reference is the top's own
registers::

    FLAT func  slow setup WNS    0.153 TNS     0.000  hold WNS    0.177 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT func  fast setup WNS    2.800 TNS     0.000  hold WNS    0.034 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT shift slow setup WNS    3.218 TNS     0.000  hold WNS    0.177 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT shift fast setup WNS    3.678 TNS     0.000  hold WNS    0.034 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT mbist slow setup WNS    0.153 TNS     0.000  hold WNS    0.177 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT mbist fast setup WNS    2.800 TNS     0.000  hold WNS    0.034 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks

.. list-table:: Insertion delay min, mean, max and skew (ns), partition pass 9 and top pass 8
   :header-rows: 1

   * - Clock, registers
     - Slow
     - Typical
     - Fast
   * - ``clk_core``, both levels (27,714)
     - 4.171, 5.292, 5.879, 1.708
     - 2.642, 3.361, 3.736, 1.093
     - 1.815, 2.307, 2.559, 0.743
   * - ``clk_core``, top (3,670)
     - 4.171, 4.400, 4.754, 0.582
     - 2.642, 2.789, 3.008, 0.366
     - 1.815, 1.917, 2.062, 0.247
   * - ``clk_fab`` (98)
     - 1.828, 1.991, 2.809, 0.981
     - 1.164, 1.267, 1.782, 0.618
     - 0.797, 0.867, 1.214, 0.418
   * - ``jtag_tck`` (75)
     - 0.442, 0.447, 0.486, 0.044
     - 0.277, 0.283, 0.310, 0.032
     - 0.187, 0.192, 0.209, 0.022

The bad inputs were not run again on these databases.

Partition pass 10 and top pass 9: one hold miss, and its cause
---------------------------------------------------------------

``make signoff`` at commit c3bfe78 ran the target on its own build. Setup
passes everywhere; hold misses by 3 ps at one partition input at the fast
corner, the same path in every mode::

    FLAT func  slow setup WNS    0.194 TNS     0.000  hold WNS    0.177 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT func  fast setup WNS    2.799 TNS     0.000  hold WNS   -0.003 TNS    -0.003  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT shift fast setup WNS    3.676 TNS     0.000  hold WNS   -0.003 TNS    -0.003  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT mbist fast setup WNS    2.799 TNS     0.000  hold WNS   -0.003 TNS    -0.003  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    hold through band ports: worst -0.003 ns, band_prim_data[519]$_DFFE_PP_/Q to u_band3/prim_data_q[117]$_DFF_P_/D

The top, timing the partition through its fast view, read the same path as
its worst hold path at +0.054 ns (``views/final_paths_fast.rpt``, the view's
hold check 0.484 ns for a falling input). The partition's own timing with
the SDC's 5% derates gives 0.547 ns for that check and without them 0.485
ns; a fast view written with the derates set to 1.0 was byte for byte the
same as the one written with them. ``write_timing_model`` leaves the derates
out, so every input check of the views was optimistic by 5% of the
partition's clock latency and input path. The fix is in the view writer
(plan, Port budgets): each input's checks move by the difference of its
worst slack inside the partition without and with the derates. On partition
pass 10's database this moved all 193 hold and 193 setup checks, by up to
0.071 ns at fast and 0.168 ns at slow; ``prim_data[117]`` now reads 0.540 and
0.547 ns.

To see the fix work before the next build, the partition's views were
written again with it into a scratch folder, and the top's ECO stage, its
finishing and its views were run again from pass 9's routed database on
them (not a pass of its own: scratch, four threads). The ECO now saw the
path (hold -0.009 ns before repair) and mended it in its one round (48 cells
added or changed, 151 nets routed again, 0 router markers; setup +0.201 ns,
hold +0.053 ns). Flat timing on that database and the partition's pass 10:

every mode passes at slow and fast, nothing fails inside the partitions or
through their ports, and the worst hold is back at pass 8's +0.034 ns::

    FLAT func  slow setup WNS    0.201 TNS     0.000  hold WNS    0.177 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT func  fast setup WNS    2.817 TNS     0.000  hold WNS    0.034 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT shift slow setup WNS    3.215 TNS     0.000  hold WNS    0.177 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT shift fast setup WNS    3.676 TNS     0.000  hold WNS    0.034 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT mbist slow setup WNS    0.201 TNS     0.000  hold WNS    0.177 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT mbist fast setup WNS    2.817 TNS     0.000  hold WNS    0.034 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks

That database had no GDS and no signoff run; the next build takes the fix
from the start.

.. list-table:: Insertion delay min, mean, max and skew (ns), partition pass 10 and top pass 9
   :header-rows: 1

   * - Clock, registers
     - Slow
     - Typical
     - Fast
   * - ``clk_core``, both levels (27,714)
     - 4.228, 5.334, 5.912, 1.684
     - 2.680, 3.386, 3.754, 1.073
     - 1.842, 2.325, 2.570, 0.727
   * - ``clk_core``, top (3,670)
     - 4.228, 4.450, 4.796, 0.568
     - 2.680, 2.822, 3.036, 0.356
     - 1.842, 1.940, 2.082, 0.239
   * - ``clk_fab`` (98)
     - 1.802, 1.986, 2.808, 1.006
     - 1.146, 1.266, 1.786, 0.640
     - 0.784, 0.868, 1.219, 0.435
   * - ``jtag_tck`` (75)
     - 0.443, 0.448, 0.487, 0.044
     - 0.279, 0.283, 0.311, 0.032
     - 0.188, 0.191, 0.209, 0.022

Top pass 10 and partition pass 11 (``make signoff`` at commit c6b3ed4)
-----------------------------------------------------------------------

The flat run on both levels' final netlists and the views' SPEF, as
``make signoff`` calls it. Hold passes in every mode at both corners, the
worst +0.034 ns, so the views' derates closed pass 9's partition-input miss.
Setup misses by 0.019 ns at slow in ``func`` on one top path, the memory
BIST compare from ``u_mbist_ctrl/expected[2]`` to ``u_mbist_ctrl/fail_top``,
which the top's ECO had left at the same figure on its own extraction and
which signoff's top run meets. The path and the trials on it are in
``top-full-pass.rst``, pass 10. The run's log folder was on a machine that has
since been replaced, so its lines and its insertion figures are not copied
here; the table above is still that of partition pass 10 and top pass 9.

The fix for the next pass (commit 7da2fd7) gives ``fail_top`` about 0.3 ns
of useful skew at slow through three buffers on its clock pin. That adds
about 0.3 ns to the top's maximum ``clk_core`` insertion at slow, on that one
register.

Top pass 11 and partition pass 12 (``make signoff`` at commit 0bbd9b6)
-----------------------------------------------------------------------

With three late buffers on ``fail_top``'s clock, the miss grew::

    FLAT func  slow setup WNS   -0.105 TNS    -0.105  hold WNS    0.187 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT func  fast setup WNS    2.755 TNS     0.000  hold WNS    0.032 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT shift slow setup WNS    3.179 TNS     0.000  hold WNS    0.188 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT shift fast setup WNS    3.667 TNS     0.000  hold WNS    0.032 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT mbist slow setup WNS   -0.105 TNS    -0.105  hold WNS    0.187 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT mbist fast setup WNS    2.755 TNS     0.000  hold WNS    0.032 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks

The top's ECO ended on the same figure, and signoff's own top run missed the
path by 0.003 ns. Nothing fails inside the partitions or through their ports
(worst through the ports: setup +1.160 ns, hold +0.048 ns). The path and its
cause are in ``top-full-pass.rst``, pass 11; the fix (commit 2cc54ae)
registers the compare for each memory.

Top pass 12 and partition pass 13 (``make signoff`` at commit 2cc54ae)
-----------------------------------------------------------------------

With the compare registered for each memory (plan, Partition outline), every
mode passes at slow and fast, and nothing fails inside the partitions or
through their ports::

    FLAT func  slow setup WNS    0.051 TNS     0.000  hold WNS    0.187 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT func  fast setup WNS    2.806 TNS     0.000  hold WNS    0.034 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT shift slow setup WNS    3.031 TNS     0.000  hold WNS    0.188 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT shift fast setup WNS    3.612 TNS     0.000  hold WNS    0.034 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT mbist slow setup WNS    0.051 TNS     0.000  hold WNS    0.187 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks
    FLAT mbist fast setup WNS    2.806 TNS     0.000  hold WNS    0.034 TNS     0.000  unchecked 0  reference faults 0  parasitics routed, propagated clocks

The worst setup path at slow is now in the top's clip,
``u_band_clip/g_piece[1].u_xr/a[1]`` to ``piece_data[353]`` (+0.051 ns, the
figure at which the top's ECO ended); neither ``fail_top`` nor the three new
compare registers is among the 20 worst ``clk_core`` endpoints at slow, which
reach +0.32 ns. Through the ports the worst setup is +1.159 ns
(``u_band0/bist_fail`` to the top's ``bist_fail[0]``) and the worst hold
+0.077 ns at fast (``band_prim_data[514]`` to ``u_band3/prim_data_q[112]``).
The step took 742 s. The typical session printed the reference and insertion
lines and ended ``timing not checked at this corner``, as it should.

.. list-table:: Insertion delay min, mean, max and skew (ns), partition pass 13 and top pass 12
   :header-rows: 1

   * - Clock, registers
     - Slow
     - Typical
     - Fast
   * - ``clk_core``, both levels (27,717)
     - 4.279, 5.350, 5.903, 1.624
     - 2.712, 3.393, 3.743, 1.031
     - 1.862, 2.324, 2.555, 0.693
   * - ``clk_core``, top (3,673)
     - 4.279, 4.519, 4.873, 0.594
     - 2.712, 2.862, 3.076, 0.364
     - 1.862, 1.962, 2.100, 0.238
   * - ``clk_fab`` (98)
     - 1.991, 2.114, 2.483, 0.492
     - 1.255, 1.332, 1.556, 0.301
     - 0.849, 0.901, 1.046, 0.197
   * - ``jtag_tck`` (75)
     - 0.683, 0.693, 0.749, 0.065
     - 0.431, 0.437, 0.477, 0.046
     - 0.292, 0.296, 0.321, 0.029
