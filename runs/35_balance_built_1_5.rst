Run 35: the tree stage's balance built to the ECO, stopped in its second round
================================================================================

Run 35 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit
32726ec (release 1.5's RTL with run 34's trial F in the tree stage) and an empty build folder. It
placed and built the tree as run 34 had (skew 0.319 ns and mean 2.420 ns on estimates), routed
without overflow or router violations, and stopped in the ECO's second round.

Routed and extracted, the balance did not hold. The tree stage had taken the east taps as 0.10 to
0.25 ns late on placement estimates; the routed extraction put them among the earliest, and the
taps that it had delayed in the west came among the latest:

.. list-table::
   :header-rows: 1

   * - Taps
     - Balance buffers at the tree stage
     - Mean arrival, slow, extracted after detailed routing
   * - 24 (east), 0 and 1 (west)
     - none
     - 2.125 to 2.127 ns
   * - 20, 22, 25 (east)
     - none
     - 2.163 to 2.174 ns
   * - 14 (north)
     - none
     - 2.304 ns
   * - 4, 9 (west)
     - one each
     - 2.243 to 2.250 ns
   * - 5 (west)
     - one
     - 2.321 ns

::

    clock clk slow: 8621 registers, latency mean 2.201 min 2.010 max 2.418 ns, skew 0.408 ns
    detail route slow: worst setup slack -0.485 ns, worst hold slack 0.194 ns
    detail route fast: worst setup slack 2.136 ns, worst hold slack 0.044 ns

The ECO's first round delayed six early branches on the extraction (skew 0.356 ns, mean
2.203 ns), repaired setup to +0.032 ns at slow and 140 MHz and hold to +0.049 ns at fast, and read
a mean of 2.192 ns and a skew of 0.334 ns once routed again. The balance had cost 0.03 ns of mean
insertion delay for a skew that the ECO's step reaches on its own, and the mean lay within
0.01 ns of the 2.2 ns goal, so the tree stage's balance was taken out (commit ee7a6c0) and the
release was built again in run 36.

The second round stopped on its own fault::

    Error: eco.tcl, 414 invalid command name "NULL"

Its ``repair_design`` left a bank's read data pin,
``u_warp_stack.u_gather.g_row[0].g_column[0].u_bank.u_macro/B_DOUT[14]``, at 80 fF against its
64 fF limit, and ``size_up_violators`` took the macro for a cell: a macro has no larger variant,
and the database found no terminal by the bussed pin's name to put a buffer beside. An SRAM output
is now left to ``buffer_sram_outputs``, which runs next and buffers any SRAM output within 10% of
its limit (commit 022fab0).

The second round was run again by hand on run 35's first-round database with that change
(``ECO_ROUND=2``, two threads, in a build folder of its own). It passed the pin on and buffered it::

    eco: u_warp_stack.u_gather.g_row[0].g_column[0].u_bank.u_macro/B_DOUT[14] is an SRAM output, left to the SRAM output buffers
    eco: u_warp_stack.u_gather.g_row[0].g_column[0].u_bank.u_macro/B_DOUT[14] drives 75.3 fF, buffered
    clock clk slow: 8621 registers, latency mean 2.192 min 2.057 max 2.393 ns, skew 0.336 ns
    eco round 2 slow: worst setup slack -0.502 ns, worst hold slack 0.194 ns

The new buffer sits on the bank's read path into W3, the path that binds at 140 MHz. The round's
timing repair, which follows the buffer, works on placement estimates for the nets it changes, and
the routed extraction read the round 0.5 ns short. The third round, which repairs from the second
round's extraction, was not run, so the trial does not tell whether it would have closed. Nothing after the ECO was built, so
the run has no sign-off figure. Run 36's ECO buffered that pin and another bank's in its first round,
from the detailed route's extraction, and ended the round at +0.151 ns.
