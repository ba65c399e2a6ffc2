Run 12: SIGNOFF PASS
====================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from an empty build folder at commit c52dc48,
in one pass, to its verdict, with an empty pending list. It differs from run 11 only in the clock
tree stage: each register still more than 150 um from its driver after the leaf moves gets a
``sg13g2_buf_4`` beside it on the same net, and a leaf's load count no longer drops for a register
that may stay::

    cts: 163 registers on inner nets of the tree or far from their leaf, 113 moved to a leaf net
    cts: 38 buffers beside registers left far from their driver
    clock branches: 8561 registers, each on the branch it had before the tree
    eco round 2 slow: worst setup slack 0.049 ns

On the tree stage's database the largest clock net load is 8, and no register lies more than
150 um from its driver (run 11: 1,133 um).

.. image:: img/run12_final.png
   :width: 100%

Verdict
-------

::

    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1895 s
    SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: the command and every script passed

The project's scripts all passed: four-state run, scan flush of the nine chains, floorplan, stage
balance 0.910 ns against 1.2 ns, fanout 22 loads against 24, clock tree.

Figures
-------

Sign-off's figures, run 11 against run 12; clock figures at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 11
     - Run 12
   * - Setup, func, slow
     - +0.231 ns
     - +0.227 ns
   * - Setup, shift, slow
     - +3.985 ns
     - +3.952 ns
   * - Hold, worst corner (fast)
     - +0.074 ns
     - +0.076 ns
   * - Clock insertion delay (mean)
     - 3.028 ns
     - 3.011 ns
   * - Clock skew
     - 0.726 ns
     - 0.817 ns
   * - Port-register skew
     - 0.238 ns
     - 0.167 ns
   * - Clock-pin slew, typical
     - 157.6 ps (1 pin over)
     - within 150 ps at every pin
   * - Largest clock net load
     - 9
     - 8
   * - Clock power
     - 22.9 mW
     - 22.9 mW
   * - Power
     - 52.7 mW
     - 52.8 mW
   * - IR drop (worst rail)
     - 0.22%
     - 0.22%
   * - Stage balance (own script)
     - 1.109 ns
     - 0.910 ns

The worst setup path is the status read from the loader's ``arrival_beat[4]`` to the register
file's ``xfer_rdata[2]`` (+0.227 ns); the worst hold endpoint at the fast corner is the loader's
``row_word[6]`` (+0.076 ns). The SRAM lead read 0.944 to 1.044 ns at slow and 0.486 to 0.528 ns at
fast (``make check-clocks``). The 38 buffers put one more stage ahead of their registers, which
raised the clock skew from 0.726 to 0.817 ns; skew has no limit of its own, and setup and hold
pass in both modes at every corner.
