First synthesis and the rasterizer count
=========================================

Both levels were synthesized at full size with ``flow/synth.tcl`` at the slow
corner, before any scan or repair. The partition was synthesized three times,
once for each allowed value of ``RASTERIZERS``.

.. list-table::
   :header-rows: 1

   * - Level
     - ``RASTERIZERS``
     - Cells
     - Cells without ABC buffers
     - Area with macros (um2)
   * - ``ledge_band``
     - 1
     - 22,502
     - 20,906
     - 1,036,211
   * - ``ledge_band``
     - 2
     - 24,891
     -
     -
   * - ``ledge_band``
     - 3
     - 27,814
     -
     - 1,111,508
   * - ``ledge_rip``, bands as black boxes
     -
     - 21,790
     - 20,360
     - 706,018

The plan's 17,000 cells a partition assumed about 4,600 flip-flops. The
partition has 6,011 after synthesis: the 8-entry piece FIFO (1,072 bits of
134-bit pieces), the shadow and active start offsets (768) and the windows
and capture flops (2,304) take most of them. One rasterizer comes nearest to
17,000, so ``RASTERIZERS`` is 1 and the rated tile is 750 spans a band. The
count is still above the plan, so the plan now gives the measured figures.
The top is above its 14,000 for the same reason, mostly the full-width
clipping arithmetic of ``band_clip`` (10,986 cells by the unit count of the
hierarchical run). Both are under the specification's limit of 1.5 times the
``cells`` setting (51,000 and 42,000).

The render budget was worked again for one rasterizer (2,000 cycles for 750
two-word spans with the clear), and the workload run measured 2,021.
