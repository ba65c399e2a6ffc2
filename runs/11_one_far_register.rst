Run 11: 27 checks pass, one clock pin and one tree buffer left
==============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from an empty build folder at commit dfb3de0,
in one pass, to its verdict. The pending list was empty. The clock tree stage moved registers only
within their own branch, and its new check found every register on the branch it had before the
tree::

    cts: 163 registers on inner nets of the tree or far from their leaf, 113 moved to a leaf net
    clock branches: 8561 registers, each on the branch it had before the tree
    eco round 2 slow: worst setup slack 0.044 ns, worst hold slack 0.056 ns
    eco round 2 fast: worst setup slack 3.002 ns, worst hold slack 0.051 ns

.. image:: img/run11_final.png
   :width: 100%

Verdict
-------

::

    SIGNOFF FAIL rse (not signed off): 27 passed; failed: clocks, electrical;
      not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical  fanout/func/slow_1p08V_125C: 1 pins over;
                      worst clkbuf_5_10_0_u_warp_stack.g_rank_gate[2].u_gate.gclk/X 9 (at most 8)
                      (the same pin in both modes at every corner)
    FAIL  clocks      slew/func/typ_1p20V_25C: 157.61 ps (at most 150),
                      u_warp_stack.u_clip.w2_frame_last$_DFF_P_/CLK; 1 of 8561 pins over
    PASS  equiv       6 of 6 items passed
    PASS  gatesim     22 of 22 items passed
    PASS  lock        2 of 2 items passed
    PASS  drc         3 of 3 items passed, 2629 s

Equivalence, gate-level simulation and the ``rtl`` check pass again, so run 10's failure is gone.
The project's scripts after it all passed: four-state run, scan flush of the eight chains, floorplan,
stage balance 1.109 ns against 1.2 ns (worst rank W2 in the clip unit, 6.700 ns), fanout 22 loads
against 24, clock tree.

Causes
------

Both pins come from the step that moves registers far from their leaf.

- The clock pin: ``w2_frame_last`` lay 1,133 um from ``clkbuf_5_18_0``, the leaf that drove it.
  Leaf buffers are first moved to the centre of their registers, so a leaf with registers in two
  places stood between them, and the others then moved to nearer leaves. This one found no leaf of
  its branch (rank W2's gate) within 100 um with room, and stayed alone at the end of the wire.
- The fanout: the step counted a leaf's far registers out of its load count before knowing whether
  they would move. ``w2_fraction_y[5]``, 290 um from ``clkbuf_5_10_0``, found no leaf and stayed,
  and another register moved in as the leaf's eighth, so the buffer drove 9 pins.

From commit c52dc48 the counts stay whole, and each register still more than 150 um from its driver
after the step gets a ``sg13g2_buf_4`` beside it on the same net (one for each group within 100 um).

Figures
-------

Sign-off's figures, run 07 against run 11; clock figures at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 07
     - Run 11
   * - Setup, func, slow
     - +0.438 ns
     - +0.231 ns
   * - Setup, shift, slow
     - +3.939 ns
     - +3.985 ns
   * - Hold, worst corner (fast)
     - +0.075 ns
     - +0.074 ns
   * - Clock insertion delay (mean)
     - 3.014 ns
     - 3.028 ns
   * - Clock skew
     - 0.701 ns
     - 0.726 ns
   * - Port-register skew
     - 0.239 ns
     - 0.238 ns
   * - Clock-pin slew, typical
     - 191.6 ps (1 pin over)
     - 157.6 ps (1 pin over)
   * - Clock power
     - 22.9 mW
     - 22.9 mW
   * - Power
     - 52.7 mW
     - 52.7 mW
   * - Wire length
     - 3.314 m
     - 3.309 m
   * - IR drop (worst rail)
     - 0.22%
     - 0.22%
   * - Stage balance (own script)
     - 0.881 ns
     - 1.109 ns

The worst setup path is again the status read from the loader's ``arrival_beat[4]`` to the register
file's ``xfer_rdata[18]`` (+0.231 ns). The worst hold endpoint at the fast corner is the loader's
``row_word[6]`` (+0.074 ns). The SRAM lead read 0.954 to 1.058 ns at slow and 0.493 to 0.535 ns at
fast (``make check-clocks``). Stage balance moved from 0.881 to 1.109 ns: the clip unit's W2 rank
read 6.700 ns, the gather's W3 5.591 ns. It stays within
the 1.2 ns limit, with little margin.

The run's checkout sat beside the lock folder this time, so the lock check compared the files and
passed.
