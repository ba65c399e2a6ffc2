Run 39: diodes beside the SRAM pins
===================================

The GDS of release 1.5 (run 38), read with the macros' own metal and gates and with a diode or
driver counted only from the metal that joins it, has one net over the kit's cumulative antenna
limit: the bank address ``u_warp_stack.bank_write_address[4]`` at
``g_row[1].g_column[0].u_bank.u_macro/A_ADDR[4]``, 220 on Metal2 against 200. The SRAM
abstracts give each pin's gate area, so ``check_antennas`` counts the routed wire against the
gate, but not the macro's own wire up to that gate. Sign-off's antenna check reads the same
abstracts, and the kit's own deck counts a driver that only a higher metal joins, so neither shows
it.

Commit 45bb2b6 places an ``sg13g2_antennanp`` beside every SRAM input and every gate that an SRAM
output drives before global routing (``flow/diodes.tcl``), and again after each repair that
buffers those nets. Run 39 built commit 45bb2b6 from an empty build folder and ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` on it::

   global_route: 224 port diodes
   global_route: 1153 SRAM diodes
   global_route: overflow 0
   global_route: 79 SRAM diodes after repair
   eco: 8 SRAM diodes
   eco round 3 slow: worst setup slack 0.072 ns, worst hold slack 0.150 ns
   SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rse_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. image:: img/run39_final.png
   :width: 600

The final block carries 1,250 SRAM diodes. Sign-off passed at both clocks (setup +0.108 ns at
140 MHz and +1.298 ns at 120 MHz, hold +0.038 ns fast, cell area 1,129,400 um2, workload power
35.56 and 40.75 mW), but three of the project's scripts failed:

- ``check-routed-ties``: 1,164 of the 1,526 SRAM inputs are constant, and synthesis shares one tie
  among up to 8 of them. Their diodes joined the ties' nets, and 136 ties reached 10 to 15 pins
  against the limit of 8::

     check_ties: ties by pin count 1:142 2:78 3:10 4:61 5:10 6:22 7:5 8:821 10:8 12:75 13:37 14:12 15:4

- ``check-clocks``: mean insertion delay 2.231 ns at slow against 2.2 ns (skew 0.374 ns, pin slew
  86.9 ps). The ECO's slow-edge step buffered two clock gates on the same top tree net,
  ``u_loader.u_origin_gate`` in the first round, as in run 38, and ``u_solve.u_datapath_gate``'s
  clone 4 in the second (165 ps at slow), whose branch then became the latest at 2.502 ns. The
  third round delayed 117 early branches to stay within 0.36 ns of it::

     eco: latest register at 2.502 ns slow; 117 branches arriving before 2.142 ns delayed
     clock clk slow: 8621 registers, latency mean 2.226 min 2.134 max 2.507 ns, skew 0.373 ns

  The clone's buffer input reads 161.7 ps at slow and 113.3 ps at typical in the final database,
  so without its buffer that pin would have met ``check-clocks``' 130 ps. The ECO judges the slew
  at slow only.
- ``check-antenna-strict`` wrote no report: KLayout took the relative report path from the
  layout's folder. The script failed on the missing report, and commit 75cae61 gives it absolute
  paths.

Run again by hand after that fix (``scripts/antenna_strict.sh`` on run 39's GDS, 22 minutes at 4
threads), the stricter reading finds nothing::

   antenna_strict: 31 rules read, 0 markers over the limit, 0 at most 220

The script itself was first run on the one-gate case of ``tests/cases/antenna/long_metal2.py``,
where it failed with a cumulative ratio of 309.0 on Metal2 to TopMetal2 and passed the same case
with a diode of 1 um2 on Metal1.

Commit 9f3566f mends the tie count with a tie of its own beside each constant SRAM input, which is
the diffusion that the rule needs, in place of a diode on the shared tie's net (runs 40 and 42).
