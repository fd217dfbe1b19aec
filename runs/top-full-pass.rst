Top: first full pass
====================

The top went through ``make LEVEL=ledge_rip`` several times in this pass,
first on views of the placed partition (``BLOCK_VIEW_DIR=views_placed``) and
then on the views of the routed partition. Each trial stopped at the clock
tree or at global route once its reports showed the next cause, so these
figures are from the flow's own estimates, not from signoff.

Findings and fixes
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What the reports showed
     - Cause
     - Fix
   * - placed views
     - setup -11.1 ns and hold -9.8 ns after the tree; 46 delay buffers at
       the root of the register tree
     - the placed partition's Liberty gives a clock insertion of 5.05 ns,
       from an unbuffered clock net, and the tree builder balanced the top's
       registers to it
     - the top is built on the routed partition's views (``views``), which
       give 2.10 ns at the slow corner
   * - placed views, global route
     - 4,471 overflow after 5 iterations, on the ``mod_out`` nets under the
       bands (capacity 0)
     - port buffers on ``mod_out`` were legalized into the channels, and the
       nets ran sideways through the 7.56 um below the bands
     - ``mod_out`` nets are dont_touch from the floorplan on, so each band's
       output buffer drives its pin straight down
   * - placed views, IR drop estimate
     - 66% worst drop in one row right above the bands
     - the core grid's TopMetal1 straps start at that row, whose lower rail
       got no via
     - the lowest row above the bands is left out
   * - routed views
     - setup -1.22 ns on ``scan_out[36]`` (band 3 to a pin 6 mm away)
     - the band chains' pins were west of the macros; the pin rules named
       bus bits with escaped brackets, which matched no port, so the rule
       never applied (``STA-0366``)
     - the rules name bits as the timer does, and each band's chains end at
       pins above that band
   * - routed views
     - setup -0.53 ns to ``A_BIST_DIN`` of the cell memories
     - one BIST data register drove 160 macro pins through a chain of 21
       fanout buffers
     - 20 copies of the register in ``mbist_ctrl``, one for each eight pins
   * - place density 0.50
     - setup -0.57 ns after placement, -0.76 ns after the tree, on
       ``band_clip`` paths with chains of 25 ``rebuffer`` cells
     - the spread placement stretched the clip adders, and setup repair
       strung buffers in series
     - density back to 0.60
   * - density 0.60, Metal3 adjustment 0.35
     - overflow 0 after 10 extra iterations; setup -0.43 ns at global route
       on ``band_clip`` paths (``c_xr``, ``piece_data``)
     -
     - carried into detailed routing; the clip stage's timing is open
