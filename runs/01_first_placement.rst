Run 01: first synthesis and placement at full size
==================================================

Built from commit d492527 with ``make detail_route`` at eight threads in a clean checkout. The run
was stopped during the clock tree stage, because its functional constraints still timed the scan
enable against the core clock (see below). Synthesis, floorplan, scan replacement, power grid,
global placement, scan stitching and detailed placement completed.

Synthesis
---------

The first synthesis counted the cells of each unit, buffers and ties aside (``synth_cells.txt``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Macros
   * - Warp and stack
     - 32,139
     - 3,466
     - 4
   * - Solve
     - 17,899
     - 2,275
     - 0
   * - Centroid, six slots
     - 12,178
     - 2,401
     - 1
   * - Register file
     - 1,811
     - 334
     - 0
   * - Register port and reset synchronizers
     - 114
     - 85
     - 0
   * - Total
     - 64,141
     - 8,561
     - 5

The plan estimated 31,000 cells. The exact wide arithmetic of the clip test and of the
interpolation takes about 14,000 cells of the warp and stack unit, and the solve keeps a running
and a held copy of its twelve sums. Each window slot costs about 1,300 cells, so even six slots
leave the total far above the estimate, and ``SLOTS`` is set to 6 as the value nearest 31,000. The
total is 3.5% above the 62,000 cells that the limits file sets as the planned size and calls
the ceiling. Sign-off's size check allows 1.5 times that figure, so it passes, but the count is
listed as open. There are also 8,287 tie cells, nearly all on the
reset pins of flip-flops that have no reset, since every flip-flop of the library has one.

Synthesis timing with no wires, the nets buffered by gain: worst slack +0.846 ns, on the bank read
data into its capture register. Stage balance (``scripts/stage_balance.tcl``) gives a spread of
0.609 ns over the eight ranks, and the largest register fanout in the pipeline is 21 loads.

Floorplan and placement
-----------------------

.. image:: img/run01_place.png

The floorplan script sized the outline from the netlist at 53% utilization of cells and macros
over the L: a die of 2,903.04 by 1,451.52 um, an L-shaped core of 3.062 mm2, and 52.68% at the
floorplan. H/2 is 725.76 um, so the channel between the bank rows is 263.54 um, well above the
140 um that the plan needed. ``scripts/check_floorplan.tcl`` passed every check (macro places and
orientations, halos, pin sides, notch blockages, layers, scan flip-flops). Global placement took
about 3 minutes and detailed placement 1 minute. The scan chains were stitched by location, eight
chains of 1,059 or 1,060 flip-flops in ``clk`` and one of 83 in ``cfg_clk``.

The detailed placement report showed a worst slack of -3.38 ns and a total of -6,777 ns:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_warp_stack.u_clip.w2_record[37]$_DFF_P_
        4.17    4.17 ^ input external delay
       ...
       11.02 ^ u_warp_stack.u_clip.w2_record[37]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
       -3.38   slack (VIOLATED)

The functional constraints left ``scan_en`` and ``test_mode`` free with half a core period of input
delay, so the tree of 8,500 scan enable pins was timed at 120 MHz. The enable never switches at
speed, so commit e4fd62a holds both test controls at 0 by case analysis in the functional mode (and
at 1 in the shift mode, as before). We stopped the run and read the placed database again with the
new constraints (``scripts/mode_timing.tcl``, placement parasitics, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
   * - func
     - slow
     - -0.103
     - -0.17
   * - func
     - fast
     - +3.144
     - 0
   * - shift
     - slow
     - +5.258
     - 0
   * - shift
     - fast
     - +6.914
     - 0

This is within the 5% bar (-0.42 ns) before any timing repair. The worst path is in the walker's
line accumulator, and the next in the clip test's keep decision.

Stage balance on the placed database rose to a spread of 1.204 ns, just over the 1.2 ns limit:
W1 (walker accumulators, 7.757 ns) and W7 (keep decision, 7.787 ns) against W5 (6.583 ns). Both
long ranks are the ones with negative slack above, so the timing repair after the clock tree works
on exactly these paths. The largest register fanout after placement is 22 loads.

Not checked in this run: hold (no tree), routing, IR drop, any sign-off check beyond the early run.
