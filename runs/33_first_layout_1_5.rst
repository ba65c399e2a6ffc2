Run 33: first layout of the mended RTL, stopped at global routing
====================================================================

Run 33 built commit f1513f2, release 1.4's flow with the first mends of release 1.5: the held
write-back transform, the row-0 scan restart, the register port's ready and echo handshake, the
star table port's clocked reset and the host write hold. It ran ``make views THREADS=8`` from an
empty build folder and was stopped in global routing, once the tree had been read.

The netlist grew by 128 cells and 6,226 um2, and the floorplan, which sizes the die for 53% starting
utilization, grew the die by two rows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31 (release 1.4)
     - Run 33
   * - Synthesized area with macros
     - 1,534,392 um2
     - 1,540,617 um2
   * - Die
     - 2,827.44 x 1,413.72 um
     - 2,842.56 x 1,421.28 um (52.52% starting utilization)
   * - Registers on ``clk``
     - 8,478
     - 8,595
   * - Gates and stand-ins after cloning
     - 202
     - 194
   * - Tree levels above the gate buffers
     - 26 taps, 4 tops (677 um, no repeater), root (1,345 um, 1 repeater)
     - 25 taps, 4 tops (727 um, 1 repeater), root (1,319 um, 1 repeater)
   * - Placement, worst setup (ideal clocks)
     - -0.84 ns
     - -0.81 ns
   * - Register tree before the SRAM lead, slow (estimate)
     - mean 2.153 ns, skew 0.371 ns
     - mean 2.160 ns, skew 0.582 ns

The flow's tree report::

    cts: clk_tree level 0, 25 buffers over 194 loads, longest edge 441 um, 0 repeaters an edge
    cts: clk_tree level 1, 4 buffers over 25 loads, longest edge 727 um, 1 repeaters an edge
    cts: clk_tree level 2, 1 buffers over 4 loads, longest edge 1319 um, 1 repeaters an edge
    clock clk slow: 8595 registers, latency mean 2.160 min 1.910 max 2.492 ns, skew 0.582 ns

Grouping the registers by their tap (``clk_tree_top_0_*``) showed where the skew came from. The
tap means spread from 2.303 to 2.686 ns. The two latest taps, 12 (in the channel) and 13 (on the
upper banks' top edge), shared a parent north of the upper banks with four taps north of them, so
the edge to tap 12 went round a bank twice, and tap 13's edge took a repeater 355 um away because
its end lay 0.3 um inside the bank's halo. The same count of repeaters on every edge of a level
keeps the stages equal but not the delays, so a grouping that puts a channel tap under a northern
parent cannot be balanced by the builder.

The run was stopped: a skew of 0.58 ns would fail the register skew goal of 0.40 ns, and the RTL
was to change again (commit 1755efc, the table write's guard and the frame size copy). The tree
work went on in run 34. Nothing after the tree was judged, so the run has no routed or sign-off
figure.
