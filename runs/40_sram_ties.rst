Run 40: ties of their own at the constant SRAM inputs
=====================================================

Run 40 built the flow of commit 9f3566f, in which a constant SRAM input gets a tie cell of its own
beside the pin instead of a diode on the shared tie's net (run 39 put up to 15 pins on such a
net). It started from run 39's build up to the clock tree, whose inputs were unchanged, with
``make views THREADS=8`` and then ``make signoff THREADS=8 SIGNOFF_ARGS=--record``.

The machine was shut down during the ECO's third round, and every output and log of the run was
lost with it. What the run had printed by then:

- Global route: 562 diodes and 737 ties of their own at the SRAM inputs, no overflow, and 5 diodes
  and 1 tie after repair.
- Detailed route: 0 violations; setup -0.455 ns at slow, hold +0.044 ns at fast (140 MHz, on the
  router's extraction).
- ECO, first round: ``u_loader.u_origin_gate`` buffered for its slow edge, 3 branches delayed.
- ECO, second round: ``u_solve.u_datapath_gate``'s clone 4 buffered again at 167 ps slow, as in
  run 39, 45 branches delayed; setup -0.237 ns at slow and hold +0.020 ns at fast after the round.
- ECO, third round: latest register at 2.501 ns slow, 109 branches delayed.

No sign-off ran. Run 42 builds the same flow with the tie nets renamed and the ECO's gate slews
read at typical.
