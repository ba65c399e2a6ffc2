Naktong-RSE interface
=====================

This document gives what is seen at the ports and in the registers of the ``rse`` block. It is
meant to be complete enough to verify the block from, and the testbench in ``tb/`` is written
against it. Number formats and the arithmetic behind the results are in the specification
(``doc/spec.rst``).

Ports
-----

Every functional output is driven by a flip-flop. Every functional input is registered at the
boundary before any logic, except ``rec_out_ready``, which drives the load enables of the output
stage directly.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 120 MHz, or 140 MHz in the speed grade.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 30 MHz, asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low.
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - A pixel is present in this cycle.
   * - ``pix_data``
     - in
     - 16
     - ``clk``
     - Raw pixel value, unsigned.
   * - ``pix_sof``
     - in
     - 1
     - ``clk``
     - With ``pix_valid``, the first pixel of a frame. It is also a line start.
   * - ``pix_sol``
     - in
     - 1
     - ``clk``
     - With ``pix_valid``, the first pixel of a line. It is high together with ``pix_sof``.
   * - ``pix_eof``
     - in
     - 1
     - ``clk``
     - With ``pix_valid``, the last pixel of a frame.
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - Request of the four-phase register transfer.
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - Word address.
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Acknowledge of the transfer.
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid while ``cfg_ack`` is high after a read.
   * - ``cfg_irq``
     - out
     - 1
     - ``cfg_clk``
     - Interrupt level, the OR of ``STATUS & IRQ_EN``.
   * - ``tile_valid``
     - in
     - 1
     - ``clk``
     - Source window beat valid.
   * - ``tile_ready``
     - out
     - 1
     - ``clk``
     - Source window beat ready.
   * - ``tile_data``
     - in
     - 64
     - ``clk``
     - One header beat, then 484 pixel beats for each tile.
   * - ``rec_in_valid``
     - in
     - 1
     - ``clk``
     - Accumulator record valid.
   * - ``rec_in_ready``
     - out
     - 1
     - ``clk``
     - Accumulator record ready.
   * - ``rec_in_data``
     - in
     - 80
     - ``clk``
     - Accumulator record read from the frame store.
   * - ``rec_out_valid``
     - out
     - 1
     - ``clk``
     - Updated record valid.
   * - ``rec_out_ready``
     - in
     - 1
     - ``clk``
     - The frame store takes the updated record.
   * - ``rec_out_data``
     - out
     - 80
     - ``clk``
     - Updated record.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. It also opens every clock gate.
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses both reset synchronizers, so the reset ports drive the resets directly.
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs. Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``cfg_clk``.
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs. They are low in the RTL and are connected when the chains are stitched.

Streams
-------

The tile and record streams use valid and ready. A beat is transferred at a rising edge of
``clk`` at which both are high. The source may raise valid at any time and must then hold valid
and data until the transfer. ``tile_ready`` and ``rec_in_ready`` come from flip-flops and never
depend on a valid in the same cycle. ``rec_out_valid`` stays high with unchanged data until the
record is transferred.

The pixel stream has no back-pressure. Pixels are sampled at every rising edge with
``pix_valid`` high.

Register port
-------------

The host is synchronous to ``cfg_clk``. While ``cfg_ack`` is low it drives ``cfg_addr``,
``cfg_we`` and ``cfg_wdata`` and raises ``cfg_req``. It holds all four until ``cfg_ack`` is high.
For a read it takes ``cfg_rdata`` while ``cfg_ack`` is high. ``cfg_rdata`` changes only when
``cfg_ack`` rises for a read, or in reset, so it keeps the last value read through writes. It then drops ``cfg_req`` and waits
for ``cfg_ack`` to fall before it starts the next transfer. The block raises ``cfg_ack`` only after
the access has been performed in the core domain, and drops it after ``cfg_req`` has fallen.

``cfg_ack`` rises at most 8 ``cfg_clk`` cycles after ``cfg_req`` and falls at most 3 cycles after
``cfg_req`` falls, because the request and the acknowledge each cross a two-flop synchronizer. A
star table access can take up to 22 cycles more, because it waits for a free cycle of the table
(see `Conflicts`_).

Registers
---------

Addresses are word addresses. Unmapped addresses read 0 and ignore writes, and reserved bits
read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

   * - Address
     - Name
     - Access
     - Fields and reset value
   * - 0x00
     - ``ID``
     - RO
     - 0x52534531.
   * - 0x01
     - ``CTRL``
     - RW
     - [0] ``CENT_EN``, [1] ``WARP_EN``. Reset 0.
   * - 0x02
     - ``STATUS``
     - RO, write 1 to clear
     - [0] ``SOLVE_DONE``, set once for each window write-back of the solve, when the row-0 scan
       after it ends, [1] ``SOLVE_FEW``, [2] ``SOLVE_SINGULAR``, [3] ``SOLVE_RANGE``,
       [4] ``STAR_SKIP``, [5] ``WARP_CLAMP``, [6] ``WARP_FRAME``, set when the last record of a warp
       frame has left on ``rec_out``. Every bit is sticky. Reset 0.
   * - 0x03
     - ``IRQ_EN``
     - RW
     - [6:0], one enable for each ``STATUS`` bit. Reset 0.
   * - 0x04
     - ``FRAME_SIZE``
     - RW
     - [12:0] ``WIDTH``, [28:16] ``HEIGHT``, in pixels. ``WIDTH`` and ``HEIGHT`` are 16 to 4,096,
       and multiples of 32 for the warp. Reset 4096 by 4096 (0x1000_1000).
   * - 0x05
     - ``BACKGROUND``
     - RW
     - [15:0]. Reset 0.
   * - 0x06
     - ``CLIP_K2``
     - RW
     - [7:0] ``K``, k squared as unsigned 4.4. Reset 0x90 (k = 3).
   * - 0x07
     - ``SKIP_COUNT``
     - RO, any write clears
     - [15:0] stars that found no free slot, saturating at 0xFFFF. Reset 0.
   * - 0x08
     - ``CLAMP_COUNT``
     - RO, any write clears
     - [15:0] warp samples clamped to the window edge, saturating at 0xFFFF. Reset 0.
   * - 0x10 to 0x15
     - ``COEF_A``, ``COEF_B``, ``COEF_C``, ``COEF_D``, ``COEF_E``, ``COEF_F``
     - RW
     - The current transform. A, B, D and E are signed 2.22 in [23:0], C and F signed 14.16 in
       [29:0]. Reads are sign-extended to 32 bits and writes take the low bits. Reset to the
       identity (A = E = 0x400000, the others 0).
   * - 0x18 to 0x1D
     - ``WARP_A`` to ``WARP_F``
     - RO
     - The warp's working set, in the layout of ``COEF``. Reset to the identity.
   * - 0x20
     - ``SUM_N``
     - RO
     - [6:0] centroids in the last solved frame.
   * - 0x21 to 0x24
     - ``SUM_U``, ``SUM_V``, ``SUM_X``, ``SUM_Y``
     - RO
     - [21:0].
   * - 0x26, 0x27
     - ``SUM_UU``
     - RO
     - Low word [31:0], then bits 37:32 in [5:0] of the high word.
   * - 0x28, 0x29
     - ``SUM_VV``
     - RO
     - As ``SUM_UU``.
   * - 0x2A, 0x2B
     - ``SUM_UV``
     - RO
     - As ``SUM_UU``.
   * - 0x2C, 0x2D
     - ``SUM_UX``
     - RO
     - As ``SUM_UU``.
   * - 0x2E, 0x2F
     - ``SUM_VX``
     - RO
     - As ``SUM_UU``.
   * - 0x30, 0x31
     - ``SUM_UY``
     - RO
     - As ``SUM_UU``.
   * - 0x32, 0x33
     - ``SUM_VY``
     - RO
     - As ``SUM_UU``.
   * - 0x80 + 2i
     - ``STAR_LO[i]``
     - RW
     - Entry i of the star table, i = 0 to 63. [15:0] ``u``, [31:16] ``v``, the reference position
       in unsigned 12.4.
   * - 0x81 + 2i
     - ``STAR_HI[i]``
     - RW
     - [11:0] ``X0`` and [23:12] ``Y0``, the next window origin in pixels, [24] ``VALID``, [25]
       ``ACTIVE``.

A status event in the same cycle as a write that clears its ``STATUS`` bit leaves the bit set.
A counter cleared in the same cycle as an event reads 1.

``FRAME_SIZE`` is not written from a frame's last pixel until ``SOLVE_DONE``, because the
write-back reads it. A ``BACKGROUND`` write during a frame applies from one pixel on, and a
``CLIP_K2`` write during a warp frame from one record on, in stream order.

The ``SUM`` registers hold the exact sums of the last solved frame. They are latched when the solve
starts and are 0 after reset.

The star table is an SRAM, so its contents are undefined after power-up and are kept through
both resets. The host writes every entry that it marks ``VALID`` and clears ``VALID`` in the
others. ``ACTIVE`` is written by the solve after every frame. An entry is used by the allocator
only when both bits are set.

``cfg_irq`` is computed in the core domain and passes a two-flop synchronizer into ``cfg_clk``, so
it rises up to three ``cfg_clk`` cycles after the status bit is set.

Pixel stream
------------

At a pixel with ``pix_sof`` the row and the column are 0. At a pixel with ``pix_sol`` and without
``pix_sof`` the row counts up by one and the column is 0. Every other valid pixel advances the
column by one. A line may have any length of at least one pixel. Two rules bound the timing of
the stream:

- The line period, from the first pixel of a line to the first pixel of the next, counting idle
  cycles, is at least 80 ``clk`` cycles. The allocator reads the whole star table once per line.
- From a pixel with ``pix_eof`` to the next pixel with ``pix_sof`` there are at least 2,100
  cycles. The frame-end processing must end before the next frame starts.

Pixels are ignored while ``CENT_EN`` is 0. ``CENT_EN`` is changed only between frames and is set
at least 100 cycles before the first pixel of a frame.

Source window stream
--------------------

Each output tile takes one header beat followed by 484 pixel beats. The header carries the window
origin in the source frame: ``tile_data[15:0]`` is ``X0`` and ``tile_data[31:16]`` is ``Y0``, both
signed 16-bit pixels, and bits 63:32 are ignored. The pixel beats give the 44 rows of the window
from the top, 11 beats to a row. Beat k of a row holds columns 4k to 4k+3, with column 4k in
``tile_data[15:0]`` and column 4k+3 in ``tile_data[63:48]``.

Tiles are 32 by 32 output pixels and come in raster order of the output frame, which has the size
of ``FRAME_SIZE``. When ``WARP_EN`` is set, the next tile is tile 0 of a frame, and after the
frame's last tile the next one is tile 0 of the next frame. ``WARP_EN`` and ``FRAME_SIZE`` are
changed only between warp frames, that is, after the last beat of a frame's last tile has been
accepted and before the header of the next frame's first tile is offered. The tile stream is not
accepted while ``WARP_EN`` is 0.

The working set of the transform is copied from ``COEF`` at the rising edge that accepts the header
beat of a frame's tile 0. It is used for every pixel of that frame and can be read in ``WARP_A`` to
``WARP_F``. The frame store computes its windows from the transform that it reads there, so a solve
that ends in the middle of a warp frame never changes the frame.

Record streams
--------------

Records arrive on ``rec_in`` in output pixel order, that is by tile and then in raster order within
the tile, and leave on ``rec_out`` in the same order, one for each output pixel. ``rec_in`` takes
records whatever ``WARP_EN`` is, and they wait for their tile. The frame store writes each record
back to the address it read it from.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - ``S``
     - Sum of the kept samples, unsigned.
   * - [63:24]
     - ``Q``
     - Sum of the squares of the kept samples, unsigned.
   * - [71:64]
     - ``n``
     - Number of kept samples, at most 255.
   * - [79:72]
     - ``r``
     - Number of rejected samples, saturating at 255.

Throughput and latency
----------------------

Within a tile, one record leaves per cycle when the streams do not stall. A tile's first pixel
follows the previous tile's last pixel without a gap when its window has been loaded. Over a frame
of 16 tiles with no stalls, at least 0.92 records leave per cycle.

The latency of record k is counted in ``clk`` rising edges. It starts at the later of two edges:
the edge that accepts record k on ``rec_in``, and the edge that accepts the last beat of its tile's
window. It ends at the first edge at which ``rec_out_valid`` is high with record k. With
``rec_out_ready`` held high the latency is at most 19 cycles for every record.

The solve time is counted in ``clk`` rising edges from the edge that samples the pixel with
``pix_eof`` to the first edge at which ``cfg_irq`` is high, with ``IRQ_EN.SOLVE_DONE`` set and
``STATUS`` cleared before the frame. It includes the interrupt synchronizer and is at most 2,000
cycles.

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchronizer in their own
clock. ``rst_n`` must be held low for at least 4 ``clk`` cycles, and ``cfg_rst_n`` for at least
4 ``cfg_clk`` cycles. When both are asserted together, both are held for at least 4 ``cfg_clk``
cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - The core domain returns to idle. Registers take their reset values, the warp and stack
       pipeline, its skid buffers and its output stage are emptied, centroid windows are closed and
       the solve stops. ``tile_ready``, ``rec_in_ready`` and ``rec_out_valid`` are low and pixels
       are ignored from the assertion until the reset has been released. The star table keeps its
       contents. The window banks' contents are not kept, and the warp loads them again before
       they are used. The register port side is not touched. A transfer whose acknowledge had
       already entered the register port's synchronizer completes with the data read before the
       reset and is not performed again. Otherwise a transfer whose ``cfg_req`` is still high when
       the reset ends is performed after the reset (a second time, if it had been performed before),
       with its own address and data, and a read returns the value after the reset. No transfer is
       acknowledged while the core is in reset, and the first one after it is acknowledged at most
       13 ``cfg_clk`` cycles after the release.
   * - ``cfg_rst_n`` alone
     - The register port side returns to idle with ``cfg_ack``, ``cfg_rdata`` and ``cfg_irq`` low.
       A transfer whose request has already entered the core's synchronizer is completed in the
       core with its own address and data. Otherwise it is not performed. A write that meets this
       reset is therefore performed completely or not at all. After the release the port starts no
       new transfer until the core's acknowledge has fallen. A request that is still high after the
       release then starts a new transfer, so an access held through the reset is performed once or
       twice and completes.
   * - Both
     - Both of the above.
   * - First cycle after a reset
     - A register request or a stream beat presented in the first cycle after the release is
       handled normally.

Conflicts
---------

The star table has one port and is shared in this order of priority: the solve's write-back, the
allocator's scan and the register port. A register access waits for a free cycle, which delays
``cfg_ack``. The write-back holds an entry from its read until its masked write of ``X0``, ``Y0``
and ``ACTIVE`` has been issued, and a register write to a held entry waits, for up to 18 ``clk``
cycles. A register write therefore lands either before the write-back reads the entry, which is
then predicted from the written word, or after the masked write, so the host's word stands.
Register reads are not held, so a read between the write-back's read and its write returns the
entry as it was before the write-back's write. Which of these happens depends on timing, and a
register write and the allocator's read of the same entry also land in either order, so the order
is free. To get a defined outcome the host writes the table while ``CENT_EN`` is 0, or between
``SOLVE_DONE`` and the next frame.

Windows on row 0 are staged before ``SOLVE_DONE`` from the table as the write-back left it, so a
later change to an entry whose window starts on row 0, before or after the change, reaches the next
frame only if ``CENT_EN`` is then cleared and set again, at least 100 cycles before the frame. When
``CENT_EN`` is set again while the row-0 scan after a write-back runs, the scan starts again from
entry 0 and ``SOLVE_DONE`` is set when the new scan ends, about 67 ``clk`` cycles later. A row-0
scan that only ``CENT_EN`` started does not set ``SOLVE_DONE``.

When the host writes ``COEF`` in the same cycle as the solve loads a new transform, the solve's
value is kept. The write-back uses ``COEF`` as it stands at the end of the cycle in which the solve
loads or keeps the transform. Host ``COEF`` writes performed later reach ``COEF`` and the warp, but
not the windows of this write-back.

In the window banks the loader writes one half while the walker reads the other, so the two never
meet on one address. A half is released to the loader only after the read of its tile's last pixel
has been clocked with the hold low. A hold stops the read of the held pixel, and the read data wait
in their capture register until the pipeline moves again.
