Naktong-RSE specification
=========================

Naktong-RSE registers each frame of the survey camera against a list of reference stars and stacks
the warped frame into a clipped running mean. It is one flat hard block, ``rse``, on IHP SG13G2.
Four units share the 120 MHz core clock, or 140 MHz in the speed grade. The centroid unit measures up to 64 stars in the raw pixel
stream, the solve unit fits an affine transform to them, the warp unit resamples the frame store's
source windows through the transform, and the clip-and-stack unit updates one accumulator record
per output pixel. A register port in its own 30 MHz clock configures the block.

Ports, registers and everything else that can be seen from outside are in ``doc/interface.rst``.
This document gives the function behind them, the number formats, the pipeline and the physical
plan. The Python model in ``model/rse_model.py`` follows it bit for bit.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Quantity
     - Format
     - Unit of the integer
   * - Pixel ``p``, background ``B``
     - unsigned 16
     -
   * - Reference position ``u``, ``v``
     - unsigned 12.4
     - 1/16 pixel
   * - Measured centroid ``X``, ``Y``
     - unsigned 12.4
     - 1/16 pixel
   * - Window origin ``X0``, ``Y0`` in the star table
     - unsigned 12
     - pixel
   * - Linear terms ``a``, ``b``, ``d``, ``e``
     - signed 2.22
     - 2^-22
   * - Offsets ``c``, ``f``
     - signed 14.16
     - 2^-16 pixel
   * - Clip factor ``K`` (k squared)
     - unsigned 4.4
     - 1/16

The transform maps a reference position to the position in the current sensor frame:
``X = a*u + b*v + c`` and ``Y = d*u + e*v + f``. After reset it is the identity.

Centroid unit
-------------

The pixel stream is registered at the west edge. Each pixel is background-subtracted,
``w = max(p - B, 0)``, and broadcast to the window slots through a register tree with one copy for
every two slots. Rows and columns come from the frame and line marks alone, as described in the
interface. ``FRAME_SIZE`` bounds only the write-back's prediction and the warp.

There are ``SLOTS`` window slots, set to 6 in ``rtl/rse_pkg.sv``. The plan had 8 and the
requirements accept 6 to 12. The first synthesis counted about 1,300 cells a slot and a total far
above the planned 31,000 cells at any slot count, so the value nearest that estimate, 6, was chosen
(run 01). A slot holds one star's
16 by 16 window with origin ``(X0, Y0)``. For each pixel inside it, with ``lx = col - X0`` and
``ly = row - Y0``, the slot adds

- ``S0 += w`` (24 bits),
- ``Sx += lx*w`` and ``Sy += ly*w`` (28 bits each).

At the window's last pixel (``lx = ly = 15``) the slot copies its sums, the star's reference
position and the origin into a holding register of its own and is free again. A slot whose last
pixel never arrives, for example because its window reaches past the frame, is freed at the
frame's last pixel without a result.

A shared restoring divider takes the holding registers in slot order and forms

- ``X = 16*X0 + floor(16*Sx/S0)``,
- ``Y = 16*Y0 + floor(16*Sy/S0)``.

Because ``lx`` and ``ly`` are below 16 the quotients have 8 bits. A window with ``S0 = 0`` gives no
centroid. Each centroid goes to the solve unit with its reference position.

Allocation
~~~~~~~~~~

Slots are given out by rows and table order only, so the result does not depend on the timing of
the divider or on line blanking.

- The scan for row R+1 starts at the first pixel of row R. It reads entries 0 to 63 in order, and
  every entry with ``VALID`` and ``ACTIVE`` set and ``Y0 = R+1`` takes the lowest-numbered slot that
  is free for row R+1. A slot is free for row R+1 when it is neither open nor staged, or when its
  open window's last row is R and no star has been staged into it in this scan. The staged windows
  open at the first pixel of row R+1.
- A star that finds no free slot is skipped. It adds one to ``SKIP_COUNT`` and sets
  ``STATUS.STAR_SKIP``.
- Windows that start on row 0 are staged by a row-0 scan, which reads the table in the same way
  with every slot free. It runs when ``CENT_EN`` changes from 0 to 1 and after the solve's
  write-back, so the first frame after enabling the unit measures its top stars too. A rise of
  ``CENT_EN`` while a row-0 scan runs starts it again from entry 0 with every slot free.

Counting a slot whose window ends on row R as free for row R+1 lets six slots serve six windows on
rows 0 to 15 and six more on rows 16 to 31. The scan reads 64 entries plus the SRAM latency,
so a line period of at least 80 cycles is needed.

Solve unit
----------

Normal equations
~~~~~~~~~~~~~~~~

Each centroid ``j`` adds to twelve exact, unsigned sums: the count ``N`` (7 bits), the first-order
sums ``Su``, ``Sv``, ``SX`` and ``SY`` (22 bits) and the second-order sums ``Suu``, ``Svv``,
``Suv``, ``SuX``, ``SvX``, ``SuY`` and ``SvY`` (38 bits). They are cleared at the first pixel of a
frame.

With ``M = [[Suu, Suv, Su], [Suv, Svv, Sv], [Su, Sv, N]]`` the cofactors are

- ``C00 = Svv*N - Sv^2``, ``C01 = -(Suv*N - Sv*Su)``, ``C02 = Suv*Sv - Svv*Su``,
- ``C11 = Suu*N - Su^2``, ``C12 = -(Suu*Sv - Suv*Su)``, ``C22 = Suu*Svv - Suv^2``,

and ``det = Su*C02 + Sv*C12 + N*C22``. ``M`` is a Gram matrix, so ``det`` is never negative. The
numerators of the two fits are

- ``na = C00*SuX + C01*SvX + C02*SX``, ``nb = C01*SuX + C11*SvX + C12*SX``,
  ``nc = C02*SuX + C12*SvX + C22*SX``,
- ``nd``, ``ne`` and ``nf`` in the same way with ``SuY``, ``SvY`` and ``SY``.

Widths
~~~~~~

The second-order sums stay below 2^38 (64 stars of at most 2^16 squared), so a cofactor fits in 77
bits signed and ``det`` stays below 2^82. An offset numerator is the offset in 1/16 pixel times
``det``, so across the 14.16 range it reaches 2^99, and each of its three products stays below
2^98. The numerators are therefore held in 101 bits signed. The model's width check
(``model/check_model.py``) asserts these bounds on the worst cases, among them four corner clusters
of 16 stars each on a 4,096-pixel frame with a 180 degree flip.

Coefficients
~~~~~~~~~~~~

A linear term is out of range when ``|n| >= 2*det`` and an offset when ``|n| >= 2^17*det``. The
comparison is made before dividing, so an out-of-range coefficient never wraps. Otherwise the
restoring divider forms, with truncation toward zero,

- ``a = sign(na) * floor(|na| * 2^22 / det)`` and likewise ``b``, ``d`` and ``e``,
- ``c = sign(nc) * floor(|nc| * 2^12 / det)`` and likewise ``f``.

The status is decided in this order, and only the first that applies is set: fewer than three
centroids (``SOLVE_FEW``), ``det = 0`` (``SOLVE_SINGULAR``), a coefficient out of range
(``SOLVE_RANGE``). With any of them the previous transform is kept. Otherwise all six ``COEF``
registers are loaded in one cycle.

Window write-back
~~~~~~~~~~~~~~~~~

After every solve the unit predicts the next window of each entry with ``VALID`` set. It uses the
transform in ``COEF`` after the cycle in which the solve loads or keeps it, copied once into the
registers behind ``u_transform_gate`` and held for the whole write-back, so a host write to
``COEF`` during the write-back reaches the warp but not these windows. ``WIDTH`` and ``HEIGHT`` of
``FRAME_SIZE`` are copied at the same edge (``transform_width``, ``transform_height``), and the
write-back reads only this copy, both for ``ACTIVE`` and for the clamp. The copy adds no cycle,
because the first entry reaches the multiply-accumulate only after it.

- ``xp = a*u + b*v + 1024*c`` and ``yp = d*u + e*v + 1024*f``, in units of 2^-26 pixel,
- ``fx = floor(xp / 2^26)`` and ``fy = floor(yp / 2^26)``,
- ``ACTIVE = (0 <= fx < WIDTH) and (0 <= fy < HEIGHT)``,
- ``X0 = clamp(fx - 8, 0, WIDTH - 16)`` and ``Y0 = clamp(fy - 8, 0, HEIGHT - 16)``.

The entry's ``X0``, ``Y0`` and ``ACTIVE`` are written under the SRAM's bit mask, so ``u``, ``v``
and ``VALID`` are untouched. A star predicted outside the frame is not measured in the next frame,
because a clamped window would hold no star and would give a false centroid. It is still predicted
after every solve, so it returns once the transform brings it back into the frame.

The write-back reads the table in order, one entry ahead of the multiply-accumulate, and holds each
entry from its read until it is taken or found not ``VALID`` (``buffer_held``, ``buffer_index``),
and the taken entry until its masked write is issued (``job_held``, ``job_index``). The table's
arbiter grants no register write to a held entry, so a host write lands before the entry is read or
after its masked write. Register reads are not held.

The row-0 scan follows, and ``STATUS.SOLVE_DONE`` is set when it ends, exactly once for each
write-back. When ``CENT_EN`` rises again during that scan, ``SOLVE_DONE`` waits for the end of the
scan that starts again, about 67 cycles later. A row-0 scan that only ``CENT_EN`` started never
sets it. Clearing ``CENT_EN`` does not stop the write-back, the row-0 scan or ``SOLVE_DONE`` of a
frame that has ended.

Timing
~~~~~~

The frame overhead of the sensor is 17 us, or 2,040 cycles, and the whole chain after a frame's
last pixel (closing windows, dividing, solving, writing back and the row-0 scan) must end within
2,000 cycles. The cycle counts of each step are in the run records, and the testbench measures the
total at the ports in every run that solves.

Warp unit
---------

Output tiles of 32 by 32 pixels are walked in raster order of the output frame, and the pixels of a
tile in raster order. For output pixel ``(x, y)`` the source position is

- ``xs = a*x + b*y + 64*c`` and ``ys = d*x + e*y + 64*f``, in units of 2^-22 pixel.

Both are formed exactly by stepping accumulators, with no multiplier. The integer part less the
window origin from the tile's header gives the window position ``ix = floor(xs / 2^22) - X0``, and
bits 21:14 of ``xs`` give the weight ``fx``. The same holds for ``iy`` and ``fy``.

A position outside the window is clamped to its edge. If ``ix < 0`` then ``ix = 0`` and ``fx = 0``.
If ``ix > 42`` then ``ix = 42`` and ``fx = 255``. The y axis is treated alike. A pixel with either
axis clamped adds one to ``CLAMP_COUNT`` and sets ``STATUS.WARP_CLAMP``.

The four neighbours ``p00 = P(ix, iy)``, ``p10 = P(ix+1, iy)``, ``p01 = P(ix, iy+1)`` and
``p11 = P(ix+1, iy+1)`` are weighted by ``w00 = (256-fx)(256-fy)``, ``w10 = fx(256-fy)``,
``w01 = (256-fx)fy`` and ``w11 = fx*fy``, and the result is rounded once, half up:

``p = (p00*w00 + p10*w10 + p01*w01 + p11*w11 + 2^15) >> 16``.

This equals the two-step bilinear form exactly, which the model's check confirms.

Window loader
~~~~~~~~~~~~~

The loader takes one header beat and 44 rows of 11 pixel beats for each tile. One cycle after a
header it forms the source position of the tile's first pixel in the same 2^-22 units, relative to
the window origin, and stores it for the half that the header claimed (``start_x`` and
``start_y``, one pair for each half). The position comes from two running bases, one for the
current tile (``tile_base_x``, ``tile_base_y``) and one for the first tile of the current tile row
(``row_base_x``, ``row_base_y``). The first tile of a frame loads both from ``64*c`` and
``64*f``. A tile at the left edge adds ``32*b`` and ``32*e`` to the row base, and any other tile
adds ``32*a`` and ``32*d`` to the tile base. The operands are whole multiples of 2^5, so bits 0 to
4 of the bases and of the start positions are 0 from the first frame's first header on.

In release 1.1 these 40 flip-flops had no reset, so they held their power-up value until that
header, although nothing read them before it. Run 16's sign-off noted that 40 compare points of its
RTL comparison rested on random cycles for that reason. Release 1.2 gave them the core reset,
clearing to 0, which is the value that the first header loads, as an ECO of the 1.1 layout. From
release 1.3 on the reset is part of the RTL. Function after the first header is unchanged.

Window banks
~~~~~~~~~~~~

Each 44 by 44 source window is stored in four two-port banks of 512 words by 32 bits. Bank
``(r, c)`` holds the pixels of row parity ``r`` and column parity ``c``, two to a word, at word
``(row/2)*11 + col/4`` of the current half, with the lower column in the low half-word. One pixel
beat therefore writes one word in each of the two banks of its row parity. The four neighbours of
any position fall in four different banks, so the gather reads each bank once per pixel. Port A of
every bank writes and port B reads.

The two 256-word halves are double-buffered. The loader fills one half while the walker reads the
other. A half is released to the loader only after the read of its tile's last pixel has been
clocked with the hold low, and the half number travels with every pixel. Without this rule a long
hold at the end of a tile would let the loader overwrite the window before its last pixels were
read.

Transform of a warp frame
~~~~~~~~~~~~~~~~~~~~~~~~~

The warp copies ``COEF`` into its working set when it accepts the header of a frame's tile 0, and
uses that set for the whole frame. A solve ends once per sensor frame, while a warp frame of a
2,048 by 2,048 output takes more than 4.5 million cycles, so without the working set the transform
would change in the middle of a frame whose windows were fetched for the old one.

Clip-and-stack unit
-------------------

Each output pixel reads one 80-bit record of the frame store (``S``, ``Q``, ``n``, ``r``). The
sample ``p`` is kept when ``n < 3`` or when

``16*(n*p - S)^2 <= K*(n*Q - S^2)``

holds exactly, with ``K`` the 4.4 value of k squared. ``n*p - S`` has 25 bits signed and its square
48 bits, ``n*Q`` and ``S^2`` 48 bits each, and ``K*(n*Q - S^2)`` 57 bits signed.

A kept sample adds ``p`` to ``S``, ``p^2`` to ``Q`` and one to ``n``. When ``n`` is already 255,
a kept sample leaves the record unchanged. Adding to ``S`` and ``Q`` without counting would make
``n*Q - S^2`` negative after a few frames and reject every later sample of that pixel. A rejected
sample adds one to ``r``, which saturates at 255. With ``n`` at most 255, ``S`` and ``Q`` cannot
overflow their 24 and 40 bits.

Warp and stack pipeline
-----------------------

The walker issues a pixel only when its tile's window is loaded and its record is waiting, so
missing input makes a bubble and never a stall. Only back-pressure on ``rec_out`` holds the
pipeline.

Ranks
~~~~~

Ranks are cut by cutset pipelining, and every multi-operand sum is compressed in carry-save form
with one carry-propagate add per result, following the treatment of pipelining and multi-operand
addition in EE371 Lecture 3 (FIR filters and equalizers). The library has no full-adder cell, so
one 3:2 level costs two XOR delays, about 0.6 ns at the slow corner. Each rank is sized for 6.2 to
7.2 ns at synthesis. A 7.5 ns path fails once the 5% derate, the 250 ps uncertainty and the scan
flop's setup are added, and the narrower band leaves room for the spread that routing adds.

The first synthesis re-cut the plan's nine ranks into eight. Coordinate issue is the walker's
step in W1, and the record leaves the output stage's register one cycle after W8.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Rank
     - Data path
     - Side band
   * - W1
     - walker accumulators, window position, clamp, four bank addresses
     - record taken from the skid buffer
   * - W2
     - bank read (macro)
     - ``S^2 - n*Q`` compressed, low 20 bits added
   * - W3
     - bank capture with the half-word select
     - ``K*(S^2 - n*Q) - 1``
   * - W4
     - interpolation row sums
     - bound resolved
   * - W5
     - column sum and rounding, giving ``p``
     -
   * - W6
     - ``d = n*p - S``
     -
   * - W7
     - sign of ``16*d^2`` plus the bound, keep decision
     -
   * - W8
     - ``S + p``, ``Q + p^2``, record update into the output stage
     -

The latency is 9 cycles when the record arrives last and 10 when the window's last beat does.
Records that queued while a window loaded leave one per cycle behind the first, so the largest
latency at the ports is 11 cycles. The worst path of each rank is in the run records.

Hold and back-pressure
~~~~~~~~~~~~~~~~~~~~~~

``rec_out_ready`` drives the load enables of the output stage directly. A ready that was first
registered would be one cycle late and would lose or repeat a record. The pipeline hold is computed
from registered output-stage state and replicated three times, each copy from its own state, so
that no copy drives more than 24 loads. The output stage holds three records, the ``rec_out``
register and two entries behind it. The hold rises when the occupancy plus the arriving record
reaches three, so every record that moves before the hold takes effect has room, and a two-record
stage would halve the throughput under a registered hold.

Each rank's valid bits are clocked through a gate enabled by ``~hold`` alone, and its data
flip-flops through a gate enabled by ``~hold & valid_in``. A bubble therefore neither repeats a
pixel nor stops the pipeline. A hold replica also drops the banks' read enable, so a held address is
not read again and the read data wait for their capture register. The weights, the pixel ``p`` and
the record's ``n`` and ``S`` are replicated wherever a multiplier would give a register more than
24 loads, and the replicas carry a keep attribute so that synthesis does not merge them.

Register port and clocks
------------------------

The register port is captured in ``cfg_clk`` and crosses to ``clk`` by a four-phase request and
acknowledge, each through a two-flop synchronizer. The port drops its request (``xfer_req``) at
the edge at which it takes the synchronized acknowledge and raises ``cfg_ack``, whatever the host
does with ``cfg_req``, and ``cfg_ack`` stays high until the host drops ``cfg_req``. Address, write
data and direction on the ``cfg_clk`` side and read data on the ``clk`` side are held in
flip-flops without reset. A reset on one side therefore never changes a bundle that the other side
is still sampling, and a transfer whose request or acknowledge has entered the other side's
synchronizer completes with its own bundle. The register file lives in the ``clk`` domain. The
interrupt level is formed there and crosses into ``cfg_clk`` through a two-flop synchronizer.

After a core reset the core takes no request until a ready level has gone to the port and back.
The core reset clears ``xfer_ready``, which crosses into ``cfg_clk`` through
``u_cfg_port.u_ready_sync``, and the port's copy returns to ``clk`` as the echo through
``u_cfg_regs.u_echo_sync``, which resets to 1. The core sets ``xfer_ready`` once it sees the echo
low, and sets ``accepting`` once the echo is high again. ``accepting`` stays set until the next
core reset, and an access starts only while it is set, so a register port reset alone does not
hold the core back. The echo rises at least one ``cfg_clk`` period after the port has dropped the
request of a transfer whose acknowledge it took before the core reset. The crossing bound of
8.333 ns in the constraints is below that period, so the core sees the request low before it sees
the echo high and never performs that transfer again.

The first transfer after a core reset of the minimum length, with the request already waiting,
passes three synchronizers into ``cfg_clk`` (the ready level low, then high, then the acknowledge)
and two into ``clk`` (the echo low, then high), each in up to three cycles of its clock, and five
crossings of up to 8.333 ns. The port adds one ``cfg_clk`` cycle for ``cfg_ack``, and the core
four ``clk`` cycles for ``xfer_ready``, ``accepting`` and a register access. The ready level starts
its first crossing at the assertion, 4 ``clk`` cycles before the release. That gives 10
``cfg_clk`` cycles, 6 ``clk`` cycles and 42 ns, 425 ns at 120 MHz and 418 ns at 140 MHz, so
``cfg_ack`` rises at most 13 ``cfg_clk`` cycles after the release.

A star table access takes four ``clk`` cycles more than a register access, plus its wait for a
cycle in which neither the write-back nor the allocator's scan uses the table. The longest waits
are a scan of 64 reads (a line scan, which leaves 16 of every 80 cycles free at the shortest line
period, or the row-0 scan after the write-back) and a write to the entry that the write-back holds
from its read to its masked write, up to 18 cycles. Taken together these give 4 + 64 + 18 = 86
``clk`` cycles, or 717 ns at 120 MHz, which delay ``cfg_ack`` by at most 22 ``cfg_clk`` cycles. At
140 MHz they take 614 ns, or at most 19 cycles, so the interface's bound of 22 holds at both clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 8.333 ns, or 7.143 ns in the 140 MHz grade
     - Core, set by the sensor's 120 or 140 Mpixel/s readout.
   * - ``cfg_clk``
     - 33.333 ns
     - Register port, asynchronous to ``clk``.
   * - both, scan shift
     - 40 ns
     - Scan shift at 25 MHz, with ``scan_en`` and ``test_mode`` high.

Resets
~~~~~~

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through two-flop reset
synchronizers. Each reset returns its own domain to idle and lets the other one finish or hold its
handshake, as the interface describes. The minimum lengths of 4 cycles of each reset's own clock
cover the two synchronizer stages and leave the asynchronous clear at least two full clock periods.
When both resets are asserted together, 4 ``cfg_clk`` cycles cover both domains.

The star table's port takes its own reset, ``table_rst_n``, from ``u_table_reset``
(``rse_reset_clocked``). Two ``clk`` flip-flops without clear sample the core reset, so
``table_rst_n`` asserts and releases only at ``clk`` edges. It is the synchronous reset of the
registers that reach the macro's pins through the arbiter: the write-back's ``solve_tbl_en``,
``solve_tbl_we``, ``buffer_held`` and ``job_held``, the allocator's scan request and index
(``busy``, ``issued``), the register file's ``host_tbl_req``, and the arbiter's ``host_sent``,
``host_ready``, ``host_half``, ``host_tbl_ack`` and ``read_sent``. The index, data and mask
registers of each requester have no reset, and ``write_pending`` keeps the core reset. In functional
mode the macro's pins therefore change only just after a ``clk`` edge. In test mode the reset port
also clears them directly (see `Scan and clock gating`_).

With the shortest core reset, ``table_rst_n`` falls at the second or third ``clk`` edge after
``rst_n`` falls, so the port's registers run two or three more edges before they are cleared, and
it rises two edges after the rest of the core leaves reset. In those edges the requesters' inputs
are already cleared. A table write in flight completes with stable pins. A masked write of the
write-back that has not been issued is dropped, so its entry keeps the old origin. A host access
that was waiting for the table may be performed, and is then performed again after the reset with
the same bundle and the same result. The star table therefore keeps its contents through a core
reset asserted at any time, while the window banks do not and are loaded again before use. No
request reaches the port before ``table_rst_n`` rises, because the register port first needs its
ready handshake and the allocator and the write-back start only on events of a running core.

The write-back's ``solve_tbl_en`` and ``solve_tbl_we`` are set only while the solve's datapath
clock gate is open (``datapath_open``), because that gate also loads the index and data of the
masked write. A core reset that closes the gate before an edge and clears ``write_pending`` only
after it therefore issues no write at that edge. The origins come from the frame size copied with
the transform, which the core reset does not clear, so a write under way keeps its own data.
Beyond this, the core reset has the usual limit of an asynchronous assertion near a clock edge.
The port's registers and the clock gate enables of the requesters' index and data registers are
fed from flip-flops that the core reset clears, so the first ``clk`` edge after the assertion may
sample one of them just as it is being cleared.

Data registers that are always written before they are read have no reset. Up to release 1.1 bits
0 to 4 of the loader's start and base positions were among them. They take only 0 or each other's
value, and sign-off's RTL comparison, which starts from the reset state, could not prove them.
Since release 1.2 they take the core reset, and every compare point is proved.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Scan is full, with one chain group for each clock. Chains 0 to 7 hold the ``clk`` flip-flops and
chain 8 the ``cfg_clk`` flip-flops, so no chain mixes clocks, and no chain ends on a synchronizer's
first stage. ``test_mode`` bypasses the reset synchronizers, and ``u_table_reset`` then passes the
core reset to the star table port's registers as an asynchronous clear (``table_clear_n``). In
test mode the reset ports therefore clear every flip-flop with a reset directly, also when a tester
pulses them with the clocks stopped. ``scan_en`` opens every clock gate through the gate's test
enable (``sg13g2_slgcp_1``). Clock gates serve the pipeline ranks, the idle window slots, the solve
datapath and the register file.

Release 1.3 adds gates in front of register banks that used to clock in every cycle while they
held. Each gate's enable is the bank's own load condition, so every register holds the value it
held before in every cycle, and the flip-flops lose their enable feedback gates. Sign-off's
workload power of release 1.2 put about 4.5 uW on each such flip-flop (``runs/21_release_1_2_split.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 10 25

   * - Gate
     - Registers
     - Flip-flops
     - Opens on
   * - ``u_record_skid.u_head_gate``, ``u_tail_gate``
     - record skid ``head_entry``, ``tail_entry``
     - 160
     - push or pop, push to the tail
   * - ``u_loader.u_head_gate``, ``u_tail_gate``
     - tile skid ``head_entry``, ``tail_entry``
     - 136
     - push or pop, push to the tail
   * - ``u_loader.u_pending_gate``
     - ``pending_a`` to ``pending_f``
     - 156
     - a frame's first header accepted
   * - ``u_loader.u_sample_gate``
     - ``sample_a`` to ``sample_f``
     - 156
     - no first header waiting or arriving
   * - ``u_loader.u_header_gate``, ``u_origin_gate``
     - ``step_half``, ``step_first``, ``step_left``, ``step_origin_x``, ``step_origin_y``
     - 57
     - a header accepted
   * - ``u_loader.u_arrival_gate``
     - ``arrival_tile_x``, ``arrival_tile_y``
     - 16
     - a header beat, or the warp off
   * - ``u_walker.u_active_gate``
     - ``active_a``, ``active_b``, ``active_d``, ``active_e``, ``active_sign``
     - 104
     - a frame's start
   * - ``u_walker.u_line_gate``
     - ``w1_line_x``, ``w1_line_y``
     - 80
     - a tile's start or a row's end
   * - ``u_arbiter.u_rdata_gate``
     - ``host_tbl_rdata``
     - 32
     - a host read returning

A gate whose enable is low during the core reset is also opened while the reset is asserted,
as the register file's gates are. A simulation that starts with the reset already low gives the
asynchronous clear no edge, and the registers behind a shut gate would keep their start values.
``step_origin_x`` and ``step_origin_y`` have no reset, so their gate stays shut in the reset.
The sample gate is open in almost every cycle of the workload and saves only the feedback gates.
``k2_copy`` (80 flip-flops) reloads ``CLIP_K2`` in every cycle and has no load condition to gate
with, and the input registers of the tile and record streams load in every cycle.

Both test controls are static within a mode, so the functional constraints hold them at 0 and the
shift constraints at 1, and neither mode times them. They switch only on entering and leaving shift
under the 25 MHz test clocks. The flow therefore builds and repairs their trees, and repairs the
chains' hold, in a pass that reads the shift constraints with both ports released as inputs of
``clk`` with half its period. No multicycle path remains on them.

Clock tree
~~~~~~~~~~

The flow builds the ``clk`` tree from the placed registers so that every register lies the same
number of stages below the root. Registers are
grouped by recursive bisection into leaves of at most 8, and leaves into middles of at most 8, each
buffer at the centre of its loads and sized for them (``sg13g2_buf_2`` to ``sg13g2_buf_16``, about
12 fF of load for each unit of drive). Within the bank cluster's width, registers north of the
upper banks, between them, in the channel and between the lower banks go to different leaves, so
that no leaf wire runs round a bank (from release 1.3; run 23). Above the middles stands the register group's clock gate,
placed at the centre of its registers behind a gate buffer. A gate whose registers spread over
more than 700 um (width plus height) or number more than 512 is cloned by region, each clone on the
same enable and test enable. Ungated registers get a ``sg13g2_buf_1`` in the gate's place, so a
gated and an ungated register see the same stages.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Level
     - Fanout
     - Place
   * - trunk
     - 1
     - A ``sg13g2_buf_16`` at the ``clk`` pin and one every 600 um or less, east along the pin's
       row to the bank cluster's west side, down it to the channel and east along it.
   * - root
     - 3
     - On the bank channel's centre line, where the longest edge to the level below is shortest.
       The registers' weighted centre falls on the upper-left bank, where no cell can stand.
   * - top level, taps
     - up to 8
     - At the centre of the smallest diamond round their loads. Every edge of a level gets the
       same number of repeaters (one above the taps), and an edge that would rise across a bank
       goes up the bank's nearer side.
   * - gate or stand-in, gate buffer
     - 1, up to 8
     - At the centre of the region's registers.
   * - middle, leaf
     - up to 8
     - At the centre of their loads.

The SRAM clock pins take a branch of their own off the trunk's last buffer, at the west side of
the cluster, with a ``sg13g2_buf_16`` every 600 um or less and the last one just outside the
macro's pin edge. The branch leads the registers' mean arrival by about 1.1 ns at the slow corner
once routed. The tree stage aims at 1.15 ns on placement estimates, with 1.05 ns at the least (see
`SRAM clock lead`_ for the range that 140 MHz needs).
Sign-off read the lead within 0.07 ns of the estimate in run 14, and 0.04 to 0.09 ns under it on
release 1.3's smaller die (run 23). Buffers at the root, between the trunk and the register tree, delay every
register when the branch is late, and ``sg13g2_buf_2`` at an SRAM delay a branch that is early.
The banks' clock-to-output is 6.6 ns at the slow corner and their input holds are 0.85 to 1.0 ns,
so this lead serves both. At the fast corner it shrinks to about 0.45 to 0.5 ns, so hold buffers
are budgeted on every bank input.

The tree is balanced by its stages, and placement estimates do not show how far a routed edge goes
round the banks: on release 1.5's netlist they took the east taps as 0.15 ns late, and routed they
came early (run 35). From release 1.3 the ECO stage reads the routed
block's extraction, and each branch whose earliest register arrives more than 0.36 ns before the
latest register gets a ``sg13g2_buf_2`` ahead of its clock gate or stand-in, one stage more than
the rest, which holds the register skew within the 0.4 ns of the clock tree check (run 24 read
0.401 ns without it). Before that step, a clock gate whose clock pin slews more than 124 ps at
typical, the corner at which the clock tree check reads it, gets a ``sg13g2_buf_4`` beside it,
since a tap's wire that runs round a bank to a gate in the channel gave that pin 168.8 ps at
typical against the check's 130 ps (run 36). The ECO's own sessions load the slow and fast
corners only, so ``flow/gate_slews.tcl`` reads each round's start at typical first. The ratio of
slow to typical slew differs from gate to gate (1.29 and 1.43 on two gates of runs 36 and 39), so
no aim at slow stands for the check.

``cfg_clk`` has its own tree from the same builder, with its root near the port in the
south-west. Clock gates are cloned and moved only within their own branch, and the tree stage and
the ECO stop if any register's gate, or its clock port for an ungated register, differs from the
one it had before the tree.

Floorplan
---------

The outline is a 2:1 rectangle, ``W = 2H``, with its northeast quarter removed for the frame-store
memory controller. The die is the bounding rectangle. The notch has no rows and carries hard
placement and routing blockages on every layer up to TopMetal1.

The core is sized at 53% utilization of cells and macros over the L, whose area is ``1.5*H^2``.
The floorplan script derives ``H`` from the synthesized netlist's cell area and the five macros. The
figures of each run are in the run records.

The banks are 685.49 by 219.77 um and the star table is 784.48 by 64.36 um. The bank cluster is two
rows of two banks, with a gap of 120.96 um between the two banks of each row, centred below the
inner corner of the L. It needs ``2*219.77 um`` of banks, a channel of about 140 um for address
generation, gather and interpolation, and 10 um halos, so ``H/2`` must be at least about 600 um.
Its width is ``2*685.49 + 120.96 = 1,492 um``.

The gap holds 101 um of rows between the halos, and the loader sits in it, on the way from the tile
pins down to the channel. The first floorplans had a 40 um gap with no rows. The loader then split
into a part above the upper banks and a part in the channel, its nets crossed a bank, and its
registers above the banks came out 0.65 ns late in the clock tree (run 05), so the gap was widened.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - North-west quarter
     - Centroid unit. The star table is flush with the north edge with its pins facing south. The
       pixel port pins are on its west edge.
   * - South half, west part
     - Solve, register port and register file. Register port and test pins on the west edge.
   * - South half, middle
     - Bank cluster. The upper banks are placed R0 with their pins facing down, and the lower
       banks MX with their pins facing up, so that both rows face the channel.
   * - South half, east part
     - Clip-and-stack unit and the record skid buffers. Record pins on the notch's south edge,
       east of the cluster.
   * - Notch west edge
     - Tile stream pins near the inner corner. The loader runs from there through the gap between
       the banks into the channel.

The banks block Metal1 to Metal4. Traffic between the north-west quarter and the south half passes
west of the cluster and through the gap, and is kept small by design: only coefficients and status
cross. The power grid has Metal1 rails, Metal5 straps that also cross the SRAMs' Metal4 supply pins,
and TopMetal1 straps that are the block's supply pins. Nothing is drawn on TopMetal2, which carries
the chip grid. Signals route on Metal2 to Metal5, and on TopMetal1 at most.

The static IR drop limit of 3% per rail is the block's share of the chip's budget. The chip grid
on TopMetal2 takes the rest.

Antenna diodes
~~~~~~~~~~~~~~

Before global routing, diffusion is placed beside every input port, every SRAM input and every
gate that an SRAM output drives, whatever the route will be. The SRAM abstracts carry the pins'
gate areas but not the macros' own wire, which counts against the gate once the GDS is read with
the macro inside, so the router's antenna check sees only part of such a net. An input port, a
driven SRAM input and a gate behind an SRAM output get an ``sg13g2_antennanp`` diode. A constant
SRAM input gets a tie cell of its own instead, since its tie's diffusion serves as the diode and a
diode beside each pin of a shared tie would put up to 16 pins on the tie's net. Pins of one net
within 10 um of each other share the new tie.

The diode or tie of an SRAM input stands just outside the 10 um halo, across the macro edge that
holds the pin. A pin with a diode or tie of its net within 20 um counts as covered, so the ECO
gives a diode only to an SRAM input or SRAM-driven gate that its buffers leave without one. The
router's antenna repair adds diodes where a net still breaks the rule.

The GDS is also read with a stricter copy of the kit's antenna deck (``make
check-antenna-strict``), which counts a driver or diode only from the metal that joins it. The
kit's own deck counts a driver that only a higher metal joins, so it passes a gate that sees a long
lower wire first.

Area and power recovery
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 builds 1.2's function on a smaller layout. Three steps recover area and power, and the
release's figures against 1.2's are in the README.

Ties. Every flip-flop of the kit has a reset pin, so a register without reset, a constant SRAM pin
and a constant data bit each need a tie. Synthesis shares them: after ``hilomap`` gives each
constant pin its own tie, ``flow/share_ties.py`` groups the pins of one register bus, or of one
SRAM port bus, in bit order onto one tie cell each, at most 8 pins to a tie. The reset
synchronizers' data pins, the scan outputs and pins that belong to no bus keep their own ties.
Before global routing, most constant SRAM pins move to ties of their own beside them (see
`Antenna diodes`_). The floorplan's rule therefore counts the shared ties. Detailed placement moves each tie to the
centre of its load pins before legalizing, and ``scripts/check_ties.tcl`` counts pins per tie, the
tie net's length and the tie's distance from its pins' centre on the placed and routed block, and
fails above 8 pins.

Mapping and sizing. Synthesis maps each unit with its own ABC script. The warp-and-stack unit
keeps the delay mapping and sizing of release 1.2, so that its ranks keep their balance
(``make check-balance``, within 1.0 ns of the shortest rank at synthesis and placement, 1.2 ns
after routing). The centroid and solve units map for delay against a target of 0.66 periods (5.5 ns at
120 MHz, 4.71 ns in the 140 MHz grade) with area recovery, since plain area mapping left the solve's coefficient carry chains 1.6 ns short at
placement. The register file, the register port, the resets and the top's glue map for area. After
the tree and its timing repair, ``repair_timing -recover_power`` downsizes cells with setup slack
above 0.3 ns, leaving the warp-and-stack cells and the clock network alone.

Spare cells. The block carries no spare cells: the requirements have every cell serve the
function. A later change that needs a gate is a base-layer ECO, with every other cell in place.

Speed grade of 140 MHz
----------------------

From release 1.4 the block also runs with a core clock of 140 MHz (7.143 ns), for the camera's
140 Mpixel/s readout. It is one layout, built and closed at 7.143 ns and signed off at both
periods: ``signoff/rse.toml`` holds it to the specification at 8.333 ns, and
``signoff/rse_140.toml`` at the grade. Everything else stays as specified. Latencies, throughput and
reset lengths are counted in cycles, the port budgets stay in nanoseconds because wires and logic
outside the block set them, and the register port keeps 30 MHz and scan shift 25 MHz. The crossing
and reset bounds of the constraints stay at 8.333 ns, since the handshake and the reset trees set
them and not the core period.

The functional constraints read the core period from ``CORE_PERIOD``, with 8.333 ns when it is
not set. The flow sets 7.143 ns in ``flow/common.tcl``, and the grade's configuration sets it for
sign-off's functional mode. Synthesis takes its delay bounds from the same period, so the centroid
and solve units map against 0.66 periods (4.71 ns). The grade's configuration includes the locked
limits unchanged and binds ``period_ns`` to 7.143 ns at most. Its design file,
``build/grade/design_140.json``, is written by ``make grade-design`` from ``design.json`` with only
the core clock changed, so every bench, gate-level and power run of the grade is at 7.143 ns.

RTL for the grade
~~~~~~~~~~~~~~~~~

The RTL is release 1.3's. Run 28 timed 1.3's routed block at 7.143 ns and found 585 failing
endpoints, the worst at -0.786 ns, most of them behind drivers and buffer trees that had been sized
and downsized for 8.333 ns. Run 29 then built the same RTL with synthesis, placement and repair at
7.143 ns and met the grade at sign-off with +0.081 ns, every rank at +0.30 ns or more once routed,
so no path required a change to the RTL and no rank was cut.

Two changes were made and tried in run 30, and are not in the release:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Module
     - Path it was for (run 28, routed, 7.143 ns)
     - Change tried
   * - ``rse_warp_walker``
     - ``u_walker.current`` to ``w1_line_y``, -0.481 ns: the half select fans out to the start
       position and row step multiplexers, and the 40-bit line start adder follows them.
     - Each half forms its own first line start from its start position and its pending or active
       row step, and a tile start selects the finished sum. W1 fell from 4.521 to 4.196 ns at
       synthesis, for about 7,000 um2.
   * - ``rse_cfg_regs``
     - A status register of the warp loader through the read multiplexer to ``xfer_rdata``,
       -0.786 ns.
     - A register read samples the selected register in the cycle that performs it, and the
       acknowledge rises one core cycle later. 63 flip-flops and a clock gate, about 4,900 um2.

Both passed the locked bench at both periods, the four-state run, mutants and coverage. With them
the netlist grew by about 12,000 um2, the outline by 15 um, and the clock tree's clustering put
three taps over its 24 gate buffers instead of four over 26, each with a repeater on its edge. The
register tree's skew rose to 0.70 ns on placement estimates and its mean insertion delay to 2.56 ns
(run 29: 0.37 and 2.44 ns), past the tree's targets, while the paths that the changes were for had
already met the grade in run 29. The release therefore keeps 1.3's RTL. The tree's sensitivity to
the count of its gate buffers is listed in the README.

SRAM clock lead
~~~~~~~~~~~~~~~

The lead ``L`` is the registers' mean clock arrival less an SRAM clock pin's arrival, at the slow
corner. The bank read into W3 launches at the bank's clock and is captured at a register's, so it
gains the lead. With the banks' clock-to-output of 6.63 ns at the read data's load (6.96 ns with the
5% derate), about 0.45 ns for the repeater and the column multiplexer with strong drivers, the
scan flip-flop's setup of 0.39 ns and the 0.25 ns uncertainty, the read has

  ``slack = L + 7.143 - 0.25 - 6.96 - 0.45 - 0.39 = L - 0.91 ns``

so the lead must be at least 0.91 ns, and 1.0 ns with the registers' spread below their mean. The
paths into the banks lose the lead. Their worst case is an enable from a register, with a setup of
up to 0.85 ns at slow and about 1.5 ns of logic and wire after the register's clock-to-output of
0.45 ns, which allows ``L`` up to ``7.143 - 0.25 - 0.45 - 1.5 - 0.85 = 4.1 ns``. At the fast corner
the bank input holds (up to 0.64 ns) gain from the lead, and the read's hold allows up to about
2.2 ns of it against the banks' 2.35 ns clock-to-output. The tree sets the real upper bound: the
lead is bought with delay at the register tree's root, and the mean insertion delay must stay within
2.2 ns while the SRAM branch itself takes about 0.9 ns, so the lead must stay within 1.3 ns.

The star table's clock-to-output is 5.17 ns, so its read has room at any of these leads. It keeps
the lower bound of 0.8 ns that its input holds at the fast corner were budgeted against.

The tree stage therefore aims at 1.15 ns on placement estimates, with 1.05 ns at the least, and
``make check-clocks`` requires 1.0 to 1.3 ns at the banks and 0.8 to 1.3 ns at the star table on
the routed, extracted block. Run 29 read 1.106 to 1.111 ns at the banks and 0.952 ns at the star
table, with a mean insertion delay of 2.173 ns.

RTL freeze
----------

The RTL is frozen at commit fd9d535: ``rtl/`` and ``design.json`` are as they stand there. The bench
in ``tb/`` has since gained tests, among them the reset sweep over the solve's write-back, each
reset alone from a random start and those of `Star table and register port`_. The runs of the first
full pass to GDS (runs 04 and 05) asked for no change to the RTL; their fixes were in the flow. Line
and branch coverage over all bench runs is 100% and 100%, and joins continuous integration from the
freeze on. A later change to the RTL needs a reason from a report, a review or a failing test.

Three changes have been made since. Release 1.2 gives 40 loader flip-flops (bits 0 to 4 of the start
and base positions) the core reset; its reason is run 16's sign-off note that 40 of 28,061 compare
points of the RTL comparison rested on random cycles. Release 1.2 made it as a metal-only ECO of
1.1's layout; from release 1.3 it is part of ``rtl/`` and the layout is built with it. Release 1.3
adds the clock gates of "Scan and clock gating" on register banks that clocked while they held; its
reason is release 1.2's power split by unit and bank (``runs/21_release_1_2_split.rst``). Release
1.5 changes the register port, the star table's port, the solve's write-back and the allocator. Its
reasons are the five tests of `Star table and register port`_, each of which fails on release
1.4's RTL, and the design review's findings H6 to H8.

Test plan
---------

The self-checking testbench ``tb/rse_tb.sv`` drives the ports from the model's vectors in
``tests/cases/`` and compares every record, register read and star table word bit for bit. Each run
of ``design.json`` is one test, except three. The two ``resets`` runs (seeds 1 and 2, each from a
random start of every variable) hold the reset tests below, ``writeback_conflicts`` holds three
tests of `Star table and register port`_, and ``stalls`` adds both resets between its two cases.
``make check-model`` regenerates every case from the model and compares it with the committed one,
so the vectors and the model cannot drift apart.

Resets
~~~~~~

Each reset case of the requirements is covered as follows. The task names are those of the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Test
   * - ``rst_n`` alone in mid-traffic
     - ``case_with_resets`` (kind 0) asserts the core reset during a read of ``CTRL`` while the
       workload's tiles and records are streaming. ``writeback_reset_sweep`` asserts it in
       every cycle of a solve and its write-back.
   * - ``cfg_rst_n`` alone in mid-traffic
     - ``case_with_resets`` (kind 0) asserts the register port reset during a read of ``ID``. The
       streams go on, and every record up to the later core reset must be bit-exact.
   * - Both in mid-traffic
     - ``case_with_resets`` (kind 1), during a write of ``BACKGROUND`` with the workload streaming.
   * - Access in the first cycle after ``rst_n``
     - ``case_after_core_reset`` presents the tile beats and records of ``warp_edges`` from the
       first cycle after the release. ``access_after_core_reset`` raises a register request at
       the first ``cfg_clk`` edge after the release, at four phases of ``clk``, and the start of
       seed 2 reads ``ID`` there too.
   * - Access in the first cycle after ``cfg_rst_n``
     - ``cfg_reset_in_transfer`` raises a request in the first ``cfg_clk`` cycle after every
       release of its sweep.
   * - Access in the first cycle after both
     - The start of seed 1 reads ``ID`` in the first ``cfg_clk`` cycle after the release, and so
       do ``cfg_reset_in_transfer`` with both resets and ``test_mode_resets``.
   * - Minimum lengths together, from a random start
     - Seed 1 of ``resets``: both resets for 4 ``cfg_clk`` cycles after 40 cycles of random inputs
       from the random start, then every register's reset value.
   * - Minimum length of each alone, from a random start
     - Seed 2 of ``resets``: ``cfg_rst_n`` alone for 4 ``cfg_clk`` cycles, then ``rst_n`` alone
       for 4 ``clk`` cycles while the core still holds its random state, then every register's
       reset value.
   * - A reset in each cycle of a transfer between the clocks
     - ``core_reset_in_transfer`` puts a core reset of 4 ``clk`` cycles at each of the first 61
       ``clk`` cycles of a write and of a read. ``cfg_reset_in_transfer`` does the same with the
       register port reset alone and with both resets, for 4 ``cfg_clk`` cycles. Together they
       span the request's and the acknowledge's synchronizers in both directions.
   * - A reset in each cycle of the solve's write-back
     - ``writeback_reset_sweep`` runs case ``writeback`` once and then resets the core at each
       ``clk`` cycle from the last pixel of a one-pixel frame up to its interrupt. Afterwards the
       VALID entries must hold their new origins up to some entry and their old ones after it,
       the entry before them must be unchanged and ``STATUS`` must read 0. Seed 1 uses the
       minimum-length reset and seed 2 the test-mode pulse.

Every reset on the register port also runs under the port monitor, which requires ``cfg_ack``,
``cfg_rdata`` and ``cfg_irq`` low in the reset and in the cycle after it, and every core reset
requires ``tile_ready``, ``rec_in_ready`` and ``rec_out_valid`` low until the synchronizer has
released it. The test-mode pulse is not seen by these monitors, and only the table and
``STATUS`` are checked after it.

The pixel port has no test in the first cycle after ``rst_n``. ``CENT_EN`` is 0 after the reset
and the synchronizer still holds the core in reset in that cycle, so the pixel is ignored twice
over and no result at the ports could show that it was taken.

A functional reset always spans at least two ``clk`` edges, because the reset synchronizer holds it.
A register whose next value comes only from reset logic, as ``write_pending`` takes ``post``, is
then reloaded at the first of them even without its own reset, and shows nothing at the ports. In
test mode the reset ports clear the flip-flops directly, and a tester pulses them with the clocks
stopped, so seed 2 of the write-back sweep stops ``clk`` around a short core reset pulse with
``test_mode`` high. This is the only test that sees the write-back's ``write_pending`` without its
reset, as a write of one entry's origin into the next entry.

Star table and register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These tests check the rules of the interface's Conflicts and Resets sections where the write-back,
the allocator's scan, the host and a core reset meet. ``writeback_coef``, ``writeback_host`` and
``solve_done_restart`` run in this order in the ``writeback_conflicts`` run, with both resets
between them. The star table's simulation model, ``tb/rse_star_table_model.sv``, is the kit's
behavioral core with a monitor, and ``signoff/rse.block.toml`` names it as the macro's model.
While the bench asks for them, it records every change of the macro's inputs outside the time step
of a rising clock edge, and every access with its edge, direction, address and bit mask. The bench
places its writes against the write-back and the row-0 scan from these records.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Test
     - Run
     - What it checks
   * - ``writeback_coef``
     - ``writeback_conflicts``
     - First the solve time of two frames of 32 lines at the minimum line period, 2,100 cycles
       apart, with 64 ``VALID`` entries, from the last pixel to ``cfg_irq`` (printed as
       ``FIGURE solve_cycles``, and a failure above 2,000 cycles). Then four solves that keep the
       transform (``SOLVE_FEW``), with the host writing ``COEF_A`` to ``COEF_F`` from the
       interrupt on, and ten solves that load one, with a ``COEF_C`` write performed at five points
       of the write-back. Every entry must be predicted with the kept or the solve's transform, and
       ``COEF`` must read the host's values.
   * - ``writeback_host``
     - ``writeback_conflicts``
     - A write-back of 64 ``VALID`` entries with a kept transform, and a host write performed in
       each cycle from three before the write-back's read of its entry to three after its masked
       write: ``STAR_HI`` with ``VALID`` 0 to entries 0, 40 and 63, ``STAR_HI`` with ``VALID`` 1 to
       entry 21 and ``STAR_LO`` to entry 62. The entry must read what one of the two orders gives,
       and every other entry its prediction.
   * - ``solve_done_restart``
     - ``writeback_conflicts``
     - Ten ``VALID`` entries, six of them with windows on row 0. ``CTRL = 0`` is performed near the
       start of the row-0 scan after the write-back and ``CTRL = 1`` 40 to 80 cycles later, inside
       the scan. 3,000 cycles after the last pixel ``STATUS`` must read ``SOLVE_DONE``, and
       ``COEF``, the ``SUM`` registers and the table must read as in a frame without the writes.
   * - ``reset_after_ack``
     - ``resets``, seed 1
     - A core reset of 4 ``clk`` cycles during writes and reads of ``CTRL``, ``CLIP_K2`` and a
       ``COEF`` register, stepped by a fifth of a ``clk`` period from before the core can
       acknowledge to two ``cfg_clk`` periods after the host drops ``cfg_req``. A transfer whose
       acknowledge had entered the port's synchronizer must complete with the data read before the
       reset and leave the written register at its reset value, and any other must be performed
       after the reset. Both outcomes must occur.
   * - ``table_reset``
     - ``resets``, seed 2
     - Minimum core resets at random points of the clock period, during the row-0 and line scans,
       in the chain after a frame's last pixel and with a host table write waiting behind a scan.
       The macro's inputs must change only at rising clock edges, and every word of the table must
       read as written.
   * - Port bounds
     - every run
     - Every host transfer is timed in ``cfg_clk`` cycles: ``cfg_ack`` must rise at most 8 cycles
       after ``cfg_req`` for a register and 30 for a star table entry, and fall at most 3 cycles
       after ``cfg_req`` falls. A request held across a core reset must be acknowledged at most 13
       cycles (35 for the table) after the release. Transfers that meet a reset, or start in the
       13 cycles after a core reset's release, are left out of the first bounds. Each run prints
       the worst figures.

Mutants
~~~~~~~

The sign-off mutant check draws 30 mutants over the whole design and 20 in control logic. With the
default draw and with the draw of seed 2 (``--seed 2``) every survivor left is one of the four
below, and none of them can be seen at the ports. The ``allocator`` case gives the highest slot a
faint star. With bright stars only, a small error in a slot's row sums was lost in the floor of
the centroid division.

- The loader's ``column`` counter without its reset is never used before it is cleared, because
  a reset also clears the beat counter, so the first beat taken after it is a header, and every
  header clears ``column``.
- The ``step_left`` copies loaded in every cycle except the accepting one (``accept_header``
  inverted) keep the same value, because the tile counters advance when a header arrives, so the
  beats ahead of a header carry the header's own left-column tag.
- A slot's sum enable forced on whenever its line counter is not 15 (``advance`` stuck at 1 in
  the ``event_q`` term) clocks the sums in cycles in which ``hit_q``, ``lx_q``, ``sol_q`` and the
  clears are all 0, so every sum is loaded with its own value and only the clock gate's activity
  changes.
- The broadcast copy ``pair_sol`` without its reset is read by a slot only together with
  ``pair_valid``, which is reset, and ``line_start`` reloads it at the first edge.

The default draw on release 1.2's patched copy is the same as on 1.1 and leaves the same two
survivors, the ``column`` and ``step_left`` mutants (run 17).
