Run 02: clock tree and global route
===================================

Built from commit e4fd62a with ``make detail_route`` at eight threads in a clean checkout. It
reached the timing repair after global routing when the session's time for runs ended, so there is
no detailed route yet. Placement repeated run 01 (functional WNS -0.103 ns before the tree).

Clock tree
----------

The SRAM clock pins were taken off the register tree, which was built with clusters of at most 8
sinks, and each SRAM got its own branch from the clock port, tuned to a lead of about 1.0 ns at the
slow corner (``flow/cts.tcl``). The constraints were then read again with ``clock_tree_built`` set.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean latency
     - Skew
   * - ``clk``
     - slow
     - 8,478
     - 3.543 ns
     - 0.882 ns
   * - ``clk``
     - fast
     - 8,478
     - 1.847 ns
     - 0.484 ns
   * - ``cfg_clk``
     - slow
     - 83
     - 0.888 ns
     - 0.042 ns
   * - ``cfg_clk``
     - fast
     - 83
     - 0.393 ns
     - 0.019 ns

The SRAM lead came out at 0.949 to 1.056 ns at the slow corner and 0.709 to 0.738 ns at the fast
corner, so the fast-corner lead is larger than the plan's 0.2 to 0.4 ns and the bank input holds
are met with room (design review R11).

Timing after the tree, placement parasitics, propagated clocks (``cts.log``):

::

    cts before repair slow: worst setup slack -1.361 ns, worst hold slack -0.472 ns
    cts before repair fast: worst setup slack 3.148 ns, worst hold slack -0.375 ns
    cts slow: worst setup slack -0.033 ns, worst hold slack 0.058 ns
    cts fast: worst setup slack 2.974 ns, worst hold slack 0.049 ns

Hold repair inserted 2,291 buffers on 2,300 endpoints. Stage balance on the tree's database is
0.855 ns (W6 6.545 ns to W7 7.400 ns), inside the 1.2 ns limit, and the largest register fanout in
the pipeline stays under 24.

The skew of 0.88 ns at the slow corner is large for a block of this size. Register arrivals split
into two groups, and the tree settings tried on a test netlist all gave about 1 ns. It costs setup
margin on paths between the groups and adds hold buffers, and it is the first thing to work on in
the next run.

A fault of this run: its functional constraints held ``scan_en`` at 0 by case analysis in the flow
too, so repair left the 8,500-pin scan enable net unbuffered (``scan_en`` slew 86 ns against a
limit of 2.5 ns in the tree's report). Commit fd9d535 holds the test controls only where sign-off
reads the constraints, and commit 7679a32 gives them five core cycles in the flow, which matches
the 25 MHz shift clock.

Global route
------------

Global routing found no overflow. Usage by layer:

::

    Metal2          222119        123287           55.50%             0 /  0 /  0
    Metal3          389681        188313           48.32%             0 /  0 /  0
    Metal4          547068         96174           17.58%             0 /  0 /  0
    Metal5          674337         59081            8.76%             0 /  0 /  0

Timing with global-route parasitics, before the repair of that stage:

::

    global route before repair slow: worst setup slack -1.204 ns, worst hold slack -0.327 ns
    global route before repair fast: worst setup slack 2.970 ns, worst hold slack -0.348 ns

Setup reads worse at global route than after the tree, as it usually does on this kit, and the
repair of that stage was still running when the run was stopped.

Project scripts
---------------

``scripts/scan_shift_sim.sh`` flushed a pattern through all nine chains of the netlist written from
the tree's database: eight chains of 1,059 or 1,060 flip-flops in ``clk`` and one of 83 in
``cfg_clk``, all passing, in 58 s (most of it the Verilator build). With the scan input of one
flip-flop of chain 3 tied low in a copy of the netlist it failed as it should
(``chain 3: FAIL, 1589 of 3080 bits wrong after 1060 registers``). ``scripts/xprop_sim.sh``, the
four-state Icarus simulation of the RTL, printed ``XPROP PASS``, and failed on a copy of the RTL
with the reset of ``tile_ready`` removed (``XPROP FAIL: 25 core cycles with an unknown control
output``).

Not reached: detailed route, antennas, DRC, fill, GDS, extraction and every sign-off check.
