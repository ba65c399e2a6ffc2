Run 29: first layout at 140 MHz, release 1.3's RTL
===================================================

Run 29 built release 1.3's RTL with the flow at 7.143 ns, to see how far synthesis, placement and
repair at the grade's period go before any change to the RTL. It is commit d8081b9 with the change
to global routing that d2fc410 then committed, from an empty build folder with ``make views
THREADS=8`` and ``make gds``, and sign-off ran both configurations on it. Synthesis was the same
as 1.3's (the warp-and-stack unit maps against the period already, and the centroid and solve
units' bound moved to 4.71 ns), and so was the outline.

.. image:: img/run29_final.png
   :width: 600

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Note
   * - placement, ideal clocks
     - -0.84 (TNS -46.5)
     - 1,924 rank registers repaired to 0.4 ns of margin
   * - clock tree, after repair
     - +0.004
     - SRAM lead 1.13 to 1.25 ns estimated, 3 root delay buffers
   * - global route, before repair
     - -0.817
     - no overflow
   * - global route, after repair
     - -0.065
     - the first attempt stopped, see below
   * - detailed route, flow's extraction
     - -0.302
     - 0 violations
   * - ECO round 1
     - +0.050
     - rounds 2 and 3 found nothing to do
   * - sign-off, ``rse_140``
     - +0.081
     - typical +1.848, fast +2.139; hold +0.075 at fast

The first attempt stopped in global routing's repair, after 410 of its moves::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (353, 31) usage=65535 limit=3400
   Error: global_route.tcl, 75 GRT-0228

A usage of 65535 is a count that went below zero in the incremental router. The repair at 8.333 ns
had never run this long. We took buffer removal and gate cloning out of that repair, the moves that
join or split nets under the incremental router, and the stage then ran to the end from the same
clock tree database.

Each rank at placement, at 7.143 ns with ideal clocks (``make check-placed-balance``), had
positive slack after the placement repair to 0.4 ns of margin, so the register tree's skew of
about 0.36 ns is covered:

.. list-table::
   :header-rows: 1

   * - Rank
     - W1
     - W2
     - W3
     - W4
     - W5
     - W6
     - W7
     - W8
   * - Delay (ns)
     - 5.713
     - 5.576
     - 5.652
     - 5.515
     - 5.626
     - 5.702
     - 5.672
     - 5.670
   * - Slack (ns)
     - +0.381
     - +0.472
     - +0.446
     - +0.402
     - +0.352
     - +0.393
     - +0.378
     - +0.386

The spread was 0.199 ns. The bank read into W3 showed -0.841 ns here, with no clock lead. On the
routed block with the flow's extraction (``make check-routed-balance``) the spread was 0.323 ns,
every rank had +0.30 ns or more, and the bank read, now with its lead, was the block's worst
path at +0.050 ns (+0.081 ns at sign-off).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rse_140`` (7.143 ns)
     - ``rse`` (8.333 ns)
   * - Setup, slow
     - +0.081 ns
     - +1.271 ns
   * - Hold, fast
     - +0.075 ns
     - +0.075 ns
   * - Workload power
     - 39.69 mW
     - 34.64 mW
   * - Clock network power
     - 9.23 mW
     - 7.97 mW
   * - Cell area
     - 1,109,154 um2
     - 1,109,154 um2
   * - IR drop
     - 0.124%
     - 0.107%

Both configurations passed every check that ran except ``electrical`` and ``record``, and
``drc`` and ``lvs`` errored in the first run because the GDS had not been streamed. A run of
``--only drc,lvs`` on the streamed GDS passed LVS, and its DRC with the extra rules was still
running when this record was written, so DRC was not read for run 29. ``record`` fails because the
figures are new.

``electrical`` failed on one pin in both modes::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_warp_stack.u_gather.g_row[0].g_column[0].u_bank.u_macro/B_DOUT[13] 64.01 fF (at most 64)

The bank's read data bit drives a column multiplexer 290 um away with no repeater. The ECO's first
round rerouted the net, and its extraction then read 64.2 fF against the pin's 64 fF. The second
round counted no violation at its start and kept the block, so nothing repaired the net. From
d2b2474 a round also runs while a slew or load lies within 10% of its limit, the margin that its
``repair_design`` uses.

``make check-clocks`` passed: mean insertion 2.173 ns, register skew 0.358 ns, clock pin slew
85.6 ps, 1.507 ns below the first split. The banks' lead was 1.106 to 1.111 ns and the star
table's 0.952 ns. Under the 1.0 ns lower bound that the banks' read needs at 140 MHz, checked from
d2b2474 for the banks only, the script's range check was seen to fail once on purpose with the
banks' range set to 1.2 to 1.3 ns.

What followed
-------------

The layout met 140 MHz with 0.081 ns to spare, so the grade does not need a re-cut of the
pipeline. Run 30 tried the two RTL changes (the walker's line start sums and the register read's
sample stage). Run 31 takes run 29's routed database through the ECO again with its electrical
margin, and is the record of release 1.4.
