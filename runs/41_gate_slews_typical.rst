Run 41: the ECO's gate slews read at typical
============================================

Runs 39 and 40 buffered ``u_solve.u_datapath_gate``'s clone 4 in the ECO's second round, at
165 and 167 ps of clock pin slew at slow, while ``make check-clocks`` reads that pin at typical
(113.3 ps in run 39's final database, against its 130 ps). The buffer made the clone's branch the
latest, and the third round then delayed 117 and 109 early branches, which moved run 39's mean
insertion delay to 2.231 ns against 2.2 ns.

Commit cd0617c reads each clock gate's clock pin slew at typical before every round
(``flow/gate_slews.tcl``) and buffers a gate over 124 ps. Run 41 tried it on a copy of the build of
commit 9f3566f up to detailed routing (the routed block of run 40, built again), with ``make eco
views check-clocks THREADS=4``. It ran at 4 threads beside run 42's routing, so its routes are not
those of an 8-thread build; its ECO figures came out equal to run 42's::

   eco: u_warp_stack.u_loader.u_origin_gate.u_cell/CLK slews 167 ps at typical, buffered
   eco: latest register at 2.372 ns slow; 3 branches arriving before 2.012 ns delayed
   eco round 1 slow: worst setup slack 0.064 ns, worst hold slack 0.184 ns
   eco: latest register at 2.457 ns slow; 79 branches arriving before 2.097 ns delayed
   eco round 2 slow: worst setup slack -0.232 ns, worst hold slack 0.275 ns
   eco: latest register at 2.453 ns slow; 3 branches arriving before 2.093 ns delayed
   eco round 3 slow: worst setup slack 0.159 ns, worst hold slack 0.275 ns
   eco round 3 fast: worst setup slack 2.132 ns, worst hold slack 0.056 ns

Only the origin gate is buffered. ``make check-clocks`` on run 41's views::

   clock tree: mean insertion delay slow 2.192 ns, limit 2.200 ns: PASS
   clock tree: register skew slow 0.365 ns, limit 0.400 ns: PASS
   clock tree: clock pin slew typical 118.5 ps at u_solve.u_datapath_gate.u_cell_clone_4/CLK, 0 of 8798 pins over (8621 registers, 177 clock gates), limit 130.0 ps: PASS
   clock tree: delay below first split slow 1.657 ns, limit 1.800 ns: PASS
   clock tree: SRAM lead bank slow 1.110 to 1.164 ns over 8 pins, limit 1.000 to 1.300 ns: PASS
   clock tree: SRAM lead star slow 1.069 to 1.069 ns over 1 pins, limit 0.800 to 1.300 ns: PASS

The mean of 2.192 ns leaves 8 ps to the limit. No sign-off ran on run 41.
