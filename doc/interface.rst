Ledge-RIP interface
===================

Ledge-RIP takes swath primitives from a 64-bit AXI4-Stream, unrolls cell
references, clips trapezoids into four bands of 16 lines, renders each band
into a double-buffered bitmap and prints the bitmap as 64 modulator bits, one
bit per beam per ``clk_core`` cycle. This document specifies what is seen at
the ports and registers of the top (``ledge_rip``) and of the band partition
(``ledge_band``), fully enough to verify from. The reference model in
``model/`` implements the same rules.

Conventions
-----------

A cycle is a ``clk_core`` cycle unless stated. "Cycle N" is the interval that
starts at rising edge N. Numbers are decimal unless written ``0x``. Signed
fields are two's complement. A fixed-point format *a.b* has *a* integer bits
(including the sign) and *b* fraction bits. ``floor`` of a fixed-point value is
an arithmetic right shift by its fraction bits.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func, mbist)
     - Period (shift)
     - Logic
   * - ``clk_core``
     - 8.333 ns
     - 40 ns
     - stream, expander, clipping, sweep control, bands, memory BIST
   * - ``clk_fab``
     - 12.5 ns
     - 40 ns
     - AHB-Lite slave and its own registers
   * - ``jtag_tck``
     - 50 ns
     - 50 ns
     - TAP

The three clocks are asynchronous to each other. Each domain has its own reset
(``rst_core_n``, ``rst_fab_n``, ``jtag_trst_n``), asserted asynchronously and
released through a two-flop synchronizer in its own domain. ``jtag_trst_n``
resets the TAP asynchronously. While ``test_mode`` is 1 every reset is held
inactive inside the design.

The core reset reaches each band through the same number of register stages,
so all four bands leave reset in the same cycle.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``, ``clk_fab``
     - in
     - 1
     -
     - clocks
   * - ``rst_core_n``, ``rst_fab_n``
     - in
     - 1
     -
     - domain resets, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk_core``
     - stream data
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - ``clk_core``
     - stream valid, end of tile
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     - stream ready
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - ``clk_fab``
     - AHB-Lite select, direction, bus ready
   * - ``ahb_haddr``
     - in
     - 16
     - ``clk_fab``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_fab``
     - transfer type
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
     - ``clk_fab``
     - size (only 32-bit is legal), burst (ignored)
   * - ``ahb_hprot``
     - in
     - 4
     - ``clk_fab``
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fab``
     - write data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - ``clk_fab``
     - slave ready, response (1 is ERROR)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fab``
     - read data
   * - ``irq``
     - out
     - 1
     - ``clk_fab``
     - interrupt, active high level
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - in
     - 1
     - ``jtag_tck``
     - IEEE 1149.1 TAP
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - out
     - 1
     - ``jtag_tck``
     - TDO and its enable, both change on the falling edge of TCK
   * - ``sos_in``, ``index_in``
     - in
     - 1
     - asynchronous
     - start-of-scan and once-per-revolution index, active high, at least 3
       ``clk_core`` cycles high and 3 cycles low
   * - ``mod_out``
     - out
     - 64
     - ``clk_core``
     - modulator bits, bit 16b+i is beam i of band b
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 56
     - per chain
     - chain 12b+c is chain c of band b; 48 to 53 and 55 are the top's
       ``clk_core`` chains, 54 its ``clk_fab`` chain

In the RTL the top's own ``scan_out`` bits are 0 and the band chains pass
through the bands' scan ports. The chains are stitched after synthesis.

Primitive stream
----------------

Format
~~~~~~

The stream carries 128-bit records, each sent as two beats: bits 127:64 in the
first beat, bits 63:0 in the second. Bits 127:124 hold the opcode. Reserved
bits must be 0 and are ignored.

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Record
     - In the stream
     - In a cell
   * - 0
     - NOP
     - ignored
     - ignored
   * - 1
     - TRAP
     - rendered with offset 0
     - rendered with the offset accumulated at that level
   * - 2
     - REF
     - walks a cell at level 1
     - walks a cell one level deeper, or is dropped beyond level 4
   * - 3
     - END
     - ignored
     - ends the cell and returns to the level above
   * - 4
     - LOAD
     - writes the following records into the cell memory
     - ignored
   * - 5 to 15
     - reserved
     - ignored
     - ignored

.. list-table:: TRAP
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 123:112
     - ``height``, lines covered (0 covers none)
     - unsigned 12
   * - 111:96
     - ``y0``, first line, relative to the tile's first line
     - signed 16
   * - 95:72
     - ``xl0``, left edge at line ``y0``, pixels
     - signed 16.8
   * - 71:48
     - ``xr0``, right edge at line ``y0``, pixels
     - signed 16.8
   * - 47:24
     - ``dxl``, left edge step per line, pixels
     - signed 8.16
   * - 23:0
     - ``dxr``, right edge step per line, pixels
     - signed 8.16

.. list-table:: REF
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 120:112
     - ``address`` of the cell's first record
     - unsigned 9
   * - 111:96
     - ``dy``, line offset added at this level
     - signed 16
   * - 95:80
     - ``dx``, pixel offset added at this level
     - signed 16

.. list-table:: LOAD
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 120:112
     - ``address`` of the first record written
     - unsigned 9
   * - 105:96
     - ``count`` of records that follow (at most 512)
     - unsigned 10

The ``count`` records after a LOAD are its payload. They are written, without
being interpreted, to addresses ``address``, ``address`` + 1 and so on, modulo
512. A count above 512 is taken as 512.

End of tile
~~~~~~~~~~~

``s_axis_tlast`` is read on the second beat of every record that is not a LOAD
payload record, and ends the tile after that record. It is ignored on a first
beat and throughout a LOAD payload. A NOP with ``tlast`` ends an empty tile. The
records up to and including the one that carries ``tlast`` form one tile. The
next record belongs to the next tile and is rendered into the next render
buffer.

Cell walks
~~~~~~~~~~

The cell memory holds 512 records of 128 bits (the two 512x64 macros read side
by side). A REF in the stream starts a walk at level 1 at its address with the
offset (``dx``, ``dy``). The walk reads records at consecutive addresses,
wrapping from 511 to 0, until the END of that cell:

* TRAP: rendered with the accumulated offset of the current level.
* REF inside a level-k cell, k < 4: the walk descends to level k+1 at the REF's
  address, with the level's offset plus the REF's (``dx``, ``dy``). After that
  cell's END the walk continues at the record after the REF.
* REF inside a level-4 cell: dropped. The ``nest_error`` flag is set and the walk
  continues with the next record.
* END: returns to the level above. The END of the level-1 cell ends the walk.
* Any other record: ignored.

A cell without an END is walked around the whole memory forever. The host must
end every cell. The cell memory's contents are undefined until loaded.

Ordering
~~~~~~~~

Records take effect in stream order. A walk is finished before the next stream
record is read, and a LOAD's writes are finished before the record after its
payload is read. So a REF after a LOAD of the same cell walks the new records,
and a LOAD after a REF does not change that walk.

Geometry
~~~~~~~~

A TRAP rendered with offset (``ox``, ``oy``) covers lines ``y`` with
``Y0 <= y < Y0 + height``, where ``Y0 = y0 + oy``. On line ``y`` its edges are

* ``XL(y) = xl0 + ox + dxl * (y - Y0)``
* ``XR(y) = xr0 + ox + dxr * (y - Y0)``

computed exactly, with no wrap. Offsets accumulate exactly over the four
levels. The span on line ``y`` covers the pixels ``p`` with
``max(floor(XL), 0) <= p < min(floor(XR), 4096)``. A span with no pixel writes
nothing. Only lines 0 to 63 of the tile are rendered. Rendering sets pixels and
never clears one, so the order in which spans are written does not matter.

The tile is 64 lines of 4,096 pixels. Band b holds lines 16b to 16b+15. In
band b, line ``y`` is band line ``y - 16b``, and beam i prints band line i.
Pixel p of a line is bit ``p mod 64`` of word ``floor(p / 64)``.

Stream throughput
~~~~~~~~~~~~~~~~~

``s_axis_tready`` is low while a walk is in progress, while a LOAD payload
record waits for its write, while the clipping stage waits for a band's
credit, during memory BIST and while the core is in reset. Because the input
skid buffer holds two beats, up to two beats are still accepted after such a
stall begins. The rated render time (see Sweep) holds for a tile sent in
band-balanced order: at every point of the stream, the pieces sent so far to
any band differ in number from those sent to any other band by at most eight,
and the tile has at most 1,500 records in the stream (records walked in cells
are not counted).
A tile sent band after band, or ordered by leading x with its artwork spread
unevenly over the bands, can stall the expander on one full band while the
others idle, and then misses the sweep.

Pieces and credits
------------------

The clipping stage cuts each rendered TRAP into at most four pieces, one for
each band that it covers, and sends them to the bands in the same cycle. Each
band has eight credits at the top. A piece is sent only with a credit in hand,
and the band returns a credit with a one-cycle ``prim_credit`` pulse for each
entry that it takes from its 8-entry FIFO. At the end of a tile the top sends
an end-of-tile piece to every band, which also takes a credit. A TRAP that
covers lines of a band sends that band a piece even when the piece sets no
pixel.

.. list-table:: ``prim_data``
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 133
     - ``eot``, end of tile (all other fields 0)
     - 1 bit
   * - 132:129
     - ``first_line``, band line of the piece's first line
     - unsigned 4
   * - 128:124
     - ``line_count``, 1 to 16
     - unsigned 5
   * - 123:86
     - ``xl``, left edge on ``first_line``
     - signed 22.16
   * - 85:48
     - ``xr``, right edge on ``first_line``
     - signed 22.16
   * - 47:24
     - ``dxl``
     - signed 8.16
   * - 23:0
     - ``dxr``
     - signed 8.16

The piece's edges are exact: for the piece of band b, ``xl = XL(Yf)`` with
``Yf = max(Y0, 16b)``, and likewise ``xr``. The band's span on piece line k is
``[max(floor(xl + k*dxl), 0), min(floor(xr + k*dxr), 4096))``. The widths are
enough for every TRAP of the stream format, so no value wraps.

Band rendering
--------------

Each band holds two tiles: tile A in macros ``nw`` (even words) and ``ne`` (odd
words), tile B in ``sw`` and ``se``. Word ``w`` of band line ``l`` is at address
``32*l + floor(w/2)`` of the even macro (``w`` even) or the odd macro (``w``
odd). One tile is the render tile and the other the print tile.

The rasterizers (``RASTERIZERS``, one in this design) take pieces from the FIFO
in arrival order, one piece each at a time, and turn every span into masked word writes
with all data bits 1. Each macro of the render tile takes one write a cycle,
from either rasterizer or the tile clear. Two rasterizers that write the same
word in one cycle cannot occur, because each macro has one write slot; writes
to the same word in different cycles both take effect. The write order is free.

A render tile is cleared (512 writes of 0 to each of its two macros) after a
core reset and after every swap, before any piece is rendered into it. A band
reports ``tile_done`` once its clear is done, the end-of-tile piece has been
taken and every span before it is written. ``tile_done`` falls when the band
receives ``step_swap``: it is low from the second cycle after the cycle in
which ``step_swap`` is high, and stays low until the next tile is complete. Pieces of the next tile wait in the FIFO until the
swap, and the band takes no piece after an end-of-tile piece until the swap.

Sweep
-----

Start-of-scan and index
~~~~~~~~~~~~~~~~~~~~~~~

``sos_in`` and ``index_in`` each pass through a two-flop synchronizer and a
rising-edge detect. The synchronized start-of-scan is high in cycle S, where
rising edge S is the third rising edge of ``clk_core`` at which ``sos_in`` is
sampled high (edges S-2, S-1 and S, counting the first edge that samples it
high as S-2). ``index_in`` is synchronized the same way. A pin that is already
high when the core reset ends gives no pulse: after a core reset, a pulse
counts only once the pin has been sampled low.

A start-of-scan is accepted when it comes at least 4,160 cycles after the
previously accepted one (4,096 cycles of sweep, the swap decision and the
window prefetch), and when memory BIST has not run since the core reset. An
earlier one sets the ``sos_early`` flag and is ignored: it counts no facet and
starts no sweep. The first start-of-scan after a core reset is accepted.

The facet of an accepted start-of-scan is 0 if a synchronized index pulse came
since the previous accepted start-of-scan, and otherwise the previous facet
plus 1, modulo 16. An index pulse sets ``index_error`` when a start-of-scan has
been accepted since the facet became known and the facet of the last accepted
one is not 15. An index pulse
synchronized in the same cycle as an accepted start-of-scan counts for the next
one. The facet is unknown from a core reset until the first synchronized index
pulse after it. Until then every sweep is blank and no tile is swapped, so
nothing prints with another facet's correction. An index pulse before a core
reset counts for no start-of-scan after it. ``STATUS.facet`` gives the facet of
the last accepted start-of-scan. A core reset sets it to 0, and while the facet
is unknown it counts the accepted start-of-scans modulo 16; it is meaningful
once a start-of-scan has been accepted after the first index pulse, which
makes it 0 (``facet_known`` rises with the index pulse itself). A start-of-scan that is ignored
because memory BIST has run sets no flag.

Step
~~~~

The f-theta table has 512 entries, entry ``32*f + s`` for facet f and segment s
(0 to 31). Bits 11:0 of an entry are the pitch step in 1/1,024 pixel, and a
value above 2,048 (2.0 pixels a cycle) is used as 2,048. Bits 31:12 are stored
and read back but unused. Cycle k of a sweep (k from 0 to 4,095) uses the entry
of segment ``floor(k/128)``.

Entries are read one segment ahead: segment s+1 during segment s, and segment 0
of the possible next facets (the following facet and facet 0) repeatedly
between sweeps. A write is used from the next read of its entry, so a write to
segment s+1 of the current facet counts for this sweep only if it lands before
that segment's read. A read and a write never mix: a read returns the whole old
or the whole new entry.

Beams
~~~~~

A printing sweep prints pixels k = 0 to 4,095 of the print tile on every beam.
Beam i of band b has a 24-bit position in signed 14.10 pixels:

* ``pos(0)`` is the beam's start offset, latched at the swap that made this
  tile the print tile.
* ``pos(k+1) = pos(k) + step(k)``, modulo 2^24.
* The pixel is ``p(k) = floor(pos(k))``, a signed 14-bit index.
* The bit is the print tile's pixel ``p(k)`` of band line i when
  ``0 <= p(k) <= 4095``, and 0 otherwise.

Pixel k of a sweep accepted in cycle S appears on ``mod_out`` in cycle
S + 6 + k, in all four bands in the same cycle. In every other cycle, and in a
blank sweep, ``mod_out`` is 0.

Swap rule
~~~~~~~~~

The top keeps these states:

.. list-table::
   :header-rows: 1

   * - State
     - Set
     - Cleared
   * - ``unprinted``
     - at a swap
     - at the end of the printing sweep of that tile
   * - ``blank_pending``
     - at the end of a sweep when no swap is made and nothing is left to print
     - at the end of the next sweep
   * - ``sweep_active``
     - at an accepted start-of-scan
     - 4,097 cycles later (the end of the sweep)

A swap needs all four bands' ``tile_done``, ``unprinted`` clear, a known facet,
no memory BIST since the core reset, and no sweep in progress. It is tried at
the end of every sweep (the decision) and, while neither ``sweep_active`` nor
``blank_pending`` is set, in every cycle. A negative decision at the end of a
sweep, with nothing left to print, sets ``blank_pending``, so a tile completed
after the decision waits until the end of the next sweep.

An accepted start-of-scan starts a printing sweep if ``unprinted`` is set, the
window prefetch has had 32 cycles since the swap (the swap's cycle is at most
S - 32), and ``print_enable`` is 1. Otherwise the sweep is blank, the print
tile stays as it is, and if ``print_enable`` is 1 the ``underrun`` flag is set.
So a start-of-scan that comes right after an idle swap blanks one sweep and the
tile prints in the next.

A swap is broadcast to all bands in the same cycle. Each band latches its 16
start offsets, makes its old render tile the print tile, prefetches the first
two words of each beam's window and starts clearing the new render tile.

Render time
~~~~~~~~~~~

``RENDER_CYCLES`` holds the cycles from the last swap to the cycle in which the
top sees the last band's ``tile_done``. The first tile after a core reset is
not measured, and ``RENDER_CYCLES`` reads 0 until a tile started by a swap
completes. With one rasterizer the budget for a
tile of 750 two-word spans a band, sent in band-balanced order, is 4,096
cycles.

Memory BIST
-----------

Memory BIST is started and read through the TAP. The start is a level held in
the TAP's ``MBIST_CTRL`` register and synchronized into ``clk_core``. A 0-to-1
change of the synchronized level starts a run. After a core reset a level that
is still 1 is ignored until it has been 0.

When a run starts, the core stops every functional access: the stream is not
accepted, no swap is made, sweeps are blank, and table and cell-memory reads
stop. Every ``A_MEN`` and ``A_BIST_MEN`` of a macro is low from two cycles
before to two cycles after each change of its ``A_BIST_EN``, and functional
accesses stay stopped for the whole run. The top
tests the two cell-memory macros and the f-theta macro, and each band tests its
four bitmap macros, all with March C- (write 0 up; read 0 write 1 up; read 1
write 0 up; read 0 write 1 down; read 1 write 0 down; read 0), on all-zero and
all-one words. ``done`` is set when every engine has finished and ``fail``
records each engine that read a wrong word. Both hold until the start level
falls, and then read 0. When the start level falls, the engines leave BIST
(``A_BIST_EN`` falls, with the same two-cycle guard). A core reset during a
run clears the enables at once and ``A_BIST_EN`` two cycles later, and no
functional access reaches a macro in the two cycles after that fall.

From the start of a run until the next core reset the block stays as during
the run: the stream is not accepted, sweeps are blank, no swap is made, and an
``FTHETA`` read returns 0 and a write is dropped.
BIST overwrites the cell memory, the f-theta table and both tiles. Function
resumes only after a core reset and a reload of the table, the cells and the
tiles.

AHB-Lite registers
------------------

The slave accepts a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1. Only 32-bit transfers (``ahb_hsize`` = 2) to
word-aligned addresses are legal. Any other size, an unaligned address and an
unmapped address end with a two-cycle ERROR response. A write to a read-only
register is ignored and answered OKAY. Bursts are served as single transfers.
Registers in the fabric domain answer with no wait state. Core registers are
reached through a request and acknowledge handshake, with wait states until
the core has acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Bits
   * - 0x0000
     - ``ID``
     - fab
     - read
     - 31:0 = 0x1ED6_E001
   * - 0x0004
     - ``FAB_STATUS``
     - fab
     - read
     - 0 ``core_in_reset``
   * - 0x0010
     - ``CTRL``
     - core
     - read, write
     - 0 ``print_enable``
   * - 0x0014
     - ``STATUS``
     - core
     - read
     - 0 ``facet_known``, 1 ``unprinted``, 2 ``sweep_active``,
       3 ``blank_pending``, 7:4 ``tile_done`` of bands 0 to 3,
       11:8 ``facet``, 12 ``bist_active`` (1 from the start of a run until
       its engines have left BIST)
   * - 0x0018
     - ``IRQ_STATUS``
     - core
     - read, write 1 to clear
     - 0 ``underrun``, 1 ``nest_error``, 2 ``sos_early``, 3 ``index_error``
   * - 0x001C
     - ``IRQ_ENABLE``
     - core
     - read, write
     - 3:0, as ``IRQ_STATUS``
   * - 0x0020
     - ``RENDER_CYCLES``
     - core
     - read
     - 15:0, saturating at 65,535
   * - 0x0800 to 0x0FFC
     - ``FTHETA[e]``
     - core
     - read, write
     - 31:0, entry e = (address - 0x0800) / 4
   * - 0x1000 to 0x10FC
     - ``OFFSET[b][i]``
     - core
     - read, write
     - 23:0, start offset of beam i of band b, at 0x1000 + 0x40*b + 4*i

All core registers reset to 0 on the core reset. ``RENDER_CYCLES`` keeps the
figure of the last completed tile until the next one completes. ``CTRL.print_enable``
is sampled at each accepted start-of-scan, so a change during a sweep counts
from the next one. The table's contents survive a
core reset. ``irq`` is 1 while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is
set in both, and follows them with a few cycles of synchronizer delay. A flag
that is set again in the cycle of its clear stays set.

A start-offset write goes into a band's shadow register and is used from the
next swap. A write that the core performs before the cycle of the swap decision
is used by that swap, and one in that cycle or later is not. The AHB transfer ends only after the core has
performed it, so a write whose transfer ended before ``STATUS.unprinted`` rose
is in the swapped offsets.

TAP
---

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. The block has no pads, so it has no boundary register.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE`` (after reset)
     - 32 bits, 0x1ED6_E001
   * - 1000
     - ``MBIST_CTRL``
     - 1 bit, the start level (updated in Update-DR). Capture-DR loads the
       current start level.
   * - 1001
     - ``MBIST_STATUS``
     - 7 bits: 0 ``done``, 1 ``fail`` of the top, 5:2 ``fail`` of bands 0
       to 3, 6 ``core_in_reset``
   * - 1111 and every other code
     - ``BYPASS``
     - 1 bit

Resets
------

Each domain's reset alone clears only that domain. The two ends of each
crossing are cleared together: each domain passes its in-reset state to the
others as a level through a synchronizer, and an end whose partner is in reset
clears itself synchronously and accepts no new request until the partner is out
of reset and idle. Held data of a handshake is never reset, so a running domain
never samples a word that changes under a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves
     - Ports while asserted
     - First cycles after it ends
   * - ``rst_core_n``
     - every core register, both tiles' state, credits, start offsets, flags,
       ``CTRL``, the facet, the BIST engines
     - memory contents, the fab registers, the TAP
     - ``s_axis_tready`` 0, ``mod_out`` 0 from the first ``clk_core`` edge
       after the assertion, AHB core addresses answer ERROR,
       ``FAB_STATUS.core_in_reset`` and ``MBIST_STATUS.core_in_reset`` 1
     - ``s_axis_tready`` rises a few cycles after the release; a beat offered
       earlier waits for it. Each band first clears its render tile.
   * - ``rst_fab_n``
     - the AHB slave, the fab end of the handshake, ``irq``
     - every core register, printing, the stream
     - ``ahb_hreadyout`` 1, ``ahb_hresp`` OKAY, ``irq`` 0
     - the slave leaves reset at the second ``clk_fab`` edge after the release,
       so the first address phase may be sampled at the third; the master
       waits out the same synchronizer depth. A core-register transfer waits
       until the core end has seen the fab end idle
   * - ``jtag_trst_n``
     - the TAP (IR to ``IDCODE``), the ``MBIST_CTRL`` start level (which
       Test-Logic-Reset through TMS leaves as it is)
     - the core and fab domains; a running BIST ends as its start level falls
     - ``jtag_tdo_en`` 0
     - the TAP stays in Test-Logic-Reset for the first two rising edges of
       ``jtag_tck`` and follows ``jtag_tms`` from the third, so ``jtag_tms``
       must be 1 until then

A core-register transfer in progress when the core reset asserts ends with
ERROR, unless the core performed it before the reset, when it may end OKAY (a
read with the value from before the reset). A write that ends with ERROR may
have been performed. A transfer that is waiting when the fabric reset asserts is dropped by
the fabric end, and the core end finishes or abandons it without acknowledging
into the reset domain.

Errors
------

.. list-table::
   :header-rows: 1

   * - Flag
     - Cause
     - Effect
   * - ``underrun``
     - a blank sweep starts while ``print_enable`` is 1
     - ``mod_out`` 0 for that sweep
   * - ``nest_error``
     - a REF inside a level-4 cell
     - the REF is dropped and the walk goes on
   * - ``sos_early``
     - a start-of-scan within 4,160 cycles of the last accepted one
     - the start-of-scan is ignored
   * - ``index_error``
     - an index pulse when a start-of-scan has been accepted since the facet
       became known and the facet of the last accepted one is not 15
     - the facet count restarts at 0 as usual

Band partition ports
--------------------

Every input and output of ``ledge_band`` is registered inside the partition next
to its pin, so every port's timing is one register to one register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - clock
   * - ``rst_core_n``
     - in
     - 1
     - core reset from the top's register, active low
   * - ``prim_valid``, ``prim_data``
     - in
     - 1, 134
     - a piece, sent only with a credit
   * - ``prim_credit``
     - out
     - 1
     - one pulse for each FIFO entry taken
   * - ``step_pitch``
     - in
     - 12
     - the step of each sweep cycle, in 1/1,024 pixel
   * - ``step_sweep``
     - in
     - 1
     - one-cycle strobe, first cycle of a printing sweep
   * - ``step_swap``
     - in
     - 1
     - one-cycle strobe, swap tiles
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - offset register access, 1 for a write
   * - ``cfg_addr``
     - in
     - 4
     - beam index
   * - ``cfg_wdata``, ``cfg_rdata``
     - in, out
     - 24
     - shadow offset written, or read 2 cycles after ``cfg_valid``
   * - ``tile_done``
     - out
     - 1
     - the render tile is complete
   * - ``bist_en``
     - in
     - 1
     - level, run memory BIST of the four macros
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - BIST result, levels until ``bist_en`` falls
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - scan chains (``scan_out`` 0 in the RTL)
   * - ``mod_out``
     - out
     - 16
     - beam i on bit i

If ``step_sweep`` is at the band's pin in cycle T, ``step_pitch`` carries
``step(k)`` in cycle T+k, and pixel k leaves ``mod_out`` in cycle T+5+k. The top
drives ``step_sweep`` in cycle S+1. It drives ``step_swap`` at least 4,097 cycles
after a ``step_sweep`` and at least 32 cycles before the next one. A cfg write
at the pins in a cycle before ``step_swap`` is used by that swap, and one in its
cycle or later is not. While
``bist_en`` is 1 the band makes no functional access, and it raises the macros'
``A_BIST_EN`` two cycles after it has stopped them.
