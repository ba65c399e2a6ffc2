Run 15: the new tree signed off, two tree targets missed
========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout of commit f54fdea and an
empty build folder, in one pass, to its verdict. It is the first whole run of the 1.1 clock tree.
Its tree stage aimed the SRAM lead at 1.5 ns on placement estimates, from run 14's routed reading
of the flow's own extraction, which later turned out to time the tree's nets without wire (see
below). The tree stage put five ``sg13g2_buf_8`` at the root for that aim, and they delay every
register.

.. image:: img/run15_final.png
   :width: 100%

.. image:: img/run15_clock_tree.png
   :width: 100%

Verdict
-------

::

    SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    clock tree: mean insertion delay slow 2.573 ns, limit 2.200 ns: FAIL
    clock tree: register skew slow 0.385 ns, limit 0.400 ns: PASS
    clock tree: clock pin slew typical 107.4 ps at u_warp_stack.g_rank_gate\[1\].u_gate.u_cell_clone_2/CLK, 0 of 8630 pins over (8478 registers, 152 clock gates), limit 130.0 ps: PASS
    clock tree: first split of the register tree at clk_tree_top_2_0/X, 18 pins below the port, arrival slow 1.135 ns
    clock tree: delay below first split slow 1.615 ns, limit 1.800 ns: PASS
    clock tree: SRAM lead slow 1.429 to 1.526 ns over 9 pins, limit 0.800 to 1.200 ns: FAIL
    clock tree: SRAM lead fast 0.625 to 0.658 ns over 9 pins, no limit
    signoff: failed: check-clocks

Every check of the ``signoff`` command passed, among them equivalence and gate-level simulation
with the 96 gate clones, setup and hold in both modes at every corner, electrical rules, routing,
DRC, LVS, power and IR drop. The four-state run, the scan flush, the floorplan check, stage
balance and fanout passed. ``make check-clocks`` failed on two of its targets, so the run does not
release 1.1.

The two misses have one cause. The tree's nets were named after their driving cells, and a net
named as an instance reads back from SPEF as a pin of that cell, so the detailed route stage and
the ECO timed 1,691 tree nets without wire: they read a mean of 1.887 ns where the views and
sign-off read 2.574 ns, and an SRAM lead of 0.87 to 0.98 ns where they read 1.43 to 1.53 ns. Aimed
at the true reading (estimate and sign-off agree within 0.07 ns on run 14), the lead needs no root
buffer, which takes about 0.5 ns off every register. Both fixes are in commit 9147ab6, for run 16.

Figures
-------

Sign-off's figures, release 1.0 (run 12) against run 15; clock figures at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 12
     - Run 15
   * - Setup, func, slow / typical / fast
     - +0.227 / +2.616 / +3.056 ns
     - +0.346 / +2.512 / +3.228 ns
   * - Setup, shift, slow
     - +3.952 ns
     - +2.798 ns
   * - Hold, func, slow / typical / fast
     - +0.114 / +0.123 / +0.076 ns
     - +0.248 / +0.128 / +0.061 ns
   * - Mean insertion delay, slow / typical / fast
     - 3.011 / 1.928 / 1.327 ns
     - 2.574 / 1.649 / 1.135 ns
   * - Register skew, slow
     - 0.817 ns
     - 0.385 ns
   * - Port-register skew, slow
     - 0.167 ns
     - 0.169 ns
   * - Clock-pin slew, typical (sign-off / flow's reading)
     - 50.1 / 50.4 ps
     - 63.9 / 107.4 ps
   * - Clock power
     - 22.9 mW
     - 10.2 mW
   * - Power, workload
     - 52.8 mW
     - 40.0 mW
   * - IR drop, worse rail
     - 0.22% (2.63 mV)
     - 0.15% (1.78 mV)
   * - Cell area
     - 1.299 mm2
     - 1.189 mm2
   * - Wire
     - 3.310 m
     - 3.240 m
   * - Hold buffers (tree stage, global route, ECO)
     - 1,892 (1,828, 5, 59)
     - 681 (663, 15, 3)
   * - Stage balance (``make check-routed-balance``)
     - 0.910 ns, W7 6.677 against W4 5.768
     - 0.686 ns, W7 6.369 against W3 5.684

The worst setup path is the same status read as in 1.0, the loader's ``arrival_beat[1]`` to
``u_cfg_regs.xfer_rdata[18]`` at +0.346 ns (1.0: ``arrival_beat[4]`` to ``xfer_rdata[2]`` at
+0.227 ns). The worst hold path at fast runs from ``u_centroid.u_alloc.read_sent`` to the scan
input of ``u_solve.u_writeback.solve_tbl_index[4]`` at +0.061 ns (1.0: within the loader,
``row_word[4]`` to ``row_word[6]`` at +0.076 ns). The shift mode's lowest figure fell from +3.952
to +2.798 ns. It is the recovery of ``rst_n`` at ``u_cfg_regs.coef_b[9]``, timed from the port's
budget, which now has about 0.44 ns less capture clock delay behind it.

Stage balance is set by W7 (the clip test's keep decision) at the top and by W3 or W4 at the bottom
in every run from 07 on. The spread is data delay from the launching clock pin, so the tree moves it
only through the repair: with 1.0's 0.8 ns of skew, the setup repair worked on whichever ranks the
skew made late, and the spread moved between 0.88 and 1.11 ns. With 0.39 ns of skew the repair
leaves W7 shorter (6.369 against 6.49 to 6.68 ns) and the spread is 0.686 ns.

Not checked
-----------

The flow's own routed timing in this run (detailed route and ECO logs) is not a true reading of the
clock, as above, so the ECO repaired hold and setup against a tree without wire. Sign-off found
setup and hold met all the same. ``signoff run --release`` was not run.
