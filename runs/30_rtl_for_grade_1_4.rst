Run 30: the two RTL changes for the grade, stopped after the clock tree
=======================================================================

Run 30 built commit 23e4916, which adds two RTL changes on top of run 29's flow: the walker's line
start sums formed for each half (``rtl/rse_warp_walker.sv``) and a sample stage in the register
read (``rtl/rse_cfg_regs.sv``). Both were meant for paths that run 28 showed short on 1.3's layout:
``u_walker.current`` to ``w1_line_y`` (-0.481 ns) and the read multiplexer into
``u_cfg_regs.xfer_rdata`` (-0.786 ns). Before layout both passed the locked bench at 8.333 and
7.143 ns (latency 11 cycles), the four-state run, 30 of 30 and 19 of 20 mutants and full line and
branch coverage. W1 fell from 4.521 to 4.196 ns at synthesis, with a spread of 0.368 ns.

.. image:: img/run30_place.png
   :width: 600

The run was stopped after the clock tree stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29 (1.3's RTL)
     - Run 30
   * - Synthesized area with macros
     - 1,534,392 um2
     - 1,546,059 um2
   * - Die
     - 2,827.44 x 1,413.72 um
     - 2,842.56 x 1,421.28 um
   * - Registers on ``clk``
     - 8,478
     - 8,541
   * - Gates and stand-ins after cloning
     - 202
     - 191
   * - Tree levels above the gate buffers
     - 26 taps, 4 tops (677 um, no repeater), root (1,345 um, 1 repeater)
     - 24 taps, 3 tops (1,106 um, 1 repeater), root (1,199 um, 1 repeater)
   * - Placement, worst setup (ideal clocks)
     - -0.84 ns
     - -1.45 ns
   * - Register tree before the SRAM lead, slow (estimate)
     - mean 2.153 ns, skew 0.371 ns
     - mean 2.371 ns, skew 0.698 ns
   * - Register tree with the lead, slow (estimate)
     - mean 2.439 ns
     - mean 2.564 ns
   * - Setup after the tree's repair, slow
     - +0.004 ns
     - -0.066 ns

Eleven fewer gate buffers let the bisection put 24 taps into three groups instead of 26 into four.
The groups then spread over a third of the block each, every tap edge took a repeater, and the
same number of repeaters on short and long edges left the register tree 0.70 ns wide on placement
estimates. The ECO's skew buffers would have had to delay most branches, and the mean insertion
delay, already 0.12 ns above run 29's, would have passed the 2.2 ns target once routed.

Run 29 had met the grade with 1.3's RTL and every rank at +0.30 ns or more once routed, so the
paths that the changes were for no longer needed them. Both changes were reverted in 150ead8, and
the release keeps 1.3's RTL. The tree builder's sensitivity to the count of its gate buffers is
listed in the README as open. Nothing after the clock tree was run, so no routed or sign-off figure
exists for run 30.
