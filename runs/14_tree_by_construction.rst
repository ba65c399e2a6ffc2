Run 14: the clock tree built from the floorplan
===============================================

Run 14 is the first trial of the 1.1 clock tree. It started from run 12's placed database, since
synthesis, floorplan and placement are the same, and ran the tree stage, global and detailed
routing, both ECO rounds, fill, the final database, the views and a whole sign-off run at four
to eight threads in a scratch folder. Its tree stage differs from the one committed at f54fdea in
two points, both changed for run 15: the SRAM lead was aimed at 1.2 ns on placement estimates
instead of 1.5 ns, and an edge that rises across a bank still crossed it instead of going up the
bank's side.

.. image:: img/run14_clock_tree.png
   :width: 100%

The picture draws a line from each driver to each of its loads, coloured by the driver's kind
(``make clock-picture`` on the detailed route stage's database). Lines are straight, so the top
level's edges appear to cross the banks. The routes of those edges run on Metal5 over the banks.

Tree stage
----------

The tree replaces the stock builder and 1.0's four correction passes (leaf moves, register moves,
buffers beside far registers, padding of gated branches), none of which is left in the flow::

    cts: clk, 1726 ungated registers, 56 gates, 181 gates and stand-ins after cloning
    cts: clk_tree root at (1074, 363) um
    cts: clk_tree level 0, 23 buffers over 181 loads, longest edge 633 um, 0 repeaters an edge
    cts: clk_tree level 1, 3 buffers over 23 loads, longest edge 1087 um, 1 repeaters an edge
    cts: clk_tree level 2, 1 buffers over 3 loads, longest edge 1195 um, 1 repeaters an edge
    cts: clk_tree trunk of 1376 um, 3 buffers ahead of the root
    cts: 1656 tree buffers, 96 gate clones
    clock branches: 8561 registers, each on the branch it had before the tree

Every register lies 15 cells below the ``clk`` pin: three trunk buffers and the root, a repeater,
the top level, a repeater, the tap, the gate or its stand-in, the gate buffer, the middle and the
leaf, with the root's delay buffers ahead of the root. The root stands at x = 1,074 um, not near
1,250 um as the plan guessed, because that is where the root's longest edge to the level below is
shortest on the channel's centre line.

By master, the clock nets' drivers are 304 ``sg13g2_buf_16``, 744 ``sg13g2_buf_8``, 426
``sg13g2_buf_4``, 174 ``sg13g2_buf_2``, 30 ``sg13g2_buf_1`` and 154 clock gates, against 2,677
``sg13g2_buf_16`` and 114 smaller buffers in run 12. Gate clones come from the rank gates, the
holding and sum gates of the centroid slots and the solve's datapath gate, whose registers spread
over more than 700 um or number more than 512.

Placement estimates put the SRAM branch late against the 1.2 ns aim, so three ``sg13g2_buf_8``
went in at the root, and the estimate read a mean of 2.588 ns with a skew of 0.533 ns.

Routed figures
--------------

The flow's own extraction after detailed routing read a tree about a third faster than its
estimate, and an SRAM lead that looked short::

    clock clk slow: 8478 registers, latency mean 1.695 min 1.584 max 1.819 ns, skew 0.235 ns
    clock clk fast: 8478 registers, latency mean 0.738 min 0.690 max 0.792 ns, skew 0.102 ns
    sram clock u_centroid.u_star_ram.u_macro/A_CLK slow: arrival 1.010 ns, lead 0.685 ns

Sign-off and ``make check-clocks``, which read the final database with the views' extraction, do
not agree with it. They read the tree close to its placement estimate, 0.65 ns later than the
flow's routed extraction::

    clock tree: mean insertion delay slow 2.343 ns, limit 2.200 ns: FAIL
    clock tree: register skew slow 0.357 ns, limit 0.400 ns: PASS
    clock tree: clock pin slew typical 117.1 ps at u_warp_stack.u_loader.g_step_gate\[1\].u_step_gate.u_cell_clone_2/CLK, 0 of 8630 pins over (8478 registers, 152 clock gates), limit 130.0 ps: PASS
    clock tree: first split of the register tree at clk_tree_top_2_0/X, 14 pins below the port, arrival slow 0.914 ns
    clock tree: delay below first split slow 1.606 ns, limit 1.800 ns: PASS
    clock tree: SRAM lead slow 1.199 to 1.271 ns over 9 pins, limit 0.800 to 1.200 ns: FAIL
    clock tree: SRAM lead fast 0.519 to 0.532 ns over 9 pins, no limit

In 1.0 the two readings agreed within 1 ps (run 12). The cause of the gap on the new tree is in the
open list of the README.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure, slow corner
     - Tree (estimate)
     - Global route
     - Flow's extraction after routing
     - Sign-off
   * - Mean insertion delay
     - 2.588 ns
     - 2.349 ns
     - 1.695 ns
     - 2.344 ns
   * - Skew
     - 0.533 ns
     - 0.314 ns
     - 0.235 ns
     - 0.358 ns
   * - SRAM lead
     - 1.13 to 1.27 ns
     - not read
     - 0.69 to 0.76 ns
     - 1.20 to 1.27 ns
   * - Worst setup
     - -0.001 ns
     - -0.035 ns
     - +0.086 ns (after the ECO)
     - +0.291 ns

Global routing had no overflow, and detailed routing ended with no violation. The whole sign-off
run passed 29 checks, among them equivalence and gate-level simulation with the 96 gate clones,
setup and hold in both modes at every corner (worst hold +0.060 ns at fast), electrical rules and
DRC. Its only failure was the record check, since the run was made without ``--record`` and its
figures moved from 1.0's record (power 52.8 to 40.0 mW, cell area 1.30 to 1.19 mm2). Clock power
came to 10.2 mW against 22.9 mW in 1.0, port-register skew 0.170 ns, and clock-pin slew 68.7 ps at
the typical corner by sign-off's reading.

Two targets missed: the mean insertion delay and the SRAM lead, both by the three root buffers that
the lead's aim put in. Run 15 was committed before sign-off's reading was in and aims the lead at
1.5 ns on the flow's routed reading, which adds more root buffers. Run 16 aims at 0.9 ns on the
estimate, which sign-off follows, and needs none.
