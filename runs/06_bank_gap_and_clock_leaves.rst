Run 06: the bank gap, clock leaves and the test controls
========================================================

Run 06 started ``make signoff THREADS=8`` from an empty build folder at commit 0841687 and was
stopped in the clock tree stage. Two trials of the clock tree stage then ran from its placed
database at seven threads each (A and B below), up to global route. Run 07 took what they showed.

Placement
---------

In run 05 the loader sat in two parts, one above the upper bank row by the tile pins and one in the
bank channel, joined through the 40 um gap between the upper banks, which had no rows. Its nets
crossed the bank (``_111365_/Y`` drove 325.9 fF over 318 um to ``_111367_``), and its registers
above the banks were 20 tree buffers deep and 0.65 ns after the mean clock arrival, which failed
the port-register skew. The gap is now 120.96 um, with 101 um of rows between the halos, and the
loader runs from the tile pins through the gap into the channel. The maps show standard-cell
density on a 10 um grid (black empty, white full), macros in blue and the loader's registers in
red, run 05 above and run 06 below:

.. image:: img/run05_place_density.png
   :width: 100%

.. image:: img/run06_place_density.png
   :width: 100%

The densest 100 um windows hold 70.7% (run 05) and 71.0% (run 06) of their area in cells; the mean
outside the macros is 31.7% in both. Global route of trial B had no overflow.

The second long net of run 05, ``u_solve.u_mac.acc_carry[56]`` at 318.9 fF, is a scan hop: its
register at x = 719 um feeds the scan input of the next register in its chain at x = 2,172 um,
across the bank row, since the chains run in horizontal bands across the die. The net is left to
electrical repair, which now also runs in the ECO stage.

Clock leaves
------------

The tree builder clusters sinks only on nets of more than 200 of them. Every smaller gated branch
is a plain H-tree whose last buffers stand on the tree's grid points: in run 05, 1,690 registers
were more than 150 um from the buffer that drove them, up to 1,428 um in the centroid's holding
slots. Run 06 gave every group of registers more than 80 um from its driver a buffer among them::

    cts: 1082 buffers among 1815 registers that stood more than 80 um from their tree buffer
    clock clk slow: 8478 registers, latency mean 3.278 min 2.858 max 4.045 ns, skew 1.188 ns
    cts before repair slow: worst setup slack -0.263 ns, worst hold slack -0.512 ns

The extra stage made those registers later, and the run was stopped. Trial A moves each buffer that
drives only registers to the centre of its registers instead, and trial B also pads early gated
branches at their gate's clock input::

    cts: 324 leaf buffers moved to the centre of their registers, 124 um on average
    clock clk slow: 8478 registers, latency mean 3.258 min 2.838 max 3.952 ns, skew 1.114 ns
    cts: round 0, 3 buffers ahead of 2 gates, 0.124 ns a buffer                    (B only)

Arrival by gate (``scripts/clock_groups.tcl`` on trial A's tree, placement estimates) shows what is
left. The ungated registers (1,726) arrive at 2.996 ns on average, 0.26 ns before the mean, since the
stage aimed them 0.5 ns early. That offset came from run 04, whose extraction used the magic rules;
run 05 shows 0.25 ns between this estimate and sign-off (-0.19 ns here, +0.07 ns extracted), so run
07 aims 0.25 ns early. The gated branches span 3.11 ns (the solve's running sums) to 3.62 ns (a
slot's sums), and within a branch the widest spread is 0.61 ns, in ``g_rank_gate[1]``, whose late
registers lie east of the upper banks.

Constraints
-----------

The functional SDC now holds ``scan_en`` and ``test_mode`` at 0 by case analysis, as sign-off does.
Repair leaves a constant net alone, which was confirmed on run 05's stitched database: with the
case analysis, ``repair_design`` kept all 8,563 loads on ``scan_en``. The enable trees are
therefore built, and the chains' hold repaired, in a pass with the shift constraints and the two
ports released (``repair_shift_mode`` in ``flow/common.tcl``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slow corner, functional mode
     - Run 05
     - Trial A
     - Trial B
   * - Clock skew after the tree, estimated
     - 0.887 ns
     - 1.114 ns
     - 1.114 ns
   * - Setup after the tree's repair
     - +0.010 ns
     - -0.206 ns
     - -0.206 ns
   * - Setup at global route before its repair
     - -1.468 ns
     - -1.006 ns
     - -1.005 ns
   * - Setup at global route
     - -0.341 ns
     - -0.061 ns
     - -0.061 ns
   * - Hold at global route, fast corner
     - -0.050 ns
     - -0.004 ns
     - -0.004 ns

Hold buffers after the tree: 2,107 (run 05), 2,081 (trial A) and 2,074 (trial B). The trials were not routed in
detail.
