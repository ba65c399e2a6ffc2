Run 36: release 1.5 from an empty build folder, one clock pin over the slew target
===================================================================================

Run 36 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout and an empty
build folder. It started at commit ee7a6c0, which takes the tree stage's balance out again, and the
checkout was moved forward twice before the stages that read the changed files ran: to 4791e08
(the bench's register port bounds) during global routing, and to 022fab0 (the ECO's handling of an
SRAM output) before the ECO. Every stage before the ECO has the same inputs at 022fab0, so the
build is that of 022fab0. Both configurations passed, and every project script passed but one::

   SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rse_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock tree: clock pin slew typical 168.8 ps at u_warp_stack.u_loader.u_origin_gate.u_cell/CLK, 1 of 8798 pins over (8621 registers, 177 clock gates), limit 130.0 ps: FAIL

.. image:: img/run36_final.png
   :width: 600

The tree and the ECO
--------------------

Without the tree stage's balance the routed tree read a mean insertion delay of 2.163 ns and a skew
of 0.380 ns, and the ECO's first round delayed two early branches (skew 0.355 ns). The ECO buffered
three SRAM outputs near their load limit in its first round and met 140 MHz from -0.320 ns after
detailed routing::

   eco: u_warp_stack.u_gather.g_row[0].g_column[0].u_bank.u_macro/B_DOUT[14] drives 70.9 fF, buffered
   eco round 1 slow: worst setup slack 0.151 ns, worst hold slack 0.174 ns
   eco round 3 fast: worst setup slack 2.097 ns, worst hold slack 0.054 ns

The one miss is a slow edge. Tap ``clk_tree_top_0_14`` stands north of the upper banks at
(976, 722) um and drives nine loads, three of them in the channel south of the banks
(``u_loader.u_origin_gate`` at (889, 412) um and two stand-ins), so its wire runs round a bank to
them. Sign-off's own clock pin slew limit (150 ps) passed; ``make check-clocks`` holds the tree to
130 ps at typical, and the slowest pins at slow were::

   u_warp_stack.u_loader.u_origin_gate.u_cell/CLK       218 ps
   u_centroid.g_slot[1].u_slot.u_sum_gate.u_cell/CLK    162 ps
   u_warp_stack.u_loader.u_head_gate.u_cell_clone_1/CLK 156 ps

Runs 37 and 38 ran the ECO again on this run's routed database with a buffer beside each clock
gate whose clock pin slews too slowly; run 38 is the record of release 1.5.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rse`` (8.333 ns)
     - ``rse_140`` (7.143 ns)
   * - Setup, func, slow / typical / fast
     - +1.372 / +2.942 / +3.264 ns
     - +0.182 / +1.851 / +2.130 ns
   * - Hold, func, slow / typical / fast
     - +0.204 / +0.121 / +0.070 ns
     - same
   * - Shift, setup slow / hold fast
     - +2.234 / +0.070 ns
     - same
   * - Workload power, of which clock network
     - 34.96 mW, 8.16 mW
     - 40.07 mW, 9.45 mW
   * - IR drop, worse rail
     - 0.106% (1.28 mV)
     - 0.124% (1.49 mV)
   * - Cell area; die
     - 1,121,002 um2; 2,842.56 x 1,421.28 um
     - same
   * - Mutants caught, all / control
     - 100% / 95%
     - 100% / 95%

The project's scripts: stage balance 0.414, 0.376 and 0.290 ns at synthesis, placement and routed
(limits 1.0, 1.0 and 1.2 ns); ``check-clocks`` mean 2.163 ns, skew 0.354 ns, 1.571 ns below the
first split, SRAM lead 1.125 to 1.188 ns at the banks and 1.074 ns at the star table, slew as
above; fanout 23 loads at most; ties 1,285, longest net 576.1 um; SCAN PASS, XPROP PASS, floorplan
and feed point checks passed.
