Naktong-RSE integration notes
=============================

The hardened block ``rse`` is the star-matched registration and stacking engine of the survey
camera processor. It is one flat macro on IHP SG13G2 with a single supply pair, two clocks and an
L-shaped outline. The pixel stream comes from the capture block across the die. The source window
and record streams come from the frame-store memory controller, which sits in the notch of the L.
The function behind the ports is given in the Naktong-RSE specification, and what is seen at the
ports and registers in the Naktong-RSE interface.

Hand-off views
--------------

The views are built by make. Both targets first run the flow from synthesis to ``make final``,
which writes the final database and its DEF (``build/rse/final.def``). A stage whose inputs have
not changed since its last run is skipped.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - View
     - Target
     - File
   * - Layout (GDS)
     - ``make gds``
     - ``build/rse/final.gds``
   * - Abstract (LEF)
     - ``make views``
     - ``build/rse/views/rse.lef``
   * - Timing models (Liberty)
     - ``make views``
     - ``build/rse/views/rse_slow.lib``, ``rse_typical.lib`` and ``rse_fast.lib``
   * - Netlist (Verilog)
     - ``make views``
     - ``build/rse/views/rse.v``
   * - Parasitics (SPEF)
     - ``make views``
     - ``build/rse/views/rse_slow.spef``, ``rse_typical.spef`` and ``rse_fast.spef``
   * - Constraints (SDC)
     - ``make views``
     - ``build/rse/views/rse_func.sdc``

The GDS is streamed from the final DEF together with the kit's standard cell and SRAM layouts, so
it needs no other layout. Its top cell is ``rse``. It contains filler cells but no metal
fill, so the chip's fill step must cover the block as well.

The netlist is the routed block without filler cells and without supply connections. It
instantiates kit cells and the SRAM macros ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (one) and
``RM_IHPSG13_2P_512x32_c2_bm_bist`` (four), so a gate-level simulation needs the kit's cell and
SRAM models.

The SDC is the functional mode as the timer read it on the final database. The scan shift
constraints are ``constraints/rse_shift.sdc`` in the repository. The Liberty models and the SPEF
come from the routed block, one corner at a time.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Cells
     - SRAMs
     - Extraction rules
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - maximum
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - minimum

The kit characterizes its SRAMs' fast corner at -55 C, so that is the view used beside the cells
at -40 C. The block is closed at the slow and fast corners. The typical model serves chip power and
typical timing only.

Each model is a cell ``rse`` in a library named after its corner (``rse_slow`` and so on). The
SDC's driving cells and the clock source latency are left out of the models, so every arc starts at
a pin of the block and the block's own clock tree is inside the setup, hold and clock-to-output
arcs. A chip timing run on the models therefore checks the actual margins at the ports rather than
the budgets below.

Outline
-------

The outline is an L. It is a 2:1 rectangle, ``W = 2H``, with its north-east quarter (``W/2`` by
``H/2``) removed for the frame-store memory controller. The die, and the size in the abstract, is
the bounding rectangle ``W`` by ``H``, with the origin at its south-west corner.

The floorplan script derives the size from the synthesized netlist. It divides the cell and macro
area by the starting utilization of 53% to get the core area ``A`` and solves the core area of the L
for ``H``. The core stands back from the die edges and from the notch by ``mx = 11.52 um`` (24
sites) east and west and by ``my = 11.34 um`` (three rows) north and south. The core area of the L
is therefore

``A = 1.5*H^2 - (4*my + 2*mx)*H + 4*mx*my``.

``H`` is then rounded up to a whole number of row pairs (7.56 um), which puts the notch's south edge
on a row boundary, and ``W`` is ``2H``. For example, 1.61 mm2 of cells and macros gives
``H = 1,451.52 um`` and a die of 2,903.04 by 1,451.52 um. The size follows every synthesis, so the
figures of a given run (die, core area and utilization) are in the run records in ``runs/``.

Blockages over the notch
~~~~~~~~~~~~~~~~~~~~~~~~

In the block's database the notch has no rows. A hard placement blockage covers it from the core's
notch corner (``W/2 - mx``, ``H/2 - my``) to the die's north-east corner, and routing obstructions
cover the notch itself (``W/2``, ``H/2`` to ``W``, ``H``) on every layer from Metal1 to TopMetal1.
No cell, wire or strap of the block lies in the notch. The final DEF leaves the obstructions out,
because the GDS would otherwise carry them as shapes, so the notch is empty in the layout.

The abstract is written with every occupied layer covered outside the notch. Its obstructions on
Metal1 to TopMetal1 cover the L: one rectangle south of ``H/2`` across the full width and one north
of it west of ``W/2``, on each layer; the notch is left open on every layer, and so is TopMetal2.
The abstract's size is still the bounding rectangle ``W`` by ``H``, so a chip tool that checks
macro overlaps by the size alone sees the memory controller in the notch as overlapping ``rse``,
and must check by obstructions instead. Elsewhere chip signals can cross the block only on
TopMetal2, between the straps of the chip grid.

Pins
----

Signal pins are 1.0 by 0.2 um, drawn inside the outline against their edge. Pins on the two notch
edges stand 0.24 um back from the edge, which keeps them clear of the notch's obstructions in the
block's database. Within a group the pins follow the order of their names. The pixel and tile
streams run from south to north and the record streams from west to east. The lower column on the
west edge runs from north to south, starting with the four clock and reset pins.

.. list-table::
   :header-rows: 1
   :widths: 17 25 10 14 10 24

   * - Group
     - Ports
     - Clock
     - Edge
     - Layer
     - Placement
   * - Pixel stream
     - ``pix_valid``, ``pix_data[15:0]``, ``pix_sof``, ``pix_sol``, ``pix_eof``
     - ``clk``
     - West
     - Metal3
     - Centred on the north-west quarter's west edge (at ``0.75*H``), 5.04 um apart.
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     -
     - West
     - Metal3
     - From 40 um below ``H/2`` southward, 3.36 um apart.
   * - Register port
     - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``,
       ``cfg_rdata[31:0]``, ``cfg_irq``
     - ``cfg_clk``
     - West
     - Metal3
     - South of the clocks and resets, at the same pitch.
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     -
     - West
     - Metal3
     - South of the register port, at the same pitch.
   * - Source window stream
     - ``tile_valid``, ``tile_ready``, ``tile_data[63:0]``
     - ``clk``
     - Notch west (``x = W/2``)
     - Metal3
     - From about 21 um above ``H/2`` northward, 2.52 um apart, near the inner corner.
   * - Record streams
     - ``rec_in_valid``, ``rec_in_ready``, ``rec_in_data[79:0]``, ``rec_out_valid``,
       ``rec_out_ready``, ``rec_out_data[79:0]``
     - ``clk``
     - Notch south (``y = H/2``)
     - Metal2
     - From 30 um east of the bank cluster toward the east end of the edge, at an even pitch that
       is a multiple of 0.48 um. The ``rec_in`` pins come first.

The exact coordinates of a run are in its abstract.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' periphery and array supplies are
joined to ``VDD`` and their ground to ``VSS`` inside the block.

The supply pins are the block's TopMetal1 straps. They run vertically, 2.2 um wide, with ``VDD``
and ``VSS`` alternating and each net repeating every 75.6 um. West of ``W/2`` they run the full
height of the core, and east of it they stop below the notch. Inside the block they feed the Metal1
rails through via stacks, and the SRAMs through Metal5 straps that cross the SRAMs' Metal4 supply
stripes.

We draw nothing of the block on TopMetal2, not even a TopVia2. The chip grid runs on TopMetal2
(horizontal in the kit) and connects to every TopMetal1 strap of its own net that it crosses, with
TopVia2 at the crossing.

IR drop
~~~~~~~

The block is closed to a static drop of at most 3% of the supply on each rail. The sign-off check
draws the power of the testbench's workload run and feeds each net at points where the chip grid
is taken to reach it: the chip's TopMetal2 straps are assumed to run east to west with one ``VDD``
and one ``VSS`` strap in every 180 um, the ``VDD`` straps at ``y = 45 + 180k`` um and the ``VSS``
straps at ``y = 135 + 180k`` um in the block's coordinates, and each crossing with a TopMetal1
strap of the same net is a feed point. ``scripts/power_sources.tcl`` writes these points from the
power grid into ``signoff/rse.toml``. A chip grid at least this dense, at these heights or with
more crossings, gives the block's own drop or less. Drops add across the hierarchy, so the 3% is
the block's share of the chip's budget. The chip grid, from the chip's supply down to the straps
of ``rse``, takes the rest of that budget.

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
     - 8.333 ns (120 MHz)
     - Core clock, set by the sensor's 120 Mpixel/s readout.
   * - ``cfg_clk``
     - functional
     - 33.333 ns (30 MHz)
     - Register port clock, asynchronous to ``clk``. No phase or frequency relation is assumed.
   * - both
     - scan shift
     - 40 ns (25 MHz)
     - Both clocks shift at the same rate, with ``scan_en`` and ``test_mode`` high.

The block is closed with a setup uncertainty of 250 ps and a hold uncertainty of 50 ps on every
clock, and with a 5% early and late derate on cells and nets. Jitter of the clocks delivered by the
chip is expected to fit within that uncertainty.

Every crossing between the two clocks is inside the block. The register port's request, acknowledge
and interrupt pass two-flop synchronizers, and each port belongs to a single clock, as the pin table
shows. The chip therefore needs no timing exception between ``clk`` and ``cfg_clk`` for the
functional ports of this block.

``clk`` drives the register tree and a separate early branch to the SRAM clock pins, which leads
the registers by about 1.0 ns at the slow corner. The insertion delay and skew of each run are in
the run records.

Port timing budgets
-------------------

The budgets count from the mean arrival of the clock at the block's registers, as the sign-off
timer defines them, and not from the clock pin. An input budget is the time that the chip's logic
may take after that clock edge to deliver the signal at the pin. An output budget is the time left
to the receiving logic after the block's output has settled at the pin. Every minimum is 0 ns, so
an input must not change before the clock edge, and an output does not change before it.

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
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``, functional mode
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

In the block's timing every input is driven by an ``sg13g2_buf_4`` and every output is loaded with
10 fF, with a fanout limit of 8. A chip that drives a pin more weakly or loads it more heavily
should be timed on the Liberty models, which carry the pins' own capacitances and drive tables.

Every functional output comes from a flip-flop, and every functional input is registered at the
boundary except ``rec_out_ready``. That pin drives the load enables of the record output stage
through a buffer tree of about 160 loads, so its 2.9 ns must be kept. There is no combinational
path from an input to an output.

The reset pins are asynchronous. Inside the block every path from ``rst_n`` and ``cfg_rst_n`` is
bounded to 8.333 ns. Removal is not checked at the pins, because the release is timed at the reset
synchronizers.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain. Both are active low,
may be asserted asynchronously at any time, and are released through a two-flop reset synchronizer
in their own clock. The chip can drive them from an unsynchronized source.

Each reset must be held low for at least 4 cycles of its own clock, and when both are asserted
together, for at least 4 ``cfg_clk`` cycles. The lengths count cycles of a running clock, so both
clocks must run while their resets are low.

Either reset may be asserted alone, also in the middle of traffic. No port accepts a transfer while
the logic behind it is in reset. During a core reset ``tile_ready``, ``rec_in_ready`` and
``rec_out_valid`` are low and no register transfer is acknowledged. A core reset also clears
``CTRL``, so the host sets ``WARP_EN`` again and the frame store starts the warp frame from tile 0.
What each reset does to a transfer in progress, and what happens in the first cycle after a
release, is given in the Naktong-RSE interface, section Resets.

Scan
----

Scan is full, with nine chains. Chains 0 to 7 hold the ``clk`` flip-flops and chain 8 the
``cfg_clk`` flip-flops, so no chain mixes clocks. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, and both ends are buffered next to their pins on the west edge. The chains are
stitched by location after placement, so their lengths and order follow each run. The SRAMs are not
on the chains, and their BIST pins are tied inactive inside the block.

In scan shift both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` high. ``scan_en``
selects the scan input of every flip-flop and opens every clock gate through its test enable.
``test_mode`` bypasses both reset synchronizers, so the reset pins reach the flip-flops directly
and must be held high while shifting.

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

State of closure
----------------

The figures in these notes are the limits that the block is closed to, not measured results. The
run records in ``runs/`` and the README give the current state of the block, including which
targets are met and whether it is signed off.
