Run 04: routed timing explained, the clock skew found, the ECO stage made to run
================================================================================

Built from commit 9420f7e at eight threads on a machine with an empty build folder, so every
stage ran from synthesis. The run went through detailed routing. The extraction and the ECO
stage were then run again by hand on its routed database with the scripts of commit 777a6fa.
Fill, GDS and sign-off were not reached in this run.

.. image:: img/run04_route.png
   :width: 100%

Through detailed routing
------------------------

Global route (``build/rse/global_route.log``)::

    Metal2          222119        123664           55.67%             0 /  0 /  0
    Metal3          389681        191977           49.27%             0 /  0 /  0
    Metal4          547068         99759           18.24%             0 /  0 /  0
    Metal5          674337         65015            9.64%             0 /  0 /  0
    Total          1833205        480415           26.21%             0 /  0 /  0
    clock clk slow: 8478 registers, latency mean 3.264 min 2.712 max 4.371 ns, skew 1.659 ns
    global route slow: worst setup slack -0.256 ns, worst hold slack 0.060 ns
    global route fast: worst setup slack 2.732 ns, worst hold slack -0.152 ns

Detailed route: 0 router violations, 0 antenna violations after two rounds of diode repair,
3,556,085 um of signal wire and 523,625 vias. The stage's own extraction then read::

    detail route slow: worst setup slack -10.258 ns, worst hold slack -0.194 ns
    detail route fast: worst setup slack 1.895 ns, worst hold slack -0.072 ns
    tns max -7658.42

Cause of the routed slack
-------------------------

The worst path, from ``u_centroid.u_front.in_valid`` to ``u_centroid.u_front.column[12]``, ran
through a NAND2 that drove 0.121 pF and an inverter that drove 0.118 pF. One of those nets spans
26 by 93 um. Its SPEF held single coupling capacitances of up to 21 fF on one segment. The flow
extracted with the kit's ``ihp-sg13g2.max.magic.rules`` and ``.min.magic.rules``, whose coupling
table for Metal2 at minimum spacing (0.21 um) is 0.51 fF/um, against 0.12 fF/um in the kit's
``IHP_rcx_patterns.rules`` for OpenRCX. Extracting the same routed database with the pattern
rules, scaled by 1.11 (slow) and 0.89 (fast) in resistance and both capacitances, gave::

    clock clk slow: 8478 registers, latency mean 2.968 min 2.485 max 3.885 ns, skew 1.400 ns
    clock clk fast: 8478 registers, latency mean 1.257 min 1.027 max 1.703 ns, skew 0.675 ns
    detail route (pattern rules) slow: worst setup slack -0.384 ns, worst hold slack -0.193 ns
    detail route (pattern rules) fast: worst setup slack 2.771 ns, worst hold slack -0.081 ns
    tns max -6.53
    tns min -1.68

This is what run 03's -11.871 ns was as well. From commit 777a6fa every stage extracts with
``flow/extract.tcl``, which uses the pattern rules. Sign-off extracts on its own; its figures come
from its own run.

Skew between the ungated and the gated registers
------------------------------------------------

The 1.4 ns of skew came in two groups. Registers are split by the first cell above them in the
tree that is not a buffer: a clock gate, or the port. Extracted at the slow corner::

    group ungated: 1726 registers, mean 3.585 min 3.408 max 3.885
    group gated: 6752 registers, mean 2.811 min 2.485 max 3.278

The tree builder treats each of the 56 clock gates as a macro sink and pads the branch of the 1,726
ungated registers with a chain of delay buffers (``delaybuf_61_clk`` to ``delaybuf_68_clk`` and
``clkbuf_regs_0_clk``, each driving one load) to match its model of the gated subtrees. Timed, the
chain is 0.77 ns too long. The worst path at global route showed the cost: six hold buffers of
about 0.7 ns each on a path from an ungated register to a gated one, which then missed setup by
0.256 ns.

Commit 0f5f932 cuts that chain in ``flow/cts.tcl`` by one reading of the two groups' means. With
wires estimated from placement the difference read only 0.278 ns on this tree, 0.5 ns less than
extracted, so the cut aims 0.5 ns below zero by that estimate. Run 05 carries it.

ECO stage
---------

``flow/eco.tcl`` crashed in its first resize (signal 11 in ``GlobalRouter::addDirtyNet``, from the
database callback of the global router), both with a fresh global route before the repair and
with none. Started in the router's incremental mode right after the database is read, from the
routes stored with it, the repair ran. On this database, with the pattern-rule parasitics::

    repair_timing setup:   final WNS +0.046 ns, 8 resized, 6 buffers, 2 pin swaps
    repair_timing hold:    final WNS +0.030 ns (59 endpoints at the start)
    eco: 70 cells new, resized or moved, 147 nets to route again

The results after the ECO's detailed routing are in the run's table.
