Run 31: record of release 1.4, both configurations
==================================================

Run 31 is release 1.4's record. It took run 29's build (1.3's RTL, synthesized, placed, clock
tree and routed at 7.143 ns) and ran the ECO again with commit 8fbfa84's changes, then fill, the
final stage, the views and the GDS, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. Every
stage before the ECO kept its inputs, so it is the layout that a clean build of 8fbfa84 gives.
Both configurations passed, and so did every project script:

::

   SIGNOFF PASS rse_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: the configuration and every script passed

``record`` is not applicable in a recording run; its figures are now in ``runs/signoff.csv``,
where ``rse_eco``'s rows from release 1.2 were removed. The DRC of this run included the kit's
extra rules.

.. image:: img/run31_final.png
   :width: 600

The ECO
-------

The first pass of run 31 (commit 115f825) still failed ``electrical`` on the bank pin that run 29
failed on, because ``repair_design`` leaves a net that an SRAM drives alone, and the extra ECO
rounds that d2b2474 allowed found nothing they could change. From 8fbfa84 each SRAM output whose
load is within 10% of its 64 fF limit gets a ``sg13g2_buf_4`` at its pin. The first round buffered
four::

   eco: u_centroid.u_star_ram.u_macro/A_DOUT[42] drives 60.7 fF, buffered
   eco: u_warp_stack.u_gather.g_row[0].g_column[0].u_bank.u_macro/B_DOUT[13] drives 64.3 fF, buffered
   eco: u_warp_stack.u_gather.g_row[1].g_column[0].u_bank.u_macro/B_DOUT[29] drives 61.7 fF, buffered
   eco: u_warp_stack.u_gather.g_row[1].g_column[0].u_bank.u_macro/B_DOUT[30] drives 58.9 fF, buffered
   eco round 1 slow: worst setup slack 0.051 ns, worst hold slack 0.173 ns

Rounds 2 and 3 found every slew and load at least 11.8% inside its limit and kept the block.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rse`` (8.333 ns)
     - ``rse_140`` (7.143 ns)
   * - Setup, func, slow / typical / fast
     - +1.271 / +2.882 / +3.250 ns
     - +0.081 / +1.848 / +2.139 ns
   * - Hold, func, slow / typical / fast
     - +0.200 / +0.124 / +0.075 ns
     - +0.200 / +0.124 / +0.075 ns
   * - Shift, setup slow / hold fast
     - +3.459 / +0.075 ns
     - +3.459 / +0.075 ns
   * - Workload power
     - 34.64 mW
     - 39.69 mW
   * - Clock network power
     - 7.97 mW
     - 9.23 mW
   * - IR drop, worse rail
     - 0.107% (1.28 mV)
     - 0.124% (1.49 mV)
   * - Solve, worst case
     - 1,106 cycles
     - 1,108 cycles
   * - Cell area
     - 1,109,233 um2
     - 1,109,233 um2

The worst setup path at 140 MHz is the bank read into W3 (``make check-routed-balance``: +0.051 ns
by the flow's extraction, ``from banks``). The solve takes two cycles more in the worst case at
140 MHz, since the register port's 30 MHz accesses fall on other core cycles.

The project's scripts on the same build:

- ``make check-balance``, ``check-placed-balance`` and ``check-routed-balance``: spread 0.414,
  0.199 and 0.323 ns at 7.143 ns (limits 1.0, 1.0 and 1.2 ns). At placement every rank had +0.35
  to +0.47 ns, and once routed +0.30 to +0.74 ns.
- ``make check-clocks``: mean insertion 2.174 ns, skew 0.358 ns, clock pin slew 85.6 ps at
  typical, 1.507 ns below the first split; SRAM lead 1.107 to 1.111 ns at the banks and 0.954 ns at
  the star table (slow).
- ``make check-routed-fanout``: 23 loads at most. ``make check-routed-ties``: 1,265 ties, at most
  8 pins, farthest 27.5 um from its pins' centre, longest net 424.6 um. ``make check-scan``: SCAN
  PASS. ``make check-xprop``: XPROP PASS. ``make check-routed-floorplan``: all passed. ``make
  check-power-sources``: both configurations, every point on a strap.
