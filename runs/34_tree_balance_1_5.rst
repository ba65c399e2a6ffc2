Run 34: clock tree trials on the mended netlist
================================================

Run 34 placed commit 1755efc, the RTL of release 1.5 (``make place THREADS=8`` from an empty build
folder: 1,541,883 um2 with macros at synthesis, die 2,842.56 x 1,421.28 um, worst setup at
placement -0.84 ns), and then ran the clock tree stage alone on that placement with each change
below. Each trial was judged on the tree report and on the registers' arrivals grouped by tap, at
the slow corner on placement estimates. Run 31 read 0.371 ns of skew at this point and 0.358 ns
when routed and extracted.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree above the gate buffers
     - Register tree with the lead, slow (estimate)
   * - A: top levels grouped by bank zone (run on run 33's placement)
     - taps of one zone spread over both sides of the cluster: 1,462 um edges with 2 repeaters
     - skew 0.791 ns
   * - B: as A above the taps only (run 33's placement)
     - 5 tops, 1,476 um edges
     - skew 0.810 ns
   * - C: tops north of the upper banks kept apart from the rest, and an end on a halo's edge not
       taken as crossing the bank
     - 26 taps, 4 tops, 2 mid-level buffers, root
     - mean 2.421 ns, skew 0.594 ns
   * - D: release 1.4's builder unchanged
     - 26 taps, 4 tops (637 um, no repeater), root (1,346 um, 1 repeater)
     - mean 2.394 ns, skew 0.434 ns
   * - E: D with a balance buffer ahead of each tap whose registers arrive on average at least
       half a step (0.09 ns) before the mean of all registers
     - as D, 10 taps with one buffer
     - mean 2.415 ns, skew 0.383 ns
   * - F: E, then one buffer ahead of each gate or stand-in that still holds a register more than
       0.33 ns before the latest, where its own latest register stays within the latest
     - as E, 11 gates and stand-ins with one buffer
     - mean 2.420 ns, skew 0.319 ns

A and B grouped points by zone and then by count, and a zone that holds points on both sides of
the bank cluster put far points into one group. C kept the zones apart but moved the balance of
the tops, so that the western and eastern tops came 0.35 ns after the northern one. None of them
was taken.

D showed what the mended netlist does to release 1.4's builder: with 203 gates and stand-ins it
forms 26 taps, as in run 31, but the east branch's taps (20 to 25) arrived 0.10 to 0.25 ns after
the western and northern ones. The builder matches stages, not delays, so E and F add delay where
registers arrive early. E raised ten taps, whose means lay 0.10 ns below the mean of all registers;
F then raised eleven gates and stand-ins with early registers::

    cts: clk_tree_top_0_4, 372 registers at 2.006 ns on average, 1 balance buffers
    cts: clk_tree_top_0_21, 186 registers at 2.048 ns on average, 1 balance buffers
    cts: 11 gates and stand-ins with early registers, one balance buffer each
    clock clk slow: 8621 registers, latency mean 2.420 min 2.296 max 2.615 ns, skew 0.319 ns

F costs 21 buffers and 0.026 ns of mean insertion delay against D. The SRAM leads read 1.10 to
1.23 ns for the banks and 1.24 ns for the star table on estimates, and setup after the stage's
repair was +0.007 ns. F went into the flow as the tree stage's balance step (commit 9cf35c4). No
trial was routed here: run 35 built F to the end, its routed extraction did not bear the estimates
out, and the step was taken out again (commit ee7a6c0).
