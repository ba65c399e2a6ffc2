Run 38: the slow-edge buffer on clock gates, release 1.5's record
==================================================================

Run 38 took run 36's build up to detailed routing (a copy of its build folder; every stage before
the ECO kept its inputs) and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit
79b521e, whose ECO gives a clock gate whose clock pin slews more than 0.16 ns at slow a
``sg13g2_buf_4`` beside it. The build is therefore the one that a clean checkout of 79b521e gives.
Both configurations passed, and so did every project script::

   SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rse_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: the configuration and every script passed

``record`` is not applicable in a recording run; its figures are now in ``runs/signoff.csv``.

.. image:: img/run38_final.png
   :width: 600

The ECO
-------

The first round buffered the one gate and the three SRAM outputs of run 36, and delayed 16 early
branches. Routed, the buffered branch became the latest (2.456 ns), so the second round delayed 74
branches, whose new clock arrivals cost setup on some paths; the third round repaired it::

   eco: u_warp_stack.u_loader.u_origin_gate.u_cell/CLK slews 203 ps at slow, buffered
   eco round 1 slow: worst setup slack 0.138 ns, worst hold slack 0.232 ns
   eco: latest register at 2.456 ns slow; 74 branches arriving before 2.096 ns delayed
   eco round 2 slow: worst setup slack -0.296 ns, worst hold slack 0.248 ns
   eco round 3 slow: worst setup slack 0.142 ns, worst hold slack 0.248 ns
   eco round 3 fast: worst setup slack 2.124 ns, worst hold slack 0.050 ns
   clock clk slow: 8621 registers, latency mean 2.187 min 2.087 max 2.445 ns, skew 0.358 ns

Against run 36 the tree is 0.024 ns later on average and the slowest clock gate edge is gone:

.. list-table::
   :header-rows: 1

   * - ``make check-clocks``, slow
     - Run 36
     - Run 38
   * - Mean insertion delay (goal 2.2 ns)
     - 2.163 ns
     - 2.189 ns
   * - Register skew (goal 0.40 ns)
     - 0.354 ns
     - 0.364 ns
   * - Clock pin slew at typical (goal 130 ps)
     - 168.8 ps at ``u_loader.u_origin_gate``
     - 102.9 ps at ``u_solve.u_datapath_gate.u_cell_clone_4/CLK,``
   * - Delay below the first split (goal 1.8 ns)
     - 1.571 ns
     - 1.661 ns
   * - SRAM lead, banks / star table
     - 1.125 to 1.188 / 1.074 ns
     - 1.143 to 1.207 / 1.096 ns

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rse`` (8.333 ns)
     - ``rse_140`` (7.143 ns)
   * - Setup, func, slow / typical / fast
     - +1.363 / +2.926 / +3.253 ns
     - +0.173 / +1.886 / +2.159 ns
   * - Hold, func, slow / typical / fast
     - +0.262 / +0.148 / +0.072 ns
     - +0.262 / +0.148 / +0.072 ns
   * - Shift, setup slow / hold fast
     - +2.216 / +0.072 ns
     - +2.216 / +0.072 ns
   * - Workload power, of which clock network
     - 35.25 mW, 8.44 mW
     - 40.40 mW, 9.78 mW
   * - IR drop, worse rail
     - 0.108% (1.29 mV)
     - 0.126% (1.51 mV)
   * - Solve, in ``writeback_coef``'s frames; in the workload
     - 1,250; 784 cycles
     - 1,251; 789 cycles
   * - Cell area; die
     - 1,122,130 um2; 2,842.56 x 1,421.28 um
     - same
   * - Mutants caught, all / control; coverage
     - 100% / 95%; 100% / 100%
     - 100% / 95%

The project's scripts: stage balance 0.414, 0.376 and 0.288 ns at synthesis, placement and
routed (limits 1.0, 1.0 and 1.2 ns); ``check-clocks`` as above; fanout 23 loads at most; ties
1,285, longest net 576.1 um; SCAN PASS, XPROP PASS, floorplan and feed point checks passed.
