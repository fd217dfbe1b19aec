Three RTL defects after release 1.0
===================================

Three defects of release 1.0's RTL show at the ports by the specification's
own rules. They touch both levels, so they were mended together and the
partition and the top were laid out and signed off again (partition pass 18
and top pass 17, ``partition-full-pass.rst`` and ``top-full-pass.rst``). The
bench received a test for each, written from the specification, that fails
on release 1.0's RTL (commit 69f9691) and passes on the mended RTL (commit
7627104), by ``signoff run signoff/ledge_rip.toml --only lock,design,bench``.

Start-of-scan and index held through a core reset
-------------------------------------------------

``sweep_ctrl`` reset its synchronizers and the edge detectors' delayed
levels to 0, so a pin that was high through a core reset gave a rising edge
once the synchronizer let its level through. With ``sos_in`` high at the
release, a sweep started with no start-of-scan behind it, the next real one
came within 4,160 cycles and was ignored, and every later sweep of that
revolution used the previous facet's row of the table. With ``index_in``
high at the release the facet became known at once and the next sweep ran
as facet 0.

Fix: each edge detect is armed once the synchronizer, flushed of its reset
value, shows the pin low. The specification now says so in section
Start-of-scan and index.

Tests: ``test=sos`` holds ``sos_in`` (150-cycle pulses every 4,200 cycles)
over the end of a 300-cycle core reset and has the table hold a different
step for each facet; ``test=reset_core`` holds a 200-cycle index pulse over
the end of the reset. On release 1.0's RTL::

    BENCH FAIL at 455761.550 ns: STATUS after a core reset that ended with sos_in high: 0x0014 reads 00000104, expected 00000000 under mask 00001fff
    BENCH FAIL at 206686.550 ns: STATUS after a core reset that ended with index_in high: 0x0014 reads 00000001, expected 00000000 under mask 00001fff

A core reset during memory BIST
-------------------------------

The registers that drive each macro's ``A_BIST_EN`` (``mbist_ctrl``'s
``bist_enable`` for the cell memory and the f-theta table, each bitmap port's
``port_bist_enable`` in the partition) were cleared by the core reset in the
same instant as the registers that drive ``A_MEN`` and ``A_BIST_MEN``, so a
reset in the middle of a run changed ``A_BIST_EN`` one edge after an access.

Fix: two hold registers without reset stretch the fall of ``A_BIST_EN`` by
two cycles at both levels, and the top's functional stop and the bitmap's
access stop also take four hold registers of the BIST enable, so that no
functional access reaches a macro within two cycles of that fall however
short the reset (the table refresh at the top and the tile clear in a band
start right after a reset).

Tests: ``test=mbist`` resets the core for five cycles at a random point 1,000
to 4,000 cycles into each of eight BIST runs, then reloads and prints. The
bench's macro models now fail a run on any ``A_MEN`` or ``A_BIST_MEN`` from
two edges before to two edges after a change of ``A_BIST_EN``, so the
netlist runs judge the guard too; they judge it from the release of the
power-on reset, because a netlist started from a random state moves
``A_BIST_EN`` before any reset has acted (the first version of the check
failed every gate-level run of the partition at 18.668 ns, in the signoff run
of the first layout of commit 7627104). On release 1.0's RTL::

    BENCH FAIL at 608834.036 ns: access in the two cycles before or the cycle of a change of A_BIST_EN to 0 in ledge_rip_tb.dut.u_sweep_ctrl.u_ftheta.u_macro (A_MEN 0, A_BIST_MEN 0, access one and two cycles before 1 and 1), after: core reset 0
    %Error: sram_512x64.sv:49: Assertion failed in ledge_rip_tb.dut.u_expander.u_cell_lo

With the top mended and release 1.0's ``bitmap.sv``, the models caught the
partition at the first reset, in ``u_band0.u_bitmap.u_sram_nw.u_macro``.

RENDER_CYCLES after a swap
--------------------------

``RENDER_CYCLES`` was the counter itself: a swap cleared it and it counted
while the new render tile was incomplete, so after the last tile it counted
on to 65,535.

Fix: the count runs in a counter of its own, and the register is loaded in
the cycle in which the last band's ``tile_done`` is seen. It reads 0 after a
core reset until a tile started by a swap completes, which the specification
now states.

Tests: ``test=basic`` reads the register twice, 2,000 cycles apart, after the
last tile; ``test=swap`` reads it while the first tile started by a swap
since a core reset is incomplete. On release 1.0's RTL::

    BENCH FAIL at 333411.550 ns: RENDER_CYCLES reads 4572 and then 6585 with no tile rendering, the last completed tile took 7573
    BENCH FAIL at 366949.050 ns: RENDER_CYCLES while the first tile rendered from a swap since the core reset is incomplete: 0x0020 reads 00001849, expected 00000000 under mask 0000ffff

Run times
---------

The twelve runs took about 16.1 s together before the tests and 18.4 s after
(best of five on a loaded machine): ``sos`` from 419 to 594 us simulated,
``reset_core`` from 202 to 345 us, ``mbist`` from 584 to 876 us and ``basic``
from 316 to 333 us.

Not covered
-----------

The RTL runs use signoff's fixed seed, so the eight reset points of the
``mbist`` run fall at the same cycles (about 1,774 to 3,490 after each start)
in every RTL run; only the netlist runs reseed them. The 512x64 wrapper's own
assertion checks one cycle on each side of a change, the 512x32 wrapper's
and the models' two.

Specified after release 1.0.1
-----------------------------

Two gaps of this list are now written in the interface notes, from a reading
of ``sweep_ctrl.sv`` and ``ledge_band.sv``, with no change to the RTL:

- ``STATUS.facet`` gives the facet of the last accepted start-of-scan: 0 after
  a core reset, a count of accepted start-of-scans modulo 16 while the facet
  is unknown, and 0 again at the first start-of-scan accepted after the
  index pulse. ``facet_known`` rises with the index pulse, so between the two
  the register reads the facet as known with the old count. ``test=sos`` now
  reads facet 1 in the first sweep after a core reset and, ten cycles after
  the index pulse and before the next start-of-scan, ``facet_known`` with
  facet 2. Each read was seen to fail on a copy of the RTL changed for it
  (``signoff run --only design,bench``, 16 of 17 items): counting held while
  the facet is unknown gave ``STATUS is 000000f4 in the first sweep with the
  facet unknown, expected facet 1``, and the facet cleared by the index pulse
  itself gave ``STATUS is 000000f9 after the index, before the next
  start-of-scan, expected facet_known, facet 2``. On the RTL as built, 17 of
  17 items passed.
- ``tile_done`` at the partition's pins is low from the second cycle after the
  cycle in which ``step_swap`` is high (the input register, then the output
  register), until the next tile is complete; the top waits eight cycles
  after a swap before it reads the four bands as done. The render-load bench
  judges it at every swap (``tile_done still high ... cycles after the
  swap``), at every swap of the 10,000 runs at each of one to three
  rasterizers at commit 4ff7cdc (``render-load.rst``). On a copy of the RTL
  whose band ignores the swap in its completion term, the run at one
  rasterizer failed with ``RENDER LOAD FAIL: cycle 1999: tile_done still
  high 2 cycles after the swap``.
