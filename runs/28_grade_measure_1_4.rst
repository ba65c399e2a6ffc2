Run 28: release 1.3's layout timed at 140 MHz
==============================================

Before any change for the 140 MHz grade we timed release 1.3's placed and routed databases again
with the functional constraints at a core period of 7.143 ns. The databases are run 26's build of
commit 9a5f744, whose final DEF equals run 25's and run 27's. Nothing was rebuilt. The script is
``scripts/grade_timing.tcl`` at commit d8081b9, which groups the failing setup endpoints of the slow
corner by warp-and-stack rank (``w<rank>_*`` registers) and by unit, and prints the worst path of
each group::

   DB=build/rse/place.odb openroad -no_init -threads 4 -exit scripts/grade_timing.tcl
   DB=build/rse/final.odb SPEF=build/rse/views/rse_slow.spef openroad ... scripts/grade_timing.tcl

Routed block, extracted, clocks propagated
------------------------------------------

``grade timing: 585 failing setup endpoints, worst -0.786 ns``

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - TNS (ns)
     - Worst (ns)
     - Worst endpoint
   * - u_cfg_regs
     - 44
     - -16.24
     - -0.786
     - ``xfer_rdata[11]``
   * - u_centroid
     - 148
     - -39.36
     - -0.770
     - ``g_slot[2].u_slot.lx_q[0]``
   * - u_solve
     - 201
     - -41.16
     - -0.769
     - ``u_mac.result[48]``
   * - W4
     - 12
     - -3.61
     - -0.747
     - ``u_interp.w4_row[23]``
   * - warp-and-stack, other
     - 59
     - -19.07
     - -0.728
     - ``u_loader.bank_write_odd[7]``
   * - W3
     - 77
     - -19.63
     - -0.655
     - ``u_gather.w3_pixel[55]``
   * - W1
     - 19
     - -3.01
     - -0.481
     - ``u_walker.w1_line_y[39]``
   * - W7
     - 1
     - -0.42
     - -0.419
     - ``u_clip.w7_keep``
   * - W5
     - 10
     - -1.47
     - -0.340
     - ``u_interp.w5_pixel[15]``
   * - W6
     - 6
     - -1.76
     - -0.317
     - ``u_clip.w6_sign[6]``
   * - W2
     - 5
     - -0.75
     - -0.265
     - ``u_clip.w2_negative_low[18]``
   * - W8
     - 3
     - -0.25
     - -0.174
     - ``u_output.w8_record[63]``

Placed block, wires estimated, ideal clocks
-------------------------------------------

``grade timing: 645 failing setup endpoints, worst -1.005 ns``. W3 leads here only because the bank
read has no clock lead with ideal clocks. The other groups are W1 -0.348, W4 -0.339, W5 -0.321,
W7 -0.416, W8 -0.345, W2 -0.164, W6 -0.111, u_centroid -0.956, u_cfg_regs -0.849, u_solve -0.712
and the rest of the warp-and-stack unit -0.561 ns. Placement had repaired the ranks to 0.8 ns of
margin at 8.333 ns, so they start about 0.4 ns short of 7.143 ns.

Causes of the worst paths
-------------------------

We read the worst path of each group in the routed block:

- ``u_cfg_regs.xfer_rdata``: 21 cells from a status register of the warp loader through the
  register read multiplexer. It is mapped for area, and after power recovery a ``nand3_1`` drives
  79 fF with a 1.08 ns slew. Logic depth and weak drivers.
- ``u_centroid`` (``u_front.pair_sol`` to a slot's ``lx_q``): 26 cells, the pair select broadcast to
  the slots through a buffer tree of ``buf_1`` and ``buf_2`` cells (fanout 8 at each level), then
  ``nor3_1`` and ``nor2_1`` gates with 0.67 to 0.74 ns slews. Power recovery had downsized them at
  120 MHz.
- ``u_solve`` (``absolute`` to ``u_mac.result``): 22 cells, the sign select broadcast through four
  levels of ``buf_1`` and ``inv_1`` at 0.5 to 0.7 ns of slew each before the product logic.
- W4 (``w3_pixel`` to ``w4_row``): 33 cells of interpolation arithmetic, ending in a ``buf_1``
  driving 93 fF. Logic depth, one weak driver.
- ``u_loader.bank_write_odd``: 17 cells, a beat decode through a ``nand2_2`` driving 215 fF and a
  chain of four ``buf_1`` placement buffers. Wire and weak drivers.
- W3: the bank read. The bank's clock-to-output is 6.96 ns at slow, with the SRAM clock leading
  the registers by about 0.9 ns; a ``buf_1`` repeater (0.52 ns) and the column multiplexer
  (0.50 ns) follow it. With a ``buf_4`` in its place the path gains about 0.3 ns.
- W1 (``current`` to ``w1_line_y``): 33 cells, the half select fanned out through three buffer
  levels to the start position multiplexers, then the 40-bit line start adder. This is the
  accumulator loop named in the specification's "Speed grade of 140 MHz".

Levers
------

Most of the shortfall is in drivers and buffer trees that were sized or downsized for 8.333 ns,
so the first lever is to synthesize, place and repair at 7.143 ns. Two cones get a change in the
RTL: the line start sums of W1, which are formed when a half's header loads, and the register
read, which takes a register stage (the acknowledge rises one core cycle later). The bank read
needs more clock lead than 1.3's 0.873 to 0.948 ns, about 1.0 ns at least, and a strong driver on
each read bit. The solve and centroid cones are left to delay mapping at the period's bound and to
repair, and get a register only if a run at 140 MHz still misses them. (Run 29 then met the grade
with 1.3's RTL, and run 30 tried the two RTL changes; neither is in the release.)

Not measured here: hold (unchanged by the period), the shift mode, and the typical and fast
corners.
