Partition clock tree and global route
=====================================

The placed partition went through ``make LEVEL=ledge_band cts global_route``
(``flow/cts.tcl`` and ``flow/global_route.tcl`` with the settings in
``flow/ledge_band/backend.tcl``), with the slow and fast corners loaded.

Clock tree
----------

The tree uses clusters of at most 8 sinks (the cells' fanout limit binds the
tree too) and a buffer distance of 100 um. After the tree the SDC is read
again, so the port budgets follow the tree, and repair runs for setup and for
hold with a 0.05 ns margin::

    tree         slow setup WNS 0.050 ns, hold WNS -1.074 ns TNS -260.256 ns
    tree         fast setup WNS 2.227 ns, hold WNS -0.503 ns TNS -127.982 ns
    final        slow setup WNS 0.077 ns, hold WNS 0.069 ns
    final        fast setup WNS 2.259 ns, hold WNS 0.033 ns
    clock buffers 2185
    cells 34229

Most of the hold misses before repair were at the SRAM input pins, whose hold
requirement is about 1 ns at the slow corner. The tree takes 2,185 buffers for
about 6,000 flip-flops and 57 gated branches, because of the fanout limit.

Global route
------------

Decap cells were inserted before routing, 4.50% of the standard-cell area
(2,672 cells), and a diode was put at each of the 196 input ports. With the
layer adjustments of the closing notes (Metal2 0.65, Metal3 0.5, 0.15 above)
the route closed with no overflow (``runs/ledge_band-groute-congestion.txt``)::

    Metal2          114873         57677           50.21%             0 /  0 /  0
    Metal3          228303        119162           52.19%             0 /  0 /  0
    Total          1101189        318209           28.90%             0 /  0 /  0
    slow setup WNS 0.010 ns, hold WNS 0.109 ns
    fast setup WNS 2.117 ns, hold WNS 0.048 ns
    cells 37240

Detailed route
--------------

The first detailed route with up to 64 iterations ran for over an hour: the
violations fell to 2 to 6 by the eighth iteration and the stubborn-tile
passes after it took minutes each without clearing them. The route was
stopped and started again with eight iterations, so that the markers are
reported and the finishing stages can run. It ended with 4 markers, all
Metal2 spacing at the north edge between the ``clk_core`` pin and the
``scan_in[5]`` and ``scan_in[6]`` pins beside it::

    violation type: Metal Spacing
        srcs: net:clk_core net:scan_in[6]
        bbox = (993.2200, 1140.1550) - (993.5000, 1141.5600) on Layer Metal2

The clock root net carries the tree builder's non-default rule (wider
spacing), while the pin placer puts ``clk_core`` one track from its
neighbours, so the router cannot meet both. The fix is to build the tree with
``-apply_ndr none`` or clear the rule on the root net, or to keep tracks free
beside ``clk_core`` in the pin plan; more router passes do not help. The tree
also needed 1,144 hold buffers, most at the SRAM inputs, whose hold time is
about 1.05 ns at the slow corner and whose clock arrives late (2.39 ns);
clocking the macros earlier than the registers would remove most of them. The antenna check after the route found
20 violations; ``repair_antennas`` cleared them in the global route view and
a second detailed pass for the new diodes was running when the session
ended. No GDS, fill, abstract or sign-off run of the routed partition exists
yet.
