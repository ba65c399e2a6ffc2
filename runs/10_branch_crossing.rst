Run 10: clocks and electrical pass, but the tree moved registers across branches
================================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from an empty build folder at commit 45e3909
(9c2f80b on a side branch, with the pending list emptied). The ECO passed both rounds::

    cts: 163 registers on inner nets of the tree or far from their leaf, 157 moved to a leaf net
    global route slow: worst setup slack -0.027 ns, worst hold slack 0.139 ns
    detail route slow: worst setup slack -0.099 ns, worst hold slack -0.070 ns
    eco round 2 slow: worst setup slack 0.121 ns, worst hold slack 0.067 ns
    eco round 2 fast: worst setup slack 3.014 ns, worst hold slack 0.050 ns

Sign-off passed clocks (16 of 16), electrical (19 of 19), slack (39 of 39), routing, LVS and DRC,
and failed equivalence (5 of 6), gate-level simulation of the final netlist (11 of 22, every bench
run mismatching) and one ``rtl`` item. The clock tree stage's new step had moved registers to the
nearest leaf whatever clock gate drove that leaf, so some registers took another gate's clock: a
functional change made by the flow. The step now moves a register only to a leaf of its own branch
(the same gate, or the port); on run 09's tree it then moves 74 of 119 such registers instead of
113. Runs 08 and 09 carried the earlier form of the step for 45 registers on inner nets, but
stopped before sign-off; run 07 did not have it. No run has built with the corrected step.
