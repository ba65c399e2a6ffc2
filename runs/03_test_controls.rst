Run 03: clock tree with the test controls switching in the flow
===============================================================

Built from commit 7679a32 at eight threads, from run 02's checkpoints. Synthesis gave the same
netlist as before, so the floorplan was reused by its content hash, and global placement ran again
because the constraints had changed. The run went through global route, its repair and
detailed routing. Fill, GDS and sign-off were not reached.

Cause and fix
-------------

Run 02 held ``scan_en`` and ``test_mode`` at 0 by case analysis in the flow, so repair treated the
scan enable as a constant and left its 8,500-pin net unbuffered. From commit fd9d535 only sign-off
holds the test controls (the constraints test for ``SIGNOFF_MODE``). The flow keeps them switching
and gives their paths five core cycles, the period of the 25 MHz shift clock (commit 7679a32). A
false path had left 41 endpoints that only the enables reach unconstrained, and the flow's own
check stopped global placement on it, which is why the five cycles are a multicycle.

Results after the tree
----------------------

::

    clock clk slow: 8478 registers, latency mean 3.291 min 2.912 max 3.892 ns, skew 0.980 ns
    clock clk fast: 8478 registers, latency mean 1.739 min 1.586 max 2.064 ns, skew 0.478 ns
    cts slow: worst setup slack -0.636 ns, worst hold slack 0.057 ns
    cts fast: worst setup slack 1.706 ns, worst hold slack 0.049 ns

The SRAM lead is 0.997 to 1.081 ns at the slow corner and 0.718 to 0.768 ns at the fast one. Hold
repair inserted 1,989 buffers. No slew, capacitance or fanout violator was reported after the tree,
so the scan enable tree is now buffered.

The -0.636 ns were all on paths from ``scan_en`` into the ``cfg_clk`` flip-flops, which fell under
the one-period bound of the clock crossings:

::

    max_delay/setup group path delay
    u_cfg_port.cfg_rdata[11]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)    7.98    8.78   -0.80 (VIOLATED)
    max_delay/setup group clk
    u_warp_stack.u_walker.w1_line_y[39]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   11.31   11.31    0.00 (VIOLATED)

Sign-off never sees these paths, because it holds the enables constant. Commit a29e3a7 gives them
the same five core periods in the flow. Read again with that file on this run's tree database, the
worst functional path is 0.00 ns (the walker's line accumulator), the worst recovery slack +2.62 ns
and the crossings +4.12 ns. This figure comes from re-reading the database, not from a run of the
flow with the new constraints.

Global route
------------

No overflow. Metal2 is 55.8% used, Metal3 49.3%, Metal4 18.3% and Metal5 9.6%.

::

    global route before repair slow: worst setup slack -1.281 ns, worst hold slack -0.801 ns
    global route before repair fast: worst setup slack 1.883 ns, worst hold slack -0.681 ns
    global route slow: worst setup slack -0.738 ns, worst hold slack 0.009 ns
    global route fast: worst setup slack 1.998 ns, worst hold slack -0.029 ns

After the repair the total negative setup slack at the slow corner is -60.02 ns, and the worst
paths are still those of the scan enable into the ``cfg_clk`` flip-flops, which this run's
constraints did not yet relax. Hold at the fast corner misses by 29 ps on a few endpoints
(total -0.08 ns).

Detailed route
--------------

The router converged in about 25 minutes: 2,113 violations in the first pass, 8 after the fifth,
and none after the sixth and the optimization passes. The antenna check found no net or pin
violation. No signal wire is on TopMetal1 or TopMetal2.

The script then extracted both corners with the kit's rules and timed the routed database:

::

    detail route slow: worst setup slack -11.871 ns, worst hold slack -0.193 ns
    detail route fast: worst setup slack 1.095 ns, worst hold slack -0.083 ns
    tns max -8241.31
    tns min -1.50

A drop from -0.738 ns at global route to -11.871 ns after extraction is far beyond what routing
adds to a path of this design, so it points to the extraction or to a few nets rather than to the
logic. The paths have not been read yet, and this is the first thing to diagnose in the next run.

Not reached: the ECO stage, fill, GDS and every sign-off check.
