Run 27: release 1.3 with antenna figures in the abstract
========================================================

OpenROAD's abstract writer gives a block's pins no antenna figures, so a chip router that reads
release 1.3's ``rse.lef`` would check each net across the block's edge without the block's side of
it: no gate area behind an input, no port diode and no driver diffusion. Commit 4e72ec5 adds
``flow/abstract_antenna.py`` to the views stage. It reads the final database and writes, after
each signal pin's ``USE`` line, the gate area of every cell input on the port's net, the diffusion
on it (the port diode of each input, the port buffer of each output) and the block's own wire on
the pin's layer, in the form of the kit's SRAM abstracts. The stage now also fails when one of its
sessions fails, where before only the last session's exit counted.

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` then ran from a clean checkout of commit 4e72ec5
and an empty build folder, in one pass, to its verdict, with an empty pending list. The layout is
that of runs 25 and 26 (``img/run25_final.png``): the final DEF equals run 26's byte for byte, and
so do the three Liberty models and the netlist. Only ``rse.lef`` gained its antenna lines.

Verdict
-------

::

    abstract_antenna: 350 pins, input gate area up to 1.4508 um2, block metal on the pin layer up to 45.22 um2
    PASS  antenna      1 of 1 items passed, 63 s
    PASS  slack        39 of 39 items passed, 114 s
    PASS  lvs          11 of 11 items passed, 577 s
    PASS  drc          3 of 3 items passed, 596 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: the configuration and every script passed

The record check compared the run's figures with ``runs/signoff.csv`` (run 25's), and every one
matched: cell area 1,097,634 um2, workload power 34.52 mW (8.07 mW in the clock network), setup
+0.503 ns at slow, hold +0.063 ns at fast. Every project script passed with run 26's figures
(stage balance 0.414, 0.858 and 0.507 ns, ties at most 8 pins and within 25.4 um of their pins'
centre, register skew 0.358 ns, SRAM lead 0.873 to 0.948 ns, every feed point on its strap). The
run took 1 h 37 min. Not run here: the kit's extra DRC rules, which the release bars leave out on a
block of this size (run 25 ran them and passed).

Antenna figures
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Pins
     - Value
   * - ``ANTENNAGATEAREA``
     - 224 inputs
     - 0.1092 to 1.4508 um2 (``cfg_clk``)
   * - ``ANTENNADIFFAREA``
     - 224 inputs
     - 2.0154 um2, the port diode
   * - ``ANTENNADIFFAREA``
     - 126 outputs
     - 0.7086 um2 (89 pins) or 1.4136 um2 (37 pins)
   * - ``ANTENNAPARTIALMETALAREA``
     - 350
     - at most 45.22 um2 (``tile_valid``, Metal3)

The script stops when an input reaches no gate, an output has no driver, a port has no pin in the
abstract or the abstract already carries antenna lines. It was run once on an abstract from which
the pin ``cfg_addr[1]`` had been removed, and stopped with
``abstract_antenna: 1 ports have no signal pin in build/rse/views/rse.lef, first cfg_addr[1]``.
OpenROAD read the annotated abstract with the kit's technology LEF, and the pin ``cfg_addr[0]``
had its antenna model.

Stricter antenna reading of the GDS
-----------------------------------

The kit's antenna deck exempts a net as soon as any diffusion joins it, even where only a higher
metal makes the join, so it passes a gate that sees a long lower wire before its driver is
connected. Run 26's GDS was read once with a copy of the deck that counts a diode only on the
layers already joined (KLayout, 16 minutes, outside the flow). It marks one net,
``u_warp_stack.u_loader.boundary_data[54]``, at the two gate contacts of the hold buffer
``hold12929``::

    Ant.b_Metal2  m1_ratio 3.87  m2_ratio 197.20  sum_m1_m2 201.07  has_diode 0

Rule Ant.b limits the cumulative metal area from Metal1 up, over the gate area, to 200 on a net
without a diode. This net reads 201.1 at Metal2, where the stricter reading does not yet count its
driver's diffusion. Sign-off's antenna check and the kit's own deck pass it. The net is left as routed and listed in the
README.
