Run 05: first full pass to GDS and a whole sign-off run
=======================================================

Synthesis to detailed placement are run 04's, reused by their content hashes (same inputs, eight
threads). The clock tree stage ran at six threads from commit 0f5f932's ``flow/cts.tcl``, and every
stage after it at eight threads with the scripts of commit e2070e3: global route, detailed route,
two ECO rounds, fill, final database, GDS and views. The clock tree stage, run again afterwards at
eight threads from the same placed database, wrote a byte-identical ``cts.odb``. ``make signoff`` then ran the sign-off
command and the project's scripts on that result (commit and figures below).

.. image:: img/run05_final.png
   :width: 100%

Clock tree
----------

The chain at the head of the ungated branch (run 04) was cut by six of its nine buffers::

    cts: 1726 ungated and 6752 gated registers
    cts: ungated registers later than gated ones by 0.278 ns (slow); the chain's buffers take 0.115 ns each; 6 taken out
    cts: ungated registers later than gated ones by -0.186 ns (slow) after the chain was shortened
    clock clk slow: 8478 registers, latency mean 3.217 min 2.891 max 3.778 ns, skew 0.887 ns
    cts slow: worst setup slack 0.010 ns, worst hold slack 0.057 ns
    cts fast: worst setup slack 3.010 ns, worst hold slack 0.049 ns

SRAM lead after the tree, with placement estimates: 0.987 to 1.061 ns at the slow corner.

Global and detailed route
-------------------------

Global route: no overflow (26.21% of the routing resource used), slow setup -0.341 ns and hold
+0.083 ns after its repair, fast hold -0.050 ns. Detailed route: 0 router violations, 0 antenna
violations, 3,525,619 um of signal wire, 519,013 vias. Extracted with the pattern rules::

    clock clk slow: 8478 registers, latency mean 2.896 min 2.565 max 3.354 ns, skew 0.790 ns
    clock clk fast: 8478 registers, latency mean 1.240 min 1.076 max 1.452 ns, skew 0.375 ns
    detail route slow: worst setup slack -0.978 ns, worst hold slack -0.109 ns
    detail route fast: worst setup slack 2.814 ns, worst hold slack -0.036 ns
    tns max -21.21
    tns min -0.65

The skew fell from 1.400 ns (run 04, extracted) to 0.790 ns. The SRAM lead, extracted, was 0.668 to
0.718 ns at the slow corner and 0.350 to 0.376 ns at the fast one, under the plan's 1.0 ns because
the register tree came out earlier once routed. The worst setup path ran from
``u_warp_stack.u_loader.count[1]`` to ``bank_write_odd[17]`` through a NAND2 of the smallest size
driving 0.206 pF and a buffer driving 0.334 pF: the loader sits in the crowded corner by the tile
ports, where its cells are spread far apart.

ECO
---

Round 1 gave 39 ports a buffer and 55 clock leaf buffers, which legalization had left more than
200 um from their registers, a buffer among them; then it repaired setup (5 cells resized) and
hold (39 buffers) and routed 283 nets again. Round 2 repaired on round 1's extraction and routed
64 nets again. Both rounds ended with 0 router violations::

    eco round 1 slow: worst setup slack 0.108 ns, worst hold slack -0.041 ns
    eco round 1 fast: worst setup slack 2.819 ns, worst hold slack -0.091 ns
    clock clk slow: 8478 registers, latency mean 2.917 min 2.563 max 3.538 ns, skew 0.975 ns
    clock clk fast: 8478 registers, latency mean 1.251 min 1.099 max 1.559 ns, skew 0.461 ns
    eco round 2 slow: worst setup slack 0.108 ns, worst hold slack 0.032 ns
    eco round 2 fast: worst setup slack 2.747 ns, worst hold slack 0.015 ns

Round 1's ports and clock leaves gave nets that share their names with an instance or a port;
``flow/final.tcl`` renames them (55 and 39 nets), since the netlist writer otherwise merged each
buffered port's two nets into a loop and Yosys refused the netlist. A sign-off run before that
fix failed structure, equivalence, gate simulation and power on it.

The leaf buffers raised the skew from 0.790 to 0.975 ns, since the registers behind them now
arrive later; they took the clock-pin slew at the typical corner from 281 ps at 92 pins (run 04,
before its ECO) to 200 ps at 31 pins.

A first attempt at this ECO, with resized cells locked in place, left three overlaps that the fill
stage's placement check stopped on; from commit e2070e3 a resized cell stays free to move.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit da6f831, in both modes at the slow,
typical and fast corners, with sign-off's own extraction. The verdict and the open items::

    SIGNOFF OPEN rse (not signed off): 26 passed; open: slack, clocks, electrical;
      not applicable: frozen, rebuilt, levels, faults, record
    OPEN  slack   hold/func/fast_1p32V_m40C: -0.022235 ns, boundary_data[42] to head_entry[42];
                  4 of 17455 endpoints miss (the same in shift)
    OPEN  clocks  port_skew/func/slow_1p08V_125C/clk: 0.58564 ns (at most 0.5), 13 of 347
                  slew/func/typ_1p20V_25C: 199.87 ps (at most 150), 31 of 8561 pins
    OPEN  electrical  slew/*/slow: 9 pins over, worst _111367_/A2 4.182 ns (at most 2.507)
                      capacitance/*/slow: 6 pins over, worst _111365_/Y 325.9 fF (at most 300)
    PASS  drc     3 of 3 items passed, 1945 s
    PASS  lvs     11 of 11 items passed
    PASS  ir      VDD 0.29%, VSS 0.37% (4.48 mV) at 228 feed points a net

Figures (``build/signoff/rse/report.json``, committed in ``runs/signoff.csv``): setup
+0.129 ns (func, slow), +4.087 ns (shift, slow); hold +0.080 ns (slow), +0.059 ns (typical),
-0.022 ns (fast); power 56.0 mW on the workload run (clock tree 25.6 mW); 85,435 placed cells,
1.321 mm2 of cells, 47.98% of the core's bounding rectangle with the macros; 3,544,836 um of
wire and 520,204 vias.

The project's scripts after it, all passing::

    XPROP PASS
    SCAN PASS
    check_floorplan: all passed
    spread 0.626 ns across 8 ranks, limit 1.2 ns          (W4 5.968 ns, W7 6.594 ns)
    fanout: largest 22 loads, limit 24, 0 outputs over it
    clock clk slow: 8478 registers, latency mean 2.933 min 2.563 max 3.625 ns, skew 1.061 ns
    clock clk fast: 8478 registers, latency mean 1.287 min 1.133 max 1.644 ns, skew 0.511 ns
    SRAM lead 0.707 to 0.765 ns at slow, 0.382 to 0.404 ns at fast

What the run leaves open is in ``signoff/pending`` and the README. The clock's two misses and the
hold miss sit in the loader's corner by the tile ports, whose density pushed leaf buffers away
from their registers; the next run changes placement there.
