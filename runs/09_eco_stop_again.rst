Run 09: the same stop in the second ECO round
=============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from an empty build folder at commit af3e4e0
(run 08's flow with the ECO's buffer for a driver that has no larger size). Every stage up to the
first ECO round gave run 08's figures, as expected at the same thread count, and the new step
buffered the o21ai_1 that run 08 had left::

    eco: _123745_ (sg13g2_o21ai_1) given a buffer for _123745_/Y
    eco: place11490 sized from sg13g2_buf_2 to sg13g2_buf_8 for u_warp_stack.u_gather.g_row[0].g_column[0].u_bank.u_macro/A_DIN[19]
    eco round 1 slow: worst setup slack 0.029 ns, worst hold slack 0.051 ns
    eco round 1 fast: worst setup slack 3.010 ns, worst hold slack 0.044 ns
    eco: 0 slew and capacitance violations at the round's start          (round 2)

The second round then stopped where run 08's had, in the shift pass's ``repair_design``::

    [INFO RSZ-0040] Inserted 1 buffers.
    [INFO RSZ-0043] Swapped pins on 1 instances.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    shift mode: electrical repair of the test control trees
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_warp_stack.u_loader.bank_write_even\[19\]$_DFFE_PP_/Q' and net
      'u_warp_stack.bank_write_even\[19\]' ... found route to 2 pins, expected 3

Setup and hold repair had changed nets in the incremental global routing without their routes
being brought up to date, and the shift pass's ``repair_design`` builds its estimates from those
routes. The pin swap (left out from commit f567fa7) may not be the only cause, since a net of 3 pins
also points at an inserted buffer. Two fixes were tried on a copy of this run's build folder, with the second ECO round run again by
itself from the first round's database. Ending and restarting the incremental global routing before
the shift pass did not help: the round stopped with the same message. Leaving out the shift pass's
``repair_design`` in the ECO did; the round went on to its hold repair and routing::

    shift mode: hold repair
    shift mode: worst hold slack 0.051 ns
    eco: 9 cells new, resized or moved, 18 nets to route again

The test control trees are built and repaired in the shift mode before routing (detailed
placement, clock tree and global route stages), so the ECO's shift pass now repairs hold only. No
clean run has followed this change.

Trial sign-off on the patched build
-----------------------------------

The copied build then went on by hand through fill, final database, GDS and views, and
``signoff run`` read it with an empty pending list (a trial, not a clean pass: the flow scripts of
the stages before the ECO are af3e4e0's, the ECO's and ``flow/common.tcl`` those of 38d6cea).
Every electrical item and all 39 slack items passed. The clocks check failed on one pin::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/*/typ_1p20V_25C: 160.59 ps (at most 150), u_warp_stack.u_clip.w2_frame_last$_DFF_P_/CLK; 1 of 8561 pins over

That register hangs on a leaf of ``g_rank_gate[2]`` whose other five registers lie 1,130 um away,
so the leaf buffer, moved to their centre, stands far from it. The clock tree stage now also moves
every register more than 150 um from its leaf to a nearby leaf; on run 09's tree that step finds
119 such registers and moves 113. No run has built with it yet.
