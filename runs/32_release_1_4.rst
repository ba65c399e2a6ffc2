Run 32: release 1.4 from a clean checkout
=========================================

Run 32 is release 1.4's release run. It checked out commit da1fc21 into a new work tree with an
empty build folder and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` once, from 17:05 to
18:13 (about 67 minutes): synthesis to GDS and views at 7.143 ns, then both sign-off
configurations with the release bars beside the project's own scripts. The verdicts::

   SIGNOFF PASS rse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rse_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: the configuration and every script passed

``record`` passed in both (20 of 20 figures within their bounds of run 31's in
``runs/signoff.csv``), ``goals`` passed 8 of 8 in ``rse`` and 11 of 11 in ``rse_140`` (the grade's
period, power at 140 MHz, clock network power and cell area among them), and ``lock`` passed in
both. ``signoff/pending`` is empty. At a release of over 10,000 cells sign-off leaves the kit's
extra DRC rules out; run 31 ran them on the same layout and passed.

The build repeated run 31's: the final DEF, the three Liberty models, the abstract, the netlist and
both functional SDC files are byte for byte equal to run 31's. Every stage of the flow gave the same
slacks (clock tree +0.004 ns, global route -0.065 ns, ECO round 1 +0.051 ns at slow), and the
scripts the same figures: stage balance 0.414, 0.199 and 0.323 ns; mean insertion 2.174 ns, skew
0.358 ns, bank lead 1.107 to 1.111 ns; 23 loads at most; SCAN PASS; XPROP PASS. The layout picture
is run 31's (``img/run31_final.png``).

Not run here: the stricter antenna deck from the kit's rule files, and the extra DRC rules, both
as noted above.
