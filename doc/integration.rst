Naktong-RSE integration notes
=============================

The hardened block ``rse`` is the star-matched registration and stacking engine of the survey
camera processor. It is one flat macro on IHP SG13G2 with a single supply pair, two clocks and an
L-shaped outline. The pixel stream comes from the capture block across the die and enters on the
west edge, together with the register port and the test pins. The source window and record streams
come from the frame-store memory controller, which sits in the notch of the L and meets the block
on the notch's two inner edges. The function behind the ports is given in the Naktong-RSE
specification, and what is seen at the ports and registers in the Naktong-RSE interface.

Figures in these notes name the run they come from. The current release is 1.6 (commit cd0617c,
record run 42). It is release 1.5's RTL, ports, outline and pins, laid out again with an antenna
diode beside each SRAM input and each gate that an SRAM output drives, and a tie of its own beside
each constant SRAM input (see `Release 1.6`_). The port timing below is that of 1.6's views (run
42). Release 1.5 (commit 79b521e, record run 38, on run 36's build up to detailed routing) mends five faults of release 1.4's RTL at the register port, the star table's
port, the solve's write-back and the allocator, and is laid out again on an outline two rows taller
than 1.4's, so the pins and straps move (see `Release 1.5`_). Release 1.4 (commit da1fc21, release run 32, record run 31) added a 140 MHz speed
grade on one layout with release 1.3's RTL, outline and pins (see `Release 1.4`_), and 1.5 keeps
the grade. Release 1.3
(run 27, commit 4e72ec5) was a new layout of release 1.2's function with less area and power (see
`Release 1.3`_), and since its commit 4e72ec5 the abstract's pins also carry antenna figures (see
`Hand-off views`_). Release 1.2 (run 20) was a metal-only ECO of release 1.1 that gave 40 loader
flip-flops the core reset (see `Release 1.2`_), and release 1.1 kept 1.0's RTL, outline, macros
and pins and rebuilt the clock tree (see `Insertion delay`_).

Placement in the chip
---------------------

The outline is a 2:1 rectangle, ``W = 2H``, with its north-east quarter (``W/2`` by ``H/2``)
removed for the frame-store memory controller. The die, and the size in the abstract, is the
bounding rectangle ``W`` by ``H``, with the origin at its south-west corner. Release 1.5's outline
is 2,842.56 by 1,421.28 um (run 36), so the notch is 1,421.28 by 710.64 um and its inner corner
lies at (1,421.28, 710.64). The L itself covers 3.030 mm2. Releases 1.3 and 1.4 had 2,827.44 by
1,413.72 um, with the inner corner at (1,413.72, 706.86) and 2.998 mm2 in the L, and releases 1.0
to 1.2 had 2,903.04 by 1,451.52 um, with the inner corner at (1,451.52, 725.76) and 3.160 mm2.

The memory controller may abut both inner edges of the notch. Nothing of the block lies in the
notch, neither cells nor wires nor straps. Its cells stand back 11.52 um from the notch's west edge
and 11.34 um from its south edge, and its wires and pins run up to the edges. Over the rest of the
L, chip signals can cross the block only on TopMetal2, between the straps of the chip grid.

How the size is derived
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script derives the size from the synthesized netlist. It divides the cell and macro
area by the starting utilization of 53% to get the core area ``A`` and solves the core area of the
L for ``H``. The core stands back from the die edges and from the notch by ``mx = 11.52 um`` (24
sites) east and west and by ``my = 11.34 um`` (three rows) north and south. The core area of the L
is therefore

``A = 1.5*H^2 - (4*my + 2*mx)*H + 4*mx*my``.

``H`` is then rounded up to a whole number of row pairs (7.56 um), which puts the notch's south
edge on a row boundary, and ``W`` is ``2H``. Release 1.5's netlist gives the size above, with
52.57% of the L's core area of 2,933,362 um2 taken at the floorplan (run 36). It is slightly larger
than 1.4's, and the rounding then gives one row pair more. Any change to the netlist can change the
size.

Blockages and the abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the block's database the notch has no rows. A hard placement blockage covers it from the core's
notch corner (``W/2 - mx``, ``H/2 - my``) to the die's north-east corner, and routing obstructions
cover the notch itself (``W/2``, ``H/2`` to ``W``, ``H``) on every layer from Metal1 to TopMetal1.
The final DEF leaves the obstructions out, because the GDS would otherwise carry them as shapes,
so the notch is empty in the layout.

The abstract obstructs Metal1 to TopMetal1 over the L with two rectangles on each layer, one south
of ``H/2`` across the full width and one north of it west of ``W/2``. The notch is left open on
every layer, and so is TopMetal2. In the release 1.5 abstract (run 36), as in 1.2's and 1.3's, the
southern rectangle starts 10.71 um above the south edge, where the block's lowest shape lies. The
abstract's size is still the bounding rectangle, so a chip tool that checks macro overlaps by the
size alone sees the memory controller in the notch as overlapping ``rse``, and must check by
obstructions instead.

Pins
----

Signal pins are 1.0 by 0.2 um, drawn inside the outline against their edge. Pins on the two notch
edges stand 0.24 um back from the edge, which keeps them clear of the notch's obstructions in the
block's database. Within a group the pins follow the order of their names, with bus bits in
numerical order. The pixel and tile streams run from south to north and the record streams from
west to east. The lower column on the west edge runs from north to south, starting with the four
clock and reset pins.

.. list-table::
   :header-rows: 1
   :widths: 16 26 9 12 9 28

   * - Group
     - Ports
     - Clock
     - Edge
     - Layer
     - Placement
   * - Pixel stream
     - ``pix_data[15:0]``, ``pix_eof``, ``pix_sof``, ``pix_sol``, ``pix_valid``
     - ``clk``
     - West
     - Metal3
     - Centred on ``0.75*H``, 5.04 um apart (y = 1,015.56 to 1,111.32 um).
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     -
     - West
     - Metal3
     - From 40 um below ``H/2`` southward, 3.36 um apart (``clk`` at y = 670.74 um).
   * - Register port
     - ``cfg_ack``, ``cfg_addr[7:0]``, ``cfg_irq``, ``cfg_rdata[31:0]``, ``cfg_req``,
       ``cfg_wdata[31:0]``, ``cfg_we``
     - ``cfg_clk``
     - West
     - Metal3
     - South of the clocks and resets, at the same pitch.
   * - Test
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``, ``test_mode``
     -
     - West
     - Metal3
     - South of the register port, at the same pitch (``test_mode`` last, at
       y = 338.10 um).
   * - Source window stream
     - ``tile_data[63:0]``, ``tile_ready``, ``tile_valid``
     - ``clk``
     - Notch west (``x = W/2``)
     - Metal3
     - From about 21 um above ``H/2`` northward, 2.52 um apart, just above the inner corner
       (y = 732.06 to 895.86 um).
   * - Record streams
     - ``rec_in_data[79:0]``, ``rec_in_ready``, ``rec_in_valid``, ``rec_out_data[79:0]``,
       ``rec_out_ready``, ``rec_out_valid``
     - ``clk``
     - Notch south (``y = H/2``)
     - Metal2
     - From 30 um east of the bank cluster toward the east end of the edge, at an even pitch that
       is a multiple of 0.48 um. The ``rec_in`` pins come first (x = 2,197.44 to
       2,469.60 um), then the ``rec_out`` pins (x = 2,472.96 to 2,745.12 um), 3.36 um apart.

The tile pins stay on the notch's west edge just above the inner corner, where the window loader's
first registers sit. The bank cluster below the inner corner has a gap of 120.91 um between its
two upper banks, centred under the corner, which holds rows for the loader. The record pins start
30 um east of the cluster, and their pitch follows from the remaining length of the edge. The
coordinates above are the pin centres of the release 1.5 abstract and final DEF (run 36). Every
pin keeps its edge, layer and order from 1.2 and moves with the outline (`Release 1.5`_ lists the
moves from 1.4).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' periphery and array supplies
(``VDD`` and ``VDDARRAY``) are joined to ``VDD`` and their ground to ``VSS`` inside the block.

The supply pins are the block's TopMetal1 straps. They run vertically, 2.2 um wide, with ``VDD``
and ``VSS`` alternating and each net repeating every 75.6 um. West of ``W/2`` they run the full
height of the core, and east of it they stop just below the notch. The ``VSS`` straps
lie at ``x = 25.12 + 75.6k`` um and the ``VDD`` straps at ``x = 62.92 + 75.6k`` um. Release 1.5
has 38 ``VSS`` and 37 ``VDD`` straps (x up to 2,822.32 and 2,784.52 um, run 36): 19 ``VSS`` and
18 ``VDD`` straps run the full height, and 19 of each net are short. Releases 1.3 and 1.4 had 37 of
each net, one short ``VSS`` strap fewer, and 1.2 had 38 of each. Inside the block the straps feed
the Metal1 rails through via stacks, and the SRAMs through Metal5 straps that cross the SRAMs'
Metal4 supply stripes.

We draw nothing of the block on TopMetal2, not even a TopVia2. The chip grid runs on TopMetal2
(horizontal in the kit) and connects to every TopMetal1 strap of its own net that it crosses, with
TopVia2 at the crossing.

IR drop
~~~~~~~

The block is closed to a static drop of at most 3% of the supply on each rail. Drops add across
the hierarchy, so the 3% is the block's share of the chip's budget, and the chip grid from the
chip's supply down to the straps of ``rse`` takes the rest.

The sign-off check draws the power of the testbench's workload run and feeds each net where the
chip grid is taken to reach it. We assume the chip's TopMetal2 straps run east to west with one
``VDD`` and one ``VSS`` strap in every 180 um, the ``VDD`` straps at ``y = 45 + 180k`` um and the
``VSS`` straps at ``y = 135 + 180k`` um in the block's coordinates. Each crossing with a TopMetal1
strap of the same net is a feed point. A full-height strap meets eight chip straps of its net and
a short one four, which gives 220 feed points on ``VDD`` and 228 on ``VSS`` in release 1.5 (220
and 224 in 1.3 and 1.4, 228 a net in 1.2). ``make power-sources`` writes
these points from the power grid into the sign-off configuration, and ``make check-power-sources``
fails when a committed point is not on a built strap of its net. A chip grid at least this dense,
at these heights or with more crossings, gives the block's own drop or less.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Rail
     - Drop at 120 MHz (run 38)
     - Drop at 140 MHz (run 38)
     - Limit
   * - ``VDD``
     - 0.108% (1.29 mV)
     - 0.126% (1.51 mV)
     - 3%
   * - ``VSS``
     - 0.081% (0.98 mV)
     - 0.094% (1.13 mV)
     - 3%

The block drew 35.2 mW on the workload run at 120 MHz, 8.44 mW of it in the clock network, and
40.4 mW with 9.78 mW at 140 MHz (run 38). Release 1.4 drew 34.6 and 7.97 mW (run 31), 1.3 34.5 and
8.07 mW (run 25), 1.2 39.9 and 10.2 mW (run 20), and 1.0's tree 52.8 and 22.9 mW (run 12). The
140 MHz figures come from the same workload run at 7.143 ns. The analysis sees each SRAM through its
supply pins in the abstract, so the drop inside the macros is not in these figures, and for the
SRAMs they are an estimate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Clock
     - Mode
     - Period
     - Relation
   * - ``clk``
     - functional
     - 8.333 ns (120 MHz), or 7.143 ns (140 MHz) in the speed grade
     - Core clock, set by the sensor's 120 or 140 Mpixel/s readout.
   * - ``cfg_clk``
     - functional
     - 33.333 ns (30 MHz)
     - Register port clock, asynchronous to ``clk``. No phase or frequency relation is assumed.
   * - both
     - scan shift
     - 40 ns (25 MHz)
     - Both clocks shift at the same rate, with ``scan_en`` and ``test_mode`` high.

``clk`` and ``cfg_clk`` are unrelated. Every crossing between them is inside the block: the register
port's request, acknowledge and interrupt, and the core's ready level and its echo, pass two-flop
synchronizers, and each port belongs to a single clock, as the pin table shows. The timing models
hold no arc between the two clocks, so the chip may declare them asynchronous and needs no other
exception for this block.

The block is closed with a setup uncertainty of 250 ps and a hold uncertainty of 50 ps on every
clock, and with a 5% early and late derate on cells and nets. Jitter of the clocks delivered by the
chip is expected to fit within that uncertainty.

Insertion delay
~~~~~~~~~~~~~~~

The clock tree check measured these arrivals of ``clk`` at the block's registers (8,478 in these
releases), with extracted parasitics, each register's arrival taken midway between early and late.
Release 1.0's figures (run 12) are given beside 1.1's (run 16). Release 1.5's are under
`Clock latency against 1.4`_.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Mean, 1.0 / 1.1
     - Earliest, 1.0 / 1.1
     - Latest, 1.0 / 1.1
     - Skew, 1.0 / 1.1
   * - slow
     - 3.010 / 2.097 ns
     - 2.698 / 1.910 ns
     - 3.516 / 2.262 ns
     - 0.818 / 0.352 ns
   * - typical
     - 1.926 / 1.349 ns
     - 1.747 / 1.220 ns
     - 2.261 / 1.471 ns
     - 0.514 / 0.251 ns
   * - fast
     - 1.325 / 0.928 ns
     - 1.208 / 0.834 ns
     - 1.561 / 1.023 ns
     - 0.353 / 0.188 ns

The skew of ``cfg_clk`` at its 85 registers is 0.069 ns at slow in release 1.5 (run 38; 0.141 ns
in run 25 and 0.133 ns in run 16). Its insertion delay, and that of ``clk`` as the timing models
give it, are in the clock pin table under `Port timing`_.

The port budgets count from the mean arrival. A chip that times its own registers against these
budgets must deliver ``clk`` to them about that much later than to the block's ``clk`` pin, that is
2.189 ns at the slow corner and 0.969 ns at the fast one in release 1.5 (run 38). Releases 1.1
and 1.2 had about 2.1 and 0.93 ns, 1.3 had 1.98 and 0.88 ns, and 1.4 had 2.17 and 0.96 ns.

Clock latency from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip top balanced on the 1.0 views must be rebalanced for 1.1. The block's registers now clock
0.91 ns earlier at the slow corner and 0.40 ns earlier at the fast one, relative to its ``clk`` pin,
so the memory controller's and the capture block's registers must take their clock that much
earlier, or the block's pin that much later. The port budgets themselves are unchanged. Read from
the timing models of run 12 and run 16, the figures at the pins move as follows (slow / fast, in ns).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - 1.0
     - 1.1
   * - ``clk`` insertion delay, latest sink
     - 3.216 / 1.479
     - 2.225 / 1.018
   * - ``tile_ready``, clock to output, fastest pin
     - 3.342 / 1.461
     - 2.751 / 1.168
   * - ``rec_out_valid``, ``rec_out_data``, clock to output, fastest / slowest pin, slow
     - 3.054 / 3.543
     - 2.594 / 3.159
   * - ``rec_out_valid``, ``rec_out_data``, clock to output, fastest / slowest pin, fast
     - 1.381 / 1.562
     - 1.169 / 1.378
   * - ``pix_*`` input hold
     - 1.807 / 0.859
     - 1.195 / 0.531
   * - ``tile_*`` input hold
     - 1.758 / 0.848
     - 1.224 / 0.582
   * - ``rec_in_*`` input hold
     - 1.857 / 0.871
     - 0.800 / 0.409
   * - ``rec_out_ready`` input setup
     - 0.992 / 0.230
     - 2.121 / 0.693

Clock to output at the record and tile outputs comes about 0.4 to 0.6 ns sooner at slow and 0.2 to
0.3 ns sooner at fast, which the memory controller's hold must absorb if its clock is left as it
was. Input holds at the pins fall by 0.5 to 1.1 ns at slow and 0.3 to 0.5 ns at fast, so the chip's
input paths need less delay.
``rec_out_ready`` drives the record output stage's load enables through a tree of about 160 loads,
and its setup at the pin grows by 1.1 ns at slow, since the capturing registers now see their clock
0.9 ns sooner. Its 2.9 ns budget still holds (8.333 - 2.097 - 2.9 = 3.336 ns against 2.121 ns).

SRAM clock branch
~~~~~~~~~~~~~~~~~

``clk`` drives the register tree and a separate early branch, taken off the trunk's last buffer,
to the clock pins of the five SRAMs. The plan puts that branch about 1.0 ns ahead of the registers'
mean arrival at the slow corner, because the banks' clock-to-output is long and their input holds
are large. In run 38 the lead came out at 1.143 to 1.207 ns at the banks and 1.096 ns at the star
table at the slow corner, and at 0.497 to 0.520 ns and 0.504 ns at the fast one, and setup and hold
at the SRAMs passed. The branch is internal and changes nothing at the ports.

Port timing
-----------

Budgets
~~~~~~~

These are the port budgets of the specification. They count from the mean arrival of the clock at
the block's registers, as the sign-off timer defines them, and not from the clock pin. An input
budget is the time that the chip's logic may take after that clock edge to deliver the signal at
the pin. An output budget is the time left to the receiving logic after the block's output has
settled at the pin. Every minimum is 0 ns, so an input must not change before the clock edge, and
an output does not change before it except at the assertion of a reset (see `Resets`_).

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input, max
     - Output, max
   * - ``pix_*``
     - ``clk``
     - 4.2 ns
     -
   * - ``tile_valid``, ``tile_data``, ``rec_in_valid``, ``rec_in_data``, ``rec_out_ready``
     - ``clk``
     - 2.9 ns
     -
   * - ``tile_ready``, ``rec_in_ready``, ``rec_out_valid``, ``rec_out_data``
     - ``clk``
     -
     - 3.3 ns
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``,
       ``cfg_irq``
     - ``cfg_clk``
     - 16.667 ns (50%)
     - 16.667 ns (50%)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, functional mode
     - ``clk``
     - 4.167 ns (50%)
     - 4.167 ns (50%)
   * - ``scan_in[8]``, ``scan_out[8]``, functional mode
     - ``cfg_clk``
     - 16.667 ns (50%)
     - 16.667 ns (50%)
   * - Every port, scan shift
     - both
     - 20 ns (50%)
     - 20 ns (50%)

The pixel stream gets the larger input budget because the capture block sits across the die. The
tile and record streams get the smaller ones because the memory controller abuts the notch.
``scan_en`` and ``test_mode`` are held at 0 in the functional mode and at 1 in scan shift, so
neither mode times them. They change only on entering and leaving shift, under the 25 MHz test
clocks, and the flow builds and repairs their trees for an arrival within 20 ns of the ``clk`` edge.

In the block's timing every input is driven by an ``sg13g2_buf_4`` and every output is loaded with
10 fF, with a fanout limit of 8. A chip that drives a pin more weakly or loads it more heavily
should be timed on the Liberty models, which carry the pins' own capacitances and drive tables.

Every functional output comes from a flip-flop, and every functional input is registered at the
boundary except ``rec_out_ready``. That pin drives the load enables of the record output stage
through a buffer tree of about 160 loads, so its 2.9 ns must be kept. There is no combinational
path from an input to an output, and the models hold no such arc.

The reset pins are asynchronous. Inside the block every path from ``rst_n`` and ``cfg_rst_n`` is
bounded to 8.333 ns. Removal is not checked at the pins, because the release is timed at the reset
synchronizers.

Figures of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables between the two markers below are written by ``make port-timing`` from the Liberty
models and the functional constraints in the views folder, and are replaced whenever it runs.
The figures now there come from run 38 (commit 79b521e), the record run of release 1.5, and are
compared with 1.4's under `Release 1.5`_. Release 1.3's (run 25) are compared with 1.2's under
`Release 1.3`_.

.. port-timing: begin

The figures below are read from the Liberty models of run 42 (commit cd0617c), at the corners slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). Each cell gives the slow / typical
/ fast figures in ns. Setup and hold are the worst pin of the row, and clock to output is read at
the load that the block's constraints put on the pin (10 fF). The budgets are the maximum port
delays of the functional constraints written with these views. Every minimum port delay there is 0
ns. A figure that the model does not give is marked --.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 20 20

   * - Inputs
     - Clock
     - Budget, ns
     - Setup (slow / typical / fast)
     - Hold (slow / typical / fast)
   * - ``pix_eof``, ``pix_sof``, ``pix_sol``, ``pix_valid``, ``pix_data[15:0]``
     - ``clk``
     - 4.2
     - -1.086 / -0.733 / -0.531
     - 1.348 / 0.878 / 0.617
   * - ``tile_valid``, ``tile_data[63:0]``
     - ``clk``
     - 2.9
     - -0.307 / -0.296 / -0.276
     - 1.315 / 0.865 / 0.614
   * - ``rec_in_valid``, ``rec_in_data[79:0]``
     - ``clk``
     - 2.9
     - -1.048 / -0.692 / -0.501
     - 1.341 / 0.872 / 0.611
   * - ``rec_out_ready``
     - ``clk``
     - 2.9
     - 1.074 / 0.608 / 0.321
     - 1.272 / 0.842 / 0.610
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - ``cfg_clk``
     - 16.6665
     - 0.320 / 0.199 / 0.124
     - -0.105 / -0.062 / -0.043
   * - ``rst_n``
     - ``clk``
     - none, asynchronous
     - -1.781 / -1.148 / -0.794
     - -- / -- / --
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - none, asynchronous
     - -0.297 / -0.189 / -0.128
     - -- / -- / --
   * - ``scan_en``, ``test_mode``
     -
     -
     - no arc in the model
     - no arc in the model
   * - ``scan_in[7:0]``
     - ``clk``
     - 3.5715
     - -0.556 / -0.445 / -0.365
     - 1.264 / 0.902 / 0.679
   * - ``scan_in[8]``
     - ``cfg_clk``
     - 16.6665
     - -0.088 / -0.080 / -0.067
     - 0.227 / 0.157 / 0.121

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 20 20

   * - Outputs
     - Clock
     - Budget, ns
     - Clock to output, fastest pin (slow / typical / fast)
     - Clock to output, slowest pin (slow / typical / fast)
   * - ``tile_ready``
     - ``clk``
     - 3.3
     - 4.058 / 2.516 / 1.684
     - 4.347 / 2.724 / 1.795
   * - ``rec_in_ready``
     - ``clk``
     - 3.3
     - 2.689 / 1.711 / 1.171
     - 2.736 / 1.741 / 1.191
   * - ``rec_out_valid``, ``rec_out_data[79:0]``
     - ``clk``
     - 3.3
     - 2.580 / 1.652 / 1.138
     - 3.128 / 1.969 / 1.326
   * - ``cfg_ack``, ``cfg_irq``, ``cfg_rdata[31:0]``
     - ``cfg_clk``
     - 16.6665
     - 1.168 / 0.726 / 0.482
     - 1.394 / 0.863 / 0.569
   * - ``scan_out[7:0]``
     - ``clk``
     - 3.5715
     - 2.821 / 1.776 / 1.202
     - 3.766 / 2.350 / 1.549
   * - ``scan_out[8]``
     - ``cfg_clk``
     - 16.6665
     - 1.495 / 0.914 / 0.599
     - 1.544 / 0.948 / 0.616

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Clock pin
     - Capacitance, fF (slow / typical / fast)
     - Insertion delay, earliest sink (slow / typical / fast)
     - Insertion delay, latest sink (slow / typical / fast)
   * - ``clk``
     - 23.4 / 24.1 / 25.1
     - 0.957 / 0.624 / 0.439
     - 2.420 / 1.585 / 1.115
   * - ``cfg_clk``
     - 47.1 / 45.3 / 43.7
     - 0.591 / 0.372 / 0.248
     - 0.688 / 0.434 / 0.295

.. port-timing: end

The models count from the block's clock pin, with the block's own clock tree inside every arc,
while the budgets count from the mean arrival at the registers. With ``T`` the period and ``L``
the mean arrival (for ``clk`` in run 38, 2.189 ns at slow and 0.969 ns at fast), an input keeps its
budget ``B`` when its setup is at most ``T - L - B`` and its hold at most ``L``. An output keeps its
budget when its clock to output is at most ``T + L - B``. For example, the pixel inputs at the slow
corner must meet a setup of at most 8.333 - 2.189 - 4.2 = 1.944 ns, and the model gives a negative
setup there, since the block's own tree delays the capturing clock by about 2 ns.

OpenSTA writes the models with the constraints' port delays, loads and derates set aside, and the
setup and hold figures contain no clock uncertainty. The chip's own timing run adds both. The models
carry one clock-to-output arc for each output, from the late path, so the fastest-pin column is the
smallest late figure of the group and not a bound for hold at the receiver. For that bound we use
the budgets' 0 ns minimum, which keeps every output unchanged until the mean clock arrival at the
block's registers. The insertion delays of the clock pins are the earliest and the latest clock
pin that the tree reaches, without derate, so they bracket the register mean above.

The functional constraints hold ``scan_en`` and ``test_mode`` at 0, so the models carry no arc for
them. Their timing in shift is given by the shift mode's constraints (``rse_shift.sdc``).

Every figure rests on the kit's characterized SRAM models at the corner of the cells, except at the
fast corner, where the kit gives its SRAMs only at 1.32 V and -55 C (``fast_1p32V_m55C``). The fast
figures therefore combine cells at -40 C with SRAMs at -55 C. No port meets an SRAM directly, since
every port meets a flip-flop, so the SRAM models enter these figures only through the load of the
SRAM clock pins on the clock tree. No figure here rests on an abstract or typical-only SRAM model.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain. Both are active low,
may be asserted asynchronously at any time, and are released through a two-flop reset synchronizer
in their own clock. The chip can drive them from an unsynchronized source.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Reset
     - Minimum length
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
   * - ``cfg_rst_n`` alone
     - 4 ``cfg_clk`` cycles
   * - Both together
     - 4 ``cfg_clk`` cycles, both held low throughout

The lengths count cycles of a running clock, so both clocks must run while their resets are low.
After a core reset the block takes a register transfer only once a ready level has crossed to
``cfg_clk`` and back, so register transfers resume only while both clocks run. This holds also
after a reset pulse given in test mode with ``clk`` stopped. There is no required order. Either
reset may be asserted alone, also in the middle of traffic, and the two may be released in either
order. No port accepts a transfer while the logic behind it is in
reset. During a core reset ``tile_ready``, ``rec_in_ready`` and ``rec_out_valid`` are low and no
register transfer is acknowledged, and during a register port reset ``cfg_ack``, ``cfg_rdata`` and
``cfg_irq`` are low. At the assertion of its domain's reset, each of these outputs falls at once and
not at a clock edge, so logic that samples them and is not reset with the block treats that change
as asynchronous. A core reset also clears ``CTRL``, so the host sets ``WARP_EN`` again and the frame
store starts the warp frame from tile 0. What each reset does to a transfer in progress, and what
happens in the first cycle after a release, is given in the Naktong-RSE interface, section Resets.

Scan
----

Scan is full, with nine chains stitched by location after placement. Chains 0 to 7 hold the
``clk`` flip-flops and chain 8 the ``cfg_clk`` flip-flops, so no chain mixes clocks. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``, and both ends are buffered next to their pins on the
west edge. Every flip-flop shifts on the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Length (run 36)
   * - 0 to 7
     - ``clk``
     - 1,077 or 1,078 flip-flops each, 8,621 in all
   * - 8
     - ``cfg_clk``
     - 85 flip-flops

The lengths and order follow each run's stitching. At the 25 MHz shift rate one load of the longest
chain takes 1,078 cycles, or 43.12 us. Release 1.4 had 8,478 ``clk`` and 83 ``cfg_clk``
flip-flops. Chain 8 holds every ``cfg_clk`` flip-flop, and its two more in 1.5 are the register
port's ready synchronizer.

In scan shift both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` high. ``scan_en``
selects the scan input of every flip-flop and opens every clock gate through its test enable.
``test_mode`` bypasses both reset synchronizers, so the reset pins reach the flip-flops directly,
also with the clocks stopped.
The constraints cover the functional mode and scan shift. A capture cycle, with ``scan_en`` low and
``test_mode`` high, is not a mode of its own in them.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Pin
     - Functional mode
     - Scan shift
   * - ``scan_en``
     - Tied low.
     - High.
   * - ``test_mode``
     - Tied low.
     - High.
   * - ``scan_in[8:0]``
     - Tied low.
     - Chain data.
   * - ``scan_out[8:0]``
     - May be left open.
     - Chain data.
   * - ``rst_n``, ``cfg_rst_n``
     - Functional resets.
     - Held high.

SRAMs
-----

The block holds five kit SRAMs, each behind a wrapper of its own. The star table is one
``RM_IHPSG13_1P_64x64_c2_bm_bist`` and the window banks are four
``RM_IHPSG13_2P_512x32_c2_bm_bist``. None of their pins reaches a port of the block.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - SRAM pins
     - Connection
   * - ``A_DLY``, ``B_DLY``
     - Tied to 1, as the kit's datasheet requires.
   * - ``*_BIST_EN``
     - Tied to 0, which selects the functional pins.
   * - ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_ADDR``,
       ``*_BIST_DIN``, ``*_BIST_BM``
     - Tied to 0.
   * - Bank port A
     - Write only. ``A_REN`` is tied to 0, ``A_BM`` to all ones, and ``A_DOUT`` is left open.
   * - Bank port B
     - Read only. ``B_WEN``, ``B_DIN`` and ``B_BM`` are tied to 0.
   * - Star table port A
     - Read and write, with ``A_REN`` the inverse of ``A_WEN`` and the bit mask from the logic.

The SRAMs are on no scan chain and their BIST is not brought out, so the chip has no direct test
access to them. The star table can be written and read back through the register port
(``STAR_LO`` and ``STAR_HI``), and the banks can be exercised only through the tile stream and the
warp. The SRAMs' contents are undefined after power-up. The star table keeps its contents through
both resets. The window banks' contents are not kept through a core reset, and the warp loads them
again before use.

Hand-off views
--------------

The views are built by make. Both targets first run the flow from synthesis to ``make final``,
which writes the final database and its DEF (``build/rse/final.def``). A stage whose inputs have
not changed since its last run is skipped. These are release 1.5's views (run 38).

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - View
     - Target
     - File
     - How it is made
   * - Layout (GDS)
     - ``make gds``
     - ``build/rse/final.gds``
     - KLayout streams the final DEF with the kit's cell and SRAM layouts.
   * - Abstract (LEF)
     - ``make views``
     - ``build/rse/views/rse.lef``
     - OpenROAD's abstract writer covers every occupied layer, and the obstructions are then cut
       back from the notch. Each signal pin then gets its antenna figures from the routed block.
   * - Timing models (Liberty)
     - ``make views``
     - ``rse_slow.lib``, ``rse_typical.lib`` and ``rse_fast.lib`` in ``build/rse/views``
     - OpenSTA's model writer on the final database with that corner's SPEF and the functional
       constraints, one corner a session.
   * - Parasitics (SPEF)
     - ``make views``
     - ``rse_slow.spef``, ``rse_typical.spef`` and ``rse_fast.spef`` in ``build/rse/views``
     - OpenRCX with the kit's pattern rules, with the capacitance scaled for the corner.
   * - Netlists (Verilog)
     - ``make views``
     - ``rse.v`` and ``rse_physical.v`` in ``build/rse/views``
     - Written from the final database.
   * - Constraints (SDC)
     - ``make views``
     - ``rse_func.sdc``, ``rse_func_120.sdc`` and ``rse_shift.sdc`` in ``build/rse/views``
     - Each mode's constraints as OpenSTA read them on the final database, in a session of its
       own. The two functional files differ in the ``clk`` period (see `Selecting the grade`_).

The GDS needs no other layout. Its top cell is ``rse``. It contains filler cells but no metal
fill, so the chip's fill step must cover the block as well.

``rse.v`` is the routed block without filler cells and without supply connections, for gate-level
simulation. ``rse_physical.v`` has every cell and the supply connections, for a chip LVS or a
power-aware netlist. Both instantiate kit cells and the SRAM macros, so a simulation needs the
kit's cell and SRAM models.

The Liberty models and the SPEF come from the routed block, one corner at a time. With several
corners loaded in one session, the fast corner's model got the slow corner's clock to output, which
hid hold misses at the top, so each corner gets a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Corner
     - Cells
     - SRAMs
     - SPEF
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - capacitance times 1.12
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - capacitance as extracted
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - capacitance times 0.88

Each session extracts the routed database once with the kit's pattern rules for OpenRCX, which are
nominal, and writes the corner's SPEF with its capacitance unit scaled as in the table. Resistance
is left as extracted. These are the factors of sign-off's own parasitics. The kit characterizes its
SRAMs' fast corner at -55 C only, so that view is used beside the cells at -40 C. The block is
closed at the slow and fast corners, and the typical views serve typical timing only. The models
carry no power data, so the chip's power budget takes the 35.2 mW of run 38 (40.4 mW at 140 MHz)
given under `IR drop`_.

Each model is a cell ``rse`` in a library named after its corner (``rse_slow`` and so on). The
SDC's driving cells and the clock source latency are left out of the models, so every arc starts at
a pin of the block and the block's own clock tree is inside the setup, hold and clock-to-output
arcs. The clock pins carry the tree's insertion delay as clock tree path arcs. A chip timing run on
the models therefore checks the actual margins at the ports rather than the budgets.

The abstract's pins are the signal pins of the pin table and the TopMetal1 straps as ``VDD`` and
``VSS``. Its obstructions are described under `Blockages and the abstract`_.

OpenROAD's abstract writer gives the pins no antenna figures, so a chip router would check the nets
that cross the block's edge without the block's side of them. ``flow/abstract_antenna.py`` adds
them from the final database, in the form that the kit's SRAM abstracts use, on the pin's own layer
(Metal2 or Metal3). The table gives the figures of run 36.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - Pins
     - Value
   * - ``ANTENNAGATEAREA``
     - 224 inputs
     - 0.1092 to 1.4508 um2 (``clk`` and ``cfg_clk``), every cell input on the port's net
   * - ``ANTENNADIFFAREA``
     - 224 inputs
     - 2.0154 um2, the port diode (``sg13g2_antennanp``) that every input carries
   * - ``ANTENNADIFFAREA``
     - 126 outputs
     - 0.7086 or 1.4136 um2, the port buffer's output
   * - ``ANTENNAPARTIALMETALAREA``
     - all 350
     - the block's own wire on the pin's layer, at most 21.39 um2 (``tile_data[8]``)

The wire area counts each routed segment as its length plus one width, times the layer's width,
and leaves out vias and the router's small patches. Every input's diode protects the chip's wire
up to the pin. The figures came into the views after release 1.3's layout was signed off, and they
changed nothing else in the views.

Release 1.2
-----------

This section describes release 1.2 as it builds from commit 8f6adf6; the ECO's make targets
(``eco-*``) are not in later checkouts, whose RTL holds the same change.

Release 1.2 gives 40 flip-flops of the window loader the core reset (bits 0 to 4 of its start and
base positions, see the specification's window loader). It is a metal-only ECO of the 1.1 block:
every cell keeps its master and place, and 40 ``RESET_B`` pins move from their tie cells to nets
of the core reset tree. Each tie cell stays, with its output on a net of its own alone. The ECO's
views are written by ``make eco-gds eco-views`` into ``build/eco/build/rse`` with the same names
as 1.1's, and ``make views gds`` still builds 1.1's from the same checkout.

Mask layers
~~~~~~~~~~~

``make eco-compare-gds`` compares the 1.2 GDS with the rebuilt 1.1 GDS layer by layer (run 20).
Nine layers change, all of them metal or via layers: Metal1, Via1, Metal2, Via2, Metal3, Via3,
Metal4, Via4 and Metal5 (drawing). Every other layer of the block is unchanged, the front-end
layers (Activ, GatPoly, Cont, pSD, NWell and the rest), the pin and text layers, TopVia1 and
TopMetal1 among them, and nothing is drawn on TopVia2 or TopMetal2. A chip team that holds the 1.1
GDS can check its base masks against the checksums of run 18 (``runs/18_base_gds_layers.csv``),
which ``eco/compare_gds.py`` computes from a GDS. The rebuilt 1.1 GDS equals run 16's on all 34
layers.

Views
~~~~~

``make eco-compare-views`` compares the 1.2 views with 1.1's (run 20). The abstract is the same
line for line, so pins, obstructions and size do not move. The functional timing models at the
slow, typical and fast corners are the same to within 0.5 ps and 0.1 fF, since in functional mode
``rst_n`` reaches only the reset synchronizer. 1.1 delivered no shift-mode models, so both blocks'
were written for the comparison in the same way as the functional ones, with the shift
constraints. In them one arc moves:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc, shift mode
     - Corner
     - 1.1
     - 1.2
   * - ``rst_n`` rise against ``clk``, setup (recovery)
     - slow
     - 3.093 ns
     - 4.125 ns
   * - ``rst_n`` rise against ``clk``, setup (recovery)
     - fast
     - 0.999 ns
     - 1.326 ns

In test mode ``rst_n`` drives every flip-flop's reset through the synchronizer bypass, and the new
reset branches to the loader lengthen its latest path by about 1 ns at slow. Against the shift
clock's 40 ns period and the 50% input budget on ``rst_n`` the arc leaves over 15 ns. A tester
that releases ``rst_n`` with the clocks stopped, as the specification describes, is not affected.

Release 1.3
-----------

Release 1.3 rebuilds the block from 1.2's function with less area and power: shared tie cells,
mapping by unit, power recovery after the tree and clock gates on twelve register banks (the
specification's "Area and power recovery" and "Scan and clock gating"). The netlist is smaller, so
the floorplan's rule gives a smaller outline, and everything that the chip top sees of the layout
moves with it. A chip top built on 1.2's views must take these changes:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - 1.2 (run 20)
     - 1.3 (run 25)
   * - Die (``W`` by ``H``)
     - 2,903.04 by 1,451.52 um
     - 2,827.44 by 1,413.72 um
   * - Notch, inner corner
     - 1,451.52 by 725.76 um, at (1,451.52, 725.76)
     - 1,413.72 by 706.86 um, at (1,413.72, 706.86)
   * - Pixel pins, west edge
     - y = 1,038.24 to 1,134.00 um
     - y = 1,010.10 to 1,105.86 um
   * - Clock and reset pins, west edge
     - ``clk`` at y = 685.86 um
     - ``clk`` at y = 666.96 um
   * - Register port and test pins, west edge
     - down to ``test_mode`` at y = 353.22 um
     - down to ``test_mode`` at y = 334.32 um
   * - Tile pins, notch west edge
     - x = 1,451.52 um, y = 747.18 to 910.98 um, 2.52 um apart
     - x = 1,413.72 um, y = 728.28 to 892.08 um, 2.52 um apart
   * - Record pins, notch south edge
     - y = 725.76 um, x = 2,227.68 to 2,853.60 um (``rec_in`` first), 3.84 um apart
     - y = 706.86 um, x = 2,189.76 to 2,737.44 um (``rec_in`` first), 3.36 um apart
   * - TopMetal1 straps
     - 38 a net, ``VSS`` at ``x = 25.12 + 75.6k``, ``VDD`` at ``x = 62.92 + 75.6k`` um
     - 37 a net, at the same places up to x = 2,746.72 (``VSS``) and 2,784.52 um (``VDD``)
   * - IR feed points (assumed chip grid)
     - 228 a net
     - 220 on ``VDD``, 224 on ``VSS``; regenerated by ``make power-sources``
   * - Workload power (typical)
     - 39.93 mW, 10.2 mW of it in the clock network
     - 34.52 mW, 8.07 mW of it in the clock network

Pins keep their edge, layer, order and pitch rule; only the coordinates move, with the outline and
with the record pins' pitch, which follows from the shorter edge. The chip grid's straps keep their
heights (``VDD`` at ``y = 45 + 180k``, ``VSS`` at ``y = 135 + 180k`` um in the block's
coordinates), so a chip grid that fed 1.2 feeds 1.3 at the crossings above. For 1.3 the committed
points of the sign-off configuration were written by ``make power-sources`` from the 1.3 grid, and
``make check-power-sources`` failed on 1.2's 456 points, 12 of which lie on no strap of the 1.3
block.

Clock latency
~~~~~~~~~~~~~

The tree is built by the same rules as in 1.1 and 1.2, on the smaller die, with leaves that keep to
one side of a bank row, an SRAM lead aimed at 1.0 ns and, on the routed block, a buffer ahead of
the earliest branches. The registers' clock arrival relative to the ``clk`` pin (``make
check-clocks``, extracted) moves as follows, in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Mean, 1.2 / 1.3
     - Earliest, 1.2 / 1.3
     - Latest, 1.2 / 1.3
     - Skew, 1.2 / 1.3
   * - slow
     - 2.097 / 1.978
     - 1.910 / 1.799
     - 2.262 / 2.157
     - 0.352 / 0.358
   * - typical
     - 1.349 / 1.276
     - 1.220 / 1.159
     - 1.471 / 1.400
     - 0.251 / 0.241
   * - fast
     - 0.928 / 0.881
     - 0.834 / 0.796
     - 1.023 / 0.981
     - 0.188 / 0.185

Release 1.2's figures are 1.1's (run 16), which the 1.2 ECO kept within 1 ps. The port budgets
still count from the mean arrival, so a chip top balanced on 1.2's views must deliver ``clk`` to its
own registers 0.119 ns earlier than for 1.2 at the slow corner and 0.047 ns earlier at the fast
one (the block's registers now clock that much sooner after its ``clk`` pin), or deliver it to the
block's pin that much later. Run 25's timing models, against 1.2's (run 16's, which 1.2's
functional models equal), move as follows at the pins (slow / fast, in ns):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - 1.2
     - 1.3
   * - ``clk`` insertion delay, latest sink
     - 2.225 / 1.018
     - 2.124 / 0.980
   * - ``tile_ready``, clock to output, fastest pin
     - 2.751 / 1.168
     - 3.046 / 1.321
   * - ``rec_out_valid``, ``rec_out_data``, clock to output, fastest / slowest pin, slow
     - 2.594 / 3.159
     - 2.399 / 2.780
   * - ``rec_out_valid``, ``rec_out_data``, clock to output, fastest / slowest pin, fast
     - 1.169 / 1.378
     - 1.062 / 1.183
   * - ``pix_*`` input hold
     - 1.195 / 0.531
     - 1.122 / 0.516
   * - ``tile_*`` input hold
     - 1.224 / 0.582
     - 1.135 / 0.544
   * - ``rec_in_*`` input hold
     - 0.800 / 0.409
     - 1.074 / 0.494
   * - ``rec_out_ready`` input setup
     - 2.121 / 0.693
     - 1.614 / 0.553

The outputs' clock to output comes 0.1 to 0.4 ns sooner at slow, except ``tile_ready``, which comes
0.3 ns later; the memory controller's hold and setup on the record and tile streams must take
both. ``rec_in_*`` needs 0.27 ns more hold at slow, and ``rec_out_ready`` 0.5 ns less setup. Every
budget of the specification still holds, as ``signoff``'s ``sdc`` and ``slack`` checks show.

Spare cells
~~~~~~~~~~~

The block carries no spare cells: the requirements have every cell serve the function. A later
change that needs a gate is therefore a base-layer ECO, with every other cell kept in place as the
1.2 ECO did, and the chip takes new masks for every layer that it changes.

Release 1.4
-----------

Release 1.4 adds a 140 MHz speed grade. The block is one layout, closed at a core period of
7.143 ns, and it is signed off at 8.333 ns against the specification and at 7.143 ns as the grade.
A chip top that runs the core at 120 MHz and one that runs it at 140 MHz take the same views. The
RTL, the ports, the outline, the pins, the supply straps and the IR feed points are release 1.3's,
and so are the latencies in cycles: the warp-and-stack pipeline still answers 11 cycles after
coordinate issue at most, so the frame store's fetch-ahead does not change.

Selecting the grade
~~~~~~~~~~~~~~~~~~~

The grade is selected by the clock that the chip delivers to ``clk`` and by the constraints that
it times the block with. The views hold both: ``rse_func.sdc`` has ``clk`` at 7.143 ns and
``rse_func_120.sdc`` at 8.333 ns, with the same port budgets, uncertainty, derate and exceptions.
In the source constraints, ``constraints/rse_func.sdc`` reads the period from the environment
variable ``CORE_PERIOD`` and takes 8.333 ns when it is not set. The Liberty models, the abstract,
the netlists and the parasitics are the same for both grades. The register port stays at 30 MHz
and scan shift at 25 MHz, and the bounds on the register port crossings and the resets stay at
8.333 ns in both.

Port timing at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are in nanoseconds and do not follow the period, so the grade only takes room
from the chip's side of each path. The table gives the room that is left at each port once the
budget and the model's own figure are taken from the period, counted from the registers' mean
clock arrival as the budgets are (run 38: 2.189 ns at slow and 0.969 ns at fast). For an input it
is ``T - mean - budget - setup``, and for an output ``T + mean - budget - clock to output`` at the
slowest pin. The figures of the models are under `Figures of the timing models`_. Holds do not
depend on the period and are as listed there.

.. list-table::
   :header-rows: 1
   :widths: 36 10 27 27

   * - Ports
     - Budget, ns
     - Room at 120 MHz, ns (slow / fast)
     - Room at 140 MHz, ns (slow / fast)
   * - ``pix_*`` inputs
     - 4.2
     - 3.011 / 3.680
     - 1.821 / 2.490
   * - ``tile_valid``, ``tile_data`` inputs
     - 2.9
     - 3.583 / 4.747
     - 2.393 / 3.557
   * - ``rec_in_valid``, ``rec_in_data`` inputs
     - 2.9
     - 4.278 / 4.961
     - 3.088 / 3.771
   * - ``rec_out_ready`` input
     - 2.9
     - 2.326 / 4.204
     - 1.136 / 3.014
   * - ``tile_ready`` output
     - 3.3
     - 2.587 / 4.119
     - 1.397 / 2.929
   * - ``rec_in_ready`` output
     - 3.3
     - 4.480 / 4.809
     - 3.290 / 3.619
   * - ``rec_out_valid``, ``rec_out_data`` outputs
     - 3.3
     - 4.099 / 4.676
     - 2.909 / 3.486

``rec_out_ready``, which drives the output stage's load enables, keeps the least room at 140 MHz,
about 1.1 ns at slow, followed by ``tile_ready`` at about 1.4 ns. Every budget of the specification
holds at both grades, as the ``sdc`` and ``slack`` checks of both configurations show (run 38).

Clock latency against 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage aims the SRAM branch at a longer lead for the banks' read at 140 MHz (1.107 to
1.111 ns at slow against 1.3's 0.873 to 0.948 ns), which puts more delay at the register tree's
root. The registers' clock arrival relative to the ``clk`` pin (``make check-clocks``, extracted,
run 31) moves as follows, in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Mean, 1.3 / 1.4
     - Earliest, 1.3 / 1.4
     - Latest, 1.3 / 1.4
     - Skew, 1.3 / 1.4
   * - slow
     - 1.978 / 2.174
     - 1.799 / 1.986
     - 2.157 / 2.345
     - 0.358 / 0.358
   * - typical
     - 1.276 / 1.395
     - 1.159 / 1.270
     - 1.400 / 1.522
     - 0.241 / 0.252
   * - fast
     - 0.881 / 0.959
     - 0.796 / 0.870
     - 0.981 / 1.061
     - 0.185 / 0.191

A chip top balanced on 1.3's views must deliver ``clk`` to its own registers 0.196 ns later at
the slow corner and 0.078 ns later at the fast one than for 1.3, or the block's pin that much
earlier. The 1.4 models' ``clk`` insertion delay at the latest sink was 2.311 ns at slow and
1.058 ns at fast (1.3: 2.124 and 0.980 ns).

Release 1.5
-----------

Release 1.5 mends five faults of release 1.4's RTL, each shown by a failing test, and three more
that a review of the change found (the specification's "RTL freeze" and the design review's
"After release 1.4"). The changes lie in the register port, the star table's port, the solve's
write-back and the allocator. The ports, their budgets, the register map and both grades are
1.4's, and the views keep their names. The mended netlist is slightly larger, so the floorplan's
rule gives one row pair more, and the block is laid out again on the taller outline. A chip top
built on 1.4's views must take these changes:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - 1.4 (run 31)
     - 1.5 (runs 36 and 38)
   * - Die (``W`` by ``H``)
     - 2,827.44 by 1,413.72 um
     - 2,842.56 by 1,421.28 um
   * - Notch, inner corner
     - 1,413.72 by 706.86 um, at (1,413.72, 706.86)
     - 1,421.28 by 710.64 um, at (1,421.28, 710.64)
   * - Pixel pins, west edge
     - y = 1,010.10 to 1,105.86 um
     - y = 1,015.56 to 1,111.32 um
   * - Clock and reset pins, west edge
     - ``clk`` at y = 666.96 um
     - ``clk`` at y = 670.74 um
   * - Register port and test pins, west edge
     - down to ``test_mode`` at y = 334.32 um
     - down to ``test_mode`` at y = 338.10 um
   * - Tile pins, notch west edge
     - x = 1,413.72 um, y = 728.28 to 892.08 um
     - x = 1,421.28 um, y = 732.06 to 895.86 um
   * - Record pins, notch south edge
     - y = 706.86 um, x = 2,189.76 to 2,737.44 um
     - y = 710.64 um, x = 2,197.44 to 2,745.12 um
   * - TopMetal1 straps
     - 37 a net, up to x = 2,746.72 (``VSS``) and 2,784.52 um (``VDD``)
     - 38 ``VSS`` and 37 ``VDD``, up to x = 2,822.32 (``VSS``) and 2,784.52 um (``VDD``)
   * - IR feed points (assumed chip grid)
     - 220 on ``VDD``, 224 on ``VSS``
     - 220 on ``VDD``, 228 on ``VSS``
   * - Workload power at 120 / 140 MHz
     - 34.6 / 39.7 mW, 7.97 / 9.23 mW of it in the clock network
     - 35.2 / 40.4 mW, 8.44 / 9.78 mW of it in the clock network

Every pin keeps its edge, layer, order and pitch, and moves with the outline. The record pins keep
their pitch of 3.36 um, so they move 7.68 um east and 3.78 um north. The straps keep their places,
and the one strap that the wider die adds is a short ``VSS`` strap at x = 2,822.32 um. The chip
grid's straps keep their heights, so a chip grid that fed 1.4 feeds 1.5 at the same crossings and
at the four on that strap. The committed points are written by ``make power-sources`` from 1.5's
grid, and ``make check-power-sources`` passes on run 36's final database with every crossed strap
fed.

Register port and star table across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol at the register port is 1.4's, but its outcomes across a core reset are now fixed
(the Naktong-RSE interface, sections Register port and Resets):

- A transfer whose acknowledge had already entered the port's synchronizer when ``rst_n`` falls
  completes with the data read before the reset and is not performed again. In 1.4 the port held
  its request until ``cfg_req`` fell, so a write of ``CTRL``, ``CLIP_K2`` or ``COEF`` acknowledged
  just before a core reset was performed again after it.
- After a core reset the core takes register requests only once its ready level has crossed to
  ``cfg_clk`` and back. The first transfer after the release is acknowledged at most 13
  ``cfg_clk`` cycles after it, and only while both clocks run.
- ``cfg_ack`` rises at most 8 ``cfg_clk`` cycles after ``cfg_req``, or 30 for a star table entry,
  and falls at most 3 cycles after ``cfg_req`` falls. A register write to an entry that the
  solve's write-back holds waits for up to 18 ``clk`` cycles. The worst figures in run 38's bench
  at 120 MHz are 8 cycles to the rise for a register and 22 for a star table entry, 2 to the fall,
  and 9 from a core reset's release.

The star table keeps its contents through both resets, also when a core reset meets a masked write
of the write-back or a waiting host write. The table port's registers take the core reset through
a synchronizer of their own, so the macro's pins move only after ``clk`` edges, and in test mode a
reset pulse with ``clk`` stopped clears them directly. The window banks' contents are not kept
through a core reset, and the warp loads them again before use. None of this changes the pins or
the protocol, so the chip top needs no change for it.

Clock latency against 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is rebuilt on the taller die. The registers' clock arrival relative to the ``clk`` pin
(extracted, run 38) moves as follows, in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Mean, 1.4 / 1.5
     - Earliest, 1.4 / 1.5
     - Latest, 1.4 / 1.5
     - Skew, 1.4 / 1.5
   * - slow
     - 2.174 / 2.189
     - 1.986 / 2.087
     - 2.345 / 2.452
     - 0.358 / 0.364
   * - typical
     - 1.395 / 1.407
     - 1.270 / 1.333
     - 1.522 / 1.591
     - 0.252 / 0.259
   * - fast
     - 0.959 / 0.969
     - 0.870 / 0.904
     - 1.061 / 1.108
     - 0.191 / 0.204

The mean arrival moves by 15 ps at slow and 10 ps at fast, so a chip top balanced on 1.4's views
has that much less hold margin into the block at the fast corner, and that much more setup margin. The models' figures at the pins move as follows (slow / fast, in ns):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - 1.4
     - 1.5
   * - ``clk`` insertion delay, latest sink
     - 2.311 / 1.058
     - 2.413 / 1.101
   * - ``tile_ready``, clock to output, slowest pin
     - 3.154 / 1.324
     - 4.635 / 1.883
   * - ``rec_out_valid``, ``rec_out_data``, clock to output, fastest / slowest pin, slow
     - 2.592 / 3.104
     - 2.578 / 3.123
   * - ``rec_out_valid``, ``rec_out_data``, clock to output, fastest / slowest pin, fast
     - 1.131 / 1.301
     - 1.136 / 1.314
   * - ``pix_*`` input hold
     - 1.245 / 0.582
     - 1.244 / 0.570
   * - ``tile_*`` input hold
     - 1.247 / 0.580
     - 1.305 / 0.618
   * - ``rec_in_*`` input hold
     - 1.255 / 0.564
     - 1.327 / 0.607
   * - ``rec_out_ready`` input setup
     - 1.073 / 0.317
     - 0.926 / 0.264

``tile_ready`` comes 1.08 ns later at slow and 0.42 ns later at fast, which takes the same amount
from the memory controller's room on that pin (2.958 ns at slow at 120 MHz and 1.768 ns at 140 MHz,
see `Port timing at both grades`_). The input holds on the tile and record streams grow by up to
0.07 ns at slow and 0.04 ns at fast. The other figures move by less than 0.04 ns, except
``rec_out_ready``, whose setup falls by 0.15 ns at slow.

Latencies in cycles
~~~~~~~~~~~~~~~~~~~

The latencies in cycles are 1.4's, so the frame store's fetch-ahead and the host's solve timing
need no change. In run 38's bench the warp-and-stack pipeline answers 9 to 11 cycles after
coordinate issue at both grades, as in 1.4. The solve cases that 1.4's bench measured take the same
cycles, at most 1,106 at 120 MHz and 1,108 at 140 MHz (``solve_r4``). The bench of 1.5 adds a
solve-time test (``writeback_coef``, in the ``writeback_conflicts`` run) on two frames of 32 lines
of 80 pixels at the minimum line period, 2,100 cycles apart, with 64 ``VALID`` entries, 12 of them
``ACTIVE``. In the longer of the two, ``cfg_irq`` rises 1,250 cycles after the last pixel at
120 MHz and 1,251 at 140 MHz, within the specification's 2,000 cycles. The figure is measured on
those frames only and is not a bound for other frames.

Release 1.6
-----------

Release 1.6 keeps release 1.5's RTL, ports, budgets, register map, grades, outline, pins, straps
and IR feed points, and the views keep their names. What a chip top sees change:

- The SRAM abstracts give each pin's gate area but not the macro's own wire up to that gate, so
  the router's antenna check passed a bank address net that the kit's antenna deck, read on the
  GDS with the macros' metal and gates and a diode or driver counted only from the metal that
  joins it, marks at 220 on Metal2 against 200. Release 1.6 places an ``sg13g2_antennanp``
  beside each SRAM input and each gate that an SRAM output drives (575 in run 42), and a tie of
  its own beside each constant SRAM input (738). Under that reading run 42's GDS has no marker.
  The block's own pins keep the antenna figures of `Hand-off views`_.
- The cell area grows from 1,122,130 to 1,130,190 um2 (run 38 to run 42). The workload power is
  35.22 mW at 120 MHz and 40.36 mW at 140 MHz, 8.42 and 9.76 mW of it in the clock network, and
  the worse rail drops 0.103% and 0.120% at the committed feed points.
- The port timing above is run 42's. Against run 38's, at slow: ``tile_ready``'s clock to output
  comes 0.29 ns sooner (4.347 against 4.635 ns at its slowest pin), ``scan_out[7:0]``'s 0.13 ns
  later (3.766 ns), ``scan_in[7:0]``'s setup and hold fall from -0.796 to -0.556 ns and from
  1.354 to 1.264 ns, and ``rec_out_ready``'s setup grows from 0.918 to 1.074 ns. Every other time
  in the tables moves by at most 0.06 ns, and ``cfg_clk``'s pin capacitance falls from 47.6 to
  47.1 fF at slow. Sign-off timed every port against the constraints' budgets at both grades and
  passed (run 42).
- ``clk``'s mean register insertion delay is 2.192 ns at slow (run 38: 2.189 ns), 0.975 ns at
  fast, and its port registers lie within 0.169 ns of that mean at slow. The SRAM clock pins lead
  the registers' mean by 1.110 to 1.164 ns (banks) and 1.069 ns (star table) at slow.

State of closure
----------------

The budgets and limits in these notes are what the block is closed to. Run 42 built release 1.6
at commit cd0617c and ran both sign-off configurations with the record bars, at 120 MHz against
the specification and at 140 MHz as the grade: both gave SIGNOFF PASS, with DRC (the kit's deck
with its extra rules) and LVS clean, every project script passed, and the stricter antenna reading
of its GDS found no marker. Run 36 built release 1.5
from a clean checkout and an empty build folder, and run 38 ran the ECO again on its routed
database at commit 79b521e, with a buffer beside each clock gate whose clock pin slewed too slowly,
and built release 1.5's views, which build from commit 79b521e; run 38 gave SIGNOFF PASS in both
configurations with every script passing. The README gives which targets are met and what is open.
Release 1.4's views build
from commit da1fc21, whose release run (run 32) gave SIGNOFF PASS in both configurations with every
script passing. Release 1.3's views build from commit 4e72ec5 and release 1.2's from commit
8f6adf6.
