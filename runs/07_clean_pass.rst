Run 07: a clean pass with the new floorplan, tree and extraction, SIGNOFF FAIL on four pins
==========================================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from an empty build folder at commit 9aac610,
in one pass, to its verdict. The pending list was empty, so every failing item reads FAIL rather
than OPEN.

.. image:: img/run07_final.png
   :width: 100%

Verdict
-------

::

    SIGNOFF FAIL rse (not signed off): 26 passed; failed: clocks, electrical;
      not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  clocks      slew/*/typ_1p20V_25C: 191.62 ps (at most 150),
                      u_warp_stack.u_loader.bank_write_even[10]$_DFFE_PP_/CLK; 1 of 8561 pins over
    FAIL  electrical  slew/*/*: 1 pin over, u_warp_stack.u_gather.g_row[0].g_column[0].u_bank.u_macro/A_DIN[19]
                      1.182 ns (at most 0.5952) at slow, 0.699 ns (0.476) at typical, 0.412 ns (0.38) at fast
                      port_buffers: 2 ports meet logic with no buffer or pad between: rec_out_ready, tile_ready
    PASS  slack       39 of 39 items passed
    PASS  drc         3 of 3 items passed, 2358 s

The project's scripts after it all passed: four-state run, scan flush, floorplan, stage balance
0.881 ns against 1.2 ns, fanout 22 loads against 24, clock tree.

Causes of the four pins
-----------------------

- The clock pin: the register's clock came straight from ``clkbuf_6_41_0_clk_regs``, an inner
  buffer of the tree above the upper banks, 330 um away round a bank. The tree builder had left 45
  registers on inner nets. From commit c206bf1 the clock tree stage moves each of them to the
  nearest leaf net within 100 um that has fewer than 8 loads (44 of the 45 on this placement).
- The SRAM data pin: a ``sg13g2_buf_1`` that ``repair_design`` had inserted above the bank drove the
  pin under it, round the bank's west end. The ECO's ``repair_design`` counted the violation at
  each round and did not change the buffer. From c206bf1 the ECO sizes up the driver of each
  violation left after ``repair_design`` (here to ``sg13g2_buf_8``, which cleared the estimate).
- The two ports: their nets carried a hold buffer and logic beside it, and the ECO counted a net
  with any buffer on it as buffered. From c206bf1 a port counts as buffered only when a buffer is
  the one cell on its net.

Before and after
----------------

Sign-off's figures (``report.json``), run 05 against run 07; clock figures at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 05
     - Run 07
   * - Setup, func, slow
     - +0.129 ns
     - +0.438 ns
   * - Setup, shift, slow
     - +4.087 ns
     - +3.939 ns
   * - Hold, worst corner (fast)
     - -0.022 ns
     - +0.075 ns
   * - Clock insertion delay (mean)
     - 2.910 ns
     - 3.014 ns
   * - Clock skew
     - 1.025 ns
     - 0.701 ns
   * - Port-register skew
     - 0.586 ns
     - 0.239 ns
   * - Clock-pin slew, typical
     - 199.9 ps (31 pins over)
     - 191.6 ps (1 pin over)
   * - Clock power
     - 25.6 mW
     - 22.9 mW
   * - Power
     - 56.0 mW
     - 52.7 mW
   * - Cell area (no fill)
     - 1.321 mm2
     - 1.298 mm2
   * - Wire length
     - 3.545 m
     - 3.314 m
   * - IR drop (worst rail)
     - 0.37%
     - 0.22%

Flow figures
------------

The routed clock (own script on the final views, slow): mean 3.012 ns, 2.705 to 3.407 ns, skew
0.701 ns; fast: skew 0.296 ns. The SRAM lead, set to 1.3 ns on placement estimates, came out at
0.940 to 1.047 ns at the slow corner after routing and 0.489 to 0.534 ns at the fast corner (run 05:
0.707 to 0.765 and 0.382 to 0.404 ns). Bank setup and hold pass at every corner in both modes
(sign-off's ``slack``).

::

    detail route slow: worst setup slack -0.520 ns, worst hold slack -0.111 ns
    detail route fast: worst setup slack 3.074 ns, worst hold slack -0.031 ns
    eco: 37 port buffers
    eco: 0 clock leaves given a buffer among their registers
    eco round 1 slow: worst setup slack 0.292 ns, worst hold slack 0.078 ns
    eco round 1 fast: worst setup slack 3.028 ns, worst hold slack 0.039 ns
    eco round 2 slow: worst setup slack 0.291 ns, worst hold slack 0.086 ns
    eco round 2 fast: worst setup slack 3.019 ns, worst hold slack 0.047 ns

Sign-off's worst setup path at the slow corner runs from the loader's ``arrival_beat[4]`` to the
register file's ``xfer_rdata[9]`` (+0.438 ns), a status read that crosses from the bank gap to the
register file in the south-west; the worst hold path at the fast corner is between two stages of the
clip unit, ``w4_record[22]`` to ``w5_record[22]`` (+0.075 ns).

The flow extracts the routed block once a session and scales the capacitance unit of each
corner's SPEF by 1.12, 1.0 and 0.88, as sign-off's own parasitics do. Sign-off read the fast
corner's hold at +0.075 ns where the flow's last round read +0.047 ns.

``scripts/hold_endpoints.tcl`` read the 768 worst hold endpoints at the fast corner on the final
database twice, once with the flow's SPEF and once with sign-off's, in the same session setup. The
difference (flow minus sign-off) over the endpoints both lists share:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fast corner hold, flow minus sign-off
     - Run 05 (667 endpoints)
     - Run 07 (761 endpoints)
   * - Median
     - -0.007 ns
     - 0.000 ns
   * - Range
     - -0.086 to +0.074 ns
     - -0.060 to +0.002 ns
   * - At sign-off's worst endpoint
     - +0.072 ns (``head_entry[42]``)
     - 0.000 ns

The flow now reads hold no better than sign-off anywhere; the 0.05 ns hold margin of the ECO stays
as cover for nets that a round estimates from placement.

Lock
----

The run's checkout had no lock folder beside it, so the lock check read N/A. The working copy
compares equal (``signoff lock``).
