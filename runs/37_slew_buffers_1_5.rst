Run 37: slow-edge buffers on gates and stand-ins, stopped in the ECO's third round
====================================================================================

Run 37 took run 36's build up to detailed routing (a copy of its build folder, every stage before
the ECO with unchanged inputs) and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit
9aed889, whose ECO gives every clock gate or stand-in with a clock input slower than 0.15 ns at slow
a ``sg13g2_buf_4`` beside it. The first round buffered the gate of run 36's miss and two
stand-ins on the same tap, and the second round one more gate::

   eco: u_warp_stack.u_loader.u_origin_gate.u_cell/CLK slews 203 ps at slow, buffered
   eco: clk_tree_stand_in_14/A slews 202 ps at slow, buffered
   eco: clk_tree_stand_in_15/A slews 198 ps at slow, buffered
   eco: u_solve.u_datapath_gate.u_cell_clone_4/CLK slews 151 ps at slow, buffered

Each buffer is a stage more on a branch that already arrived late, so the latest register moved
from 2.361 to 2.489 ns, and the early-branch step, which delays every branch that arrives more than
0.36 ns before the latest, delayed 34 and then 52 branches:

.. list-table::
   :header-rows: 1

   * - After
     - Mean insertion, slow
     - Skew, slow
   * - Run 36's ECO (for comparison)
     - 2.163 ns
     - 0.354 ns
   * - Round 1, routed
     - 2.174 ns
     - 0.443 ns
   * - Round 2, routed
     - 2.190 ns
     - 0.421 ns

With the mean 0.01 ns from the 2.2 ns goal and still rising, the run was stopped in the third
round. The check reads clock gates and registers only, so the stand-ins' slow inputs need no
buffer. From commit 79b521e only clock gates get one, from 0.16 ns at slow (about 124 ps at
typical), and run 38 ran the ECO again with that.
