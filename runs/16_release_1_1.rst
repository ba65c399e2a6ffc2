Run 16: release 1.1
===================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout of commit 9147ab6 and an
empty build folder, in one pass, to its verdict, with an empty pending list. It differs from run 15
in two points of the tree stage. The SRAM lead is aimed at 0.9 ns on placement estimates, which
sign-off follows, so the branch needs no buffer at the root (run 15: five). The tree's nets carry
a suffix of their own, so that the flow's extraction after routing reads them with their wire.

.. image:: img/run16_final.png
   :width: 100%

.. image:: img/run16_clock_tree.png
   :width: 100%

The tree picture draws a line from each driver to each of its loads, coloured by the driver's
kind (``make clock-picture`` on the final database). Lines are straight, so the top level's edges
appear to cross the banks.

Verdict
-------

::

    PASS  electrical   19 of 19 items passed, 117 s
    PASS  slack        39 of 39 items passed, 122 s
    PASS  clocks       16 of 16 items passed, 233 s
    PASS  lvs          11 of 11 items passed, 585 s
    PASS  drc          3 of 3 items passed, 2402 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    clock tree: mean insertion delay slow 2.097 ns, limit 2.200 ns: PASS
    clock tree: register skew slow 0.352 ns, limit 0.400 ns: PASS
    clock tree: clock pin slew typical 108.5 ps at u_warp_stack.g_rank_gate\[1\].u_gate.u_cell_clone_2/CLK, 0 of 8630 pins over (8478 registers, 152 clock gates), limit 130.0 ps: PASS
    clock tree: first split of the register tree at clk_tree_top_2_0/X, 8 pins below the port, arrival slow 0.666 ns
    clock tree: delay below first split slow 1.595 ns, limit 1.800 ns: PASS
    clock tree: SRAM lead slow 0.830 to 1.000 ns over 9 pins, limit 0.800 to 1.200 ns: PASS
    clock tree: SRAM lead fast 0.362 to 0.418 ns over 9 pins, no limit
    clock tree: pass
    signoff: the command and every script passed

The project's scripts all passed: four-state run, scan flush of the nine chains, floorplan, stage
balance 0.611 ns against 1.2 ns, fanout 22 loads against 24, and the clock tree's targets. The
sign-off checks include equivalence of the RTL and of the synthesized netlist against the final
netlist with the 96 gate clones, and gate-level simulation of every bench run. The equivalence's
40 compare points on random cycles are those of 1.0 (README).

Tree stage
----------

::

    cts: clk, 1726 ungated registers, 56 gates, 181 gates and stand-ins after cloning
    cts: clk_tree root at (1074, 363) um
    cts: clk_tree level 0, 23 buffers over 181 loads, longest edge 633 um, 0 repeaters an edge
    cts: clk_tree level 1, 3 buffers over 23 loads, longest edge 1087 um, 1 repeaters an edge
    cts: clk_tree level 2, 1 buffers over 3 loads, longest edge 1195 um, 1 repeaters an edge
    cts: clk_tree trunk of 1376 um, 3 buffers ahead of the root
    cts: 1656 tree buffers, 96 gate clones
    clock branches: 8561 registers, each on the branch it had before the tree

Every register lies 12 cells below the ``clk`` pin: three trunk buffers, the root, a repeater, the
top level, a repeater, the tap, the gate or its stand-in, the gate buffer, the middle and the
leaf. The estimate read a mean of 2.406 ns and a lead of 0.91 to 0.99 ns. Routed, the flow's own
extraction now agrees with the views' and sign-off's::

    clock clk slow: 8478 registers, latency mean 2.097 min 1.910 max 2.262 ns, skew 0.352 ns
    clock clk fast: 8478 registers, latency mean 0.928 min 0.834 max 1.023 ns, skew 0.188 ns

Figures
-------

Sign-off's figures, release 1.0 (run 12) against release 1.1 (run 16). Clock figures at the slow
corner unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 12
     - Run 16
   * - Setup, func, slow / typical / fast
     - +0.227 / +2.616 / +3.056 ns
     - +0.466 / +2.535 / +3.235 ns
   * - Setup, shift, slow
     - +3.952 ns
     - +3.174 ns
   * - Hold, func, slow / typical / fast
     - +0.114 / +0.123 / +0.076 ns
     - +0.182 / +0.139 / +0.075 ns
   * - Mean insertion delay, slow / typical / fast
     - 3.011 / 1.928 / 1.327 ns
     - 2.099 / 1.351 / 0.929 ns
   * - Register skew, slow
     - 0.817 ns
     - 0.353 ns
   * - Delay below the first split, slow (``make check-clocks``)
     - 3.018 ns
     - 1.595 ns
   * - Port-register skew, slow
     - 0.167 ns
     - 0.165 ns
   * - Clock-pin slew, typical (sign-off / flow's reading)
     - 50.1 / 50.4 ps
     - 66.6 / 108.5 ps
   * - SRAM lead, slow / fast
     - 0.944 to 1.044 / 0.486 to 0.528 ns
     - 0.830 to 1.000 / 0.362 to 0.418 ns
   * - Clock power
     - 22.9 mW
     - 10.2 mW
   * - Power, workload
     - 52.8 mW
     - 39.9 mW
   * - IR drop, worse rail
     - 0.22% (2.63 mV)
     - 0.15% (1.78 mV)
   * - Cell area
     - 1.299 mm2
     - 1.189 mm2
   * - Wire
     - 3.310 m
     - 3.240 m
   * - Clock buffers on clock nets
     - 2,791 (2,677 ``buf_16``)
     - 1,679 (304 ``buf_16``, 741 ``buf_8``, 426 ``buf_4``, 178 ``buf_2``, 30 ``buf_1``)
   * - Clock gates
     - 58
     - 154 (96 clones)
   * - Hold buffers (tree stage, global route, ECO)
     - 1,892 (1,828, 5, 59)
     - 667 (654, 12, 1)
   * - Stage balance
     - 0.910 ns, W7 6.677 against W4 5.768
     - 0.611 ns, W7 6.414 against W3 5.804

The worst setup path at slow moved from the status read ``arrival_beat[4]`` to
``u_cfg_regs.xfer_rdata[2]`` (+0.227 ns) to the loader's own ``count[1]`` to ``head_entry[0]``
(+0.466 ns). The worst hold path at fast moved from ``row_word[4]`` to ``row_word[6]`` in the
loader (+0.076 ns) to the loader's ``pending_f[12]`` to ``u_solve.high_a[2]`` (+0.075 ns). Most of
the setup gained is the derate on the clock path that launch and capture do not share, which fell
from about 3.0 to 1.6 ns below the first split.

Stage balance is set by W7 (the clip test's keep decision) at the top and by W3 or W4 at the bottom
in every run from 07 on. The spread is data delay from the launching clock pin, so the tree moves it
only through the repair: with 1.0's 0.8 ns of skew the setup repair worked on whichever ranks the
skew made late, and the spread moved between 0.88 and 1.11 ns. With 0.35 ns of skew W7 comes out
shorter (6.414 against 6.49 to 6.68 ns) and the spread is 0.611 ns (0.686 ns on run 15).

The block's clock latency moved by 0.91 ns at slow and 0.40 ns at fast, and the chip top must be
rebalanced for it. The integration notes give the port timing of run 16's views and the change
from 1.0 (``doc/integration.rst``, "Clock latency from release 1.1").

Not checked
-----------

``signoff run --release`` was not run. The SRAM lead's shortest pin is 0.030 ns inside the check's
0.8 ns bound; bank setup and hold passed at every corner. No wider routing rule was tried on the
tree's top edges.

