Run 42: release 1.6, diodes and ties of their own at the SRAM pins
==================================================================

Run 42 built commit cd0617c with ``make detail_route THREADS=8`` and then ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``, from a build folder whose stages up to the clock tree had been
built from an empty build folder at e686ed1, whose inputs to those stages are the same as
cd0617c's. Its flow against release 1.5's:

- Before global routing and after each repair that buffers an SRAM's nets, an
  ``sg13g2_antennanp`` stands beside each SRAM input and each gate that an SRAM output drives, and
  each constant SRAM input gets a tie cell of its own beside the pin (``flow/diodes.tcl``; commits
  45bb2b6, 9f3566f and f7a1d6f, which names the ties' nets ``sram_tie_N_net``).
- The ECO reads each clock gate's clock pin slew at typical and buffers a gate over 124 ps
  (``flow/gate_slews.tcl``, commit cd0617c).

Flow::

   global_route: 224 port diodes
   sram diodes: 562 diodes, 737 ties of their own, 0 shared ties removed
   global_route: overflow 0
   global_route: 6 SRAM diodes after repair
   detail_route: 0 violations
   detail route slow: worst setup slack -0.455 ns, worst hold slack 0.167 ns
   detail route fast: worst setup slack 2.136 ns, worst hold slack 0.044 ns
   eco: u_warp_stack.u_loader.u_origin_gate.u_cell/CLK slews 167 ps at typical, buffered
   eco: latest register at 2.457 ns slow; 79 branches arriving before 2.097 ns delayed
   eco: latest register at 2.453 ns slow; 3 branches arriving before 2.093 ns delayed
   eco round 3 slow: worst setup slack 0.159 ns, worst hold slack 0.275 ns
   eco round 3 fast: worst setup slack 2.132 ns, worst hold slack 0.056 ns

(The slacks of the flow are at 140 MHz.) The ECO's figures equal run 41's. The final block
carries 575 SRAM diodes, 1,023 antenna cells in all, and 738 ties of their own.

.. image:: img/run42_final.png
   :width: 600

Sign-off, both configurations on one build::

   SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rse_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: the configuration and every script passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rse`` (120 MHz)
     - ``rse_140`` (140 MHz)
   * - Setup func, slow / typical / fast
     - +1.383 / +2.817 / +3.218 ns
     - +0.193 / +1.864 / +2.169 ns
   * - Hold func, slow / typical / fast
     - +0.295 / +0.163 / +0.071 ns
     - same
   * - Setup and hold shift, slow / fast
     - +2.710 ns setup slow, +0.071 ns hold fast
     - same
   * - Workload power, of it clock network
     - 35.22 mW, 8.42 mW
     - 40.36 mW, 9.76 mW
   * - Cell area
     - 1,130,190 um2
     - same
   * - IR drop, ``VDD`` / ``VSS``
     - 0.103% / 0.074%
     - 0.120% / 0.086%
   * - Clock pin slew at typical, port-register skew at slow (sign-off's ``clocks``)
     - 60.9 ps, 0.169 ns
     - same
   * - Bench: solve, latency
     - 1,250 cycles in ``writeback_coef``'s frames; 11
     - 1,251 cycles; 11

The worst setup path at slow is still the bank read into W3
(``g_row[1].g_column[1].u_bank.u_macro/B_DOUT[21]`` to ``u_gather.w3_pixel[53]``). DRC (the kit's
deck with its extra rules) and LVS are clean, and sign-off's antenna check passes.

The project's scripts::

   antenna_strict: 31 rules read, 0 markers over the limit, 0 at most 220
   check_ties: build/rse/final.odb, 2023 ties, 8374 pins, limit 8 pins per tie
   check_ties: ties by pin count 1:947 2:117 3:19 4:74 5:10 6:27 7:4 8:825
   check_ties: longest net 614.8 um, on u_solve.u_mac.result_RESET_B_tie_9
   check_ties: farthest tie 49.7 um (x + y) from its pins' centroid, u_solve.u_mac.result_RESET_B_tie_8
   clock tree: mean insertion delay slow 2.192 ns, limit 2.200 ns: PASS
   clock tree: register skew slow 0.365 ns, limit 0.400 ns: PASS
   clock tree: clock pin slew typical 118.5 ps at u_solve.u_datapath_gate.u_cell_clone_4/CLK, 0 of 8798 pins over (8621 registers, 177 clock gates), limit 130.0 ps: PASS
   clock tree: delay below first split slow 1.657 ns, limit 1.800 ns: PASS
   clock tree: SRAM lead bank slow 1.110 to 1.164 ns over 8 pins, limit 1.000 to 1.300 ns: PASS
   clock tree: SRAM lead star slow 1.069 to 1.069 ns over 1 pins, limit 0.800 to 1.300 ns: PASS
   stage balance (routed, extracted, slow): spread 0.533 ns across 8 ranks, limit 1.2 ns
   fanout: largest 23 loads, limit 24, 0 outputs over it

The stricter antenna reading ran the kit's antenna deck with a diode or driver counted only from
the metal that joins it, on run 42's GDS, as part of ``make signoff`` (``make
check-antenna-strict``), and found no marker. The scan flush, the four-state run, the floorplan
check, the stage balance at synthesis (0.414 ns) and placement (0.376 ns) and the feed points
passed. The mean insertion delay leaves 8 ps to its limit.

The nets that the ECO's clock buffers drive (``eco_slew_*`` and ``eco_skew_*``) take the same
name as their buffer. Reading the SPEF of the ECO's own extraction, the second and third rounds
(and ``flow/gate_slews.tcl``) take some of those nets' nodes for pins of the buffer (3,081
STA-1652 warnings in the ECO's log, every one on such a net), so those rounds time them with part
of their parasitics. Each such buffer stands beside the gate or stand-in it drives. ``make
check-clocks`` read the views' SPEF of all three corners without that warning. This is not
mended in release 1.6.
