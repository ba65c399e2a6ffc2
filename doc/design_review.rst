Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases
through it. A second reading of the plan added six more cases (S1 to S6). Each finding below
changed the plan, and each names the test or run that covers it. Bench runs are the entries of
``design.json`` (``+test=...``), and the run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rec_out_ready`` sampled into a register is one edge late, so a record is lost or repeated
       and the rest of the frame lands one pixel off.
     - serious
     - ``rec_out_ready`` drives the output stage's load enables directly. The output stage holds
       three records so that a registered hold still keeps one record per cycle.
     - ``stalls`` runs: ``rec_out_ready`` random every cycle, order, count and value of every
       record.
   * - R2
     - A reset on one side clears a bundle that the other side is still sampling, so a read is
       acknowledged with 0 or a write lands with a wrong value.
     - serious
     - Address, direction, write data and read data in flip-flops without reset. A transfer whose
       request or acknowledge has entered the other synchronizer completes with its own bundle.
     - ``resets`` runs: each reset in each cycle of a read and a write, both clocks, minimum
       lengths, access in the first cycle after release.
   * - R3
     - Scanning 64 entries after a line end misses the start of a window at column 0 of the next
       line, and row-0 windows are scanned before the solve writes the new origins.
     - serious
     - Scan during row R for windows of row R+1, opening at the line mark. The write-back is
       followed by a row-0 scan, and the solve ends before the next frame.
     - ``allocator``: entry 63 at column 0 with the 80-cycle line period, windows on the first
       and last rows.
   * - R4
     - A corner-cluster 180 degree flip needs 95-bit offset numerators, so a 90-bit datapath wraps
       to an in-range wrong offset.
     - serious
     - Numerators and dividend of 101 bits signed, each compared with its limit times ``det``
       before dividing.
     - ``model/check_model.py`` width sweep, and ``solve_r4`` (flip frame needs a 93-bit offset
       numerator).
   * - R5
     - The first rank table put about 6.6 ns in W5 and under 2 ns in W4, a spread of 4 ns.
     - serious
     - Ranks re-cut from synthesis delays into eight ranks W1 to W8. ``scripts/stage_balance.tcl``
       reports every rank.
     - Stage balance: 0.609 ns at synthesis, 1.204 ns at placement (run 01), 0.855 ns after the
       tree (run 02), 0.626 ns on the routed and extracted block (run 05), 0.881 ns on run 07's,
       0.910 ns on run 12's, 0.611 ns on run 16's (``make check-routed-balance``).
   * - R6
     - A 7.5 ns rank fails once derate, uncertainty and scan setup are added.
     - moderate
     - Ranks sized below 6.2 ns at synthesis, which leaves room for routing.
     - Placed slow-corner timing (run 01), timing after the tree and at global route (run 02).
       Routed, extracted, 5% derates (sign-off's ``slack``): setup met in both modes at every
       corner, worst +0.129 ns at the slow corner in run 05, +0.438 ns in run 07, +0.227 ns in run 12
       and +0.466 ns in run 16.
   * - R7
     - The bank cluster is 609.5 um tall against an H/2 of 607 to 618 um, with no room for halos.
     - serious
     - Channel derived from H/2 in the floorplan script, 10 um halos.
     - ``scripts/check_floorplan.tcl``: H/2 is 725.76 um and the channel 263.54 um (run 01, and on
       the final databases of runs 05, 07 and 12), and global-route overflow 0 (runs 02 to 08). From run
       06 the gap between the banks of a row is 120.96 um with rows in it, for the loader.
   * - R8
     - Rank gates enabled by ``~hold & valid`` take a pixel twice after a bubble, and with the
       rank's own valid as enable the empty pipeline never starts.
     - serious
     - Valid bits gated by ``~hold`` alone, data flip-flops by ``~hold & valid_in``.
     - ``stalls`` runs: random record and window gaps, exactly 1,024 records per tile.
   * - R9
     - The banks keep reading during a hold, so the held pixel is interpolated from the next
       pixel's neighbours.
     - serious
     - A hold replica drops the banks' read enable, and the read data wait in the capture
       register.
     - ``stalls`` runs: long holds at the start, middle and end of every tile, bit-exact.
   * - R10
     - The record's ``n`` and ``S`` feed 40 and more partial products, over the 24-load target.
     - moderate
     - ``n``, ``S``, ``p`` and the weights replicated, each copy with a keep attribute.
     - ``scripts/fanout.tcl``: 21 loads at most at synthesis (run 01), 22 loads at most on the final
       databases of runs 05, 07, 12 and 16 (``make check-routed-fanout``).
   * - R11
     - A 0.5 ns early SRAM clock misses the bank input holds, and a lead set at slow shrinks to
       0.2 ns at fast.
     - moderate
     - Lead of about 1.0 ns at slow, hold buffers budgeted on the bank inputs, both corners read.
     - Tree report of run 02: lead 0.949 to 1.056 ns at slow and 0.709 to 0.738 ns at fast, hold
       met at both corners after the tree. Routed and extracted (``make check-clocks``): run 05 read
       0.707 to 0.765 ns at slow and 0.382 to 0.404 ns at fast, since the lead was set on placement
       estimates; from run 07 the tree stage aims 0.3 ns higher, and run 07 read 0.940 to 1.047 ns at
       slow and 0.489 to 0.534 ns at fast. In run 07's sign-off ``slack`` setup and hold are met in
       both modes at every corner, bank inputs and outputs included (worst hold +0.075 ns at fast).
       Run 12, which signed the block off, read 0.944 to 1.044 ns at slow and 0.486 to 0.528 ns
       at fast, with setup and hold met at every corner (worst hold +0.076 ns at fast). With the
       1.1 tree, run 16 read 0.830 to 1.000 ns at slow and 0.362 to 0.418 ns at fast, with setup
       and hold met at every corner (worst hold +0.075 ns at fast).
   * - R12
     - SLOTS from 6 to 12 moves the count by -2,200 to +4,400, not by about 3,000 each way.
     - minor
     - Text corrected.
     - Cell count at the first synthesis (run 01).
   * - S1
     - A solve ends while the warp is still on a frame, so the rest of the frame steps with new
       coefficients while its windows were fetched for the old ones.
     - serious
     - Working set copied at the header of a frame's tile 0 and held for the frame, readable as
       ``WARP_A`` to ``WARP_F``.
     - ``workload`` (solve ends mid-warp), ``limits`` (back-to-back one-tile frames with their own
       transforms).
   * - S2
     - A star predicted outside the frame gets a clamped window without the star, and noise gives
       a false centroid.
     - serious
     - ``ACTIVE`` cleared for a prediction outside the frame, and the star is predicted again after
       every solve.
     - ``allocator`` and ``solve_r4`` (stars predicted off the frame).
   * - S3
     - At ``n = 255`` the sums kept growing, so ``n*Q - S^2`` turns negative and every later sample
       is rejected.
     - serious
     - At ``n = 255`` a kept sample leaves the record unchanged.
     - ``warp_edges`` (records at ``n`` = 254 and 255).
   * - S4
     - Slots that finish on row L were not free for row L+1, so six windows on rows 0 to 15 and six
       on rows 16 to 31 skipped stars.
     - serious
     - A slot whose last row is L counts as free for row L+1, with a holding register for each
       slot.
     - ``allocator`` frames B1 and B2.
   * - S5
     - The loader could overwrite a half whose last pixel was held before its bank read.
     - serious
     - A half is released only after the read of its tile's last pixel has been clocked with the
       hold low, and the half number travels with each pixel.
     - ``stalls`` runs: holds swept over the last 26 pixels of the tiles.
   * - S6
     - Windows on row 0 were never opened in the first frame after enabling the unit.
     - serious
     - A row-0 scan runs when ``CENT_EN`` is set.
     - ``allocator`` and ``regs`` (row-0 stars in the first frame).

Release 1.1
-----------

The clock tree of release 1.1 was reviewed once against the requirements and the rest of the plan,
by reading. Two moderate findings changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The registers' weighted centre, about (1,250, 500) um, falls on the upper-left bank, where
       no root buffer can stand and Metal4 is blocked, and a straight trunk east from the pin meets
       the same bank row at x = 740 um.
     - moderate
     - Root on the bank channel's centre line, trunk through the south-west rows and east along the
       channel, and the centroid branch up the west side of the bank cluster.
     - The tree stage's report of buffer places and the tree pictures of runs 14 and 15: trunk
       buffers at (21, 696), (480, 684) and (679, 427) um, root at (1,074, 363) um, the centroid
       branch's repeaters at (684, 669) and (684, 495) um on runs 15 and 16. Insertion delay and
       skew on the routed block from ``make check-clocks`` and sign-off: 2.344 ns and 0.358 ns on
       run 14, 2.574 ns and 0.385 ns on run 15 (with five root buffers), 2.097 ns and 0.352 ns on
       run 16, the release run of 1.1.
   * - D2
     - The shorter tree moves the block's clock latency against a chip top balanced on the 1.0
       views, and the mean insertion delay does not measure the margin inside the block, since the
       delay ahead of the first split is shared after pessimism removal.
     - moderate
     - The 1.1 timing models and integration notes give the new latency at both corners against
       1.0's. A target on the delay below the first split (1.8 ns or less at slow), and a
       port-register skew target of 0.2 ns.
     - ``make check-clocks``: delay below the first split 1.606 ns on run 14, 1.615 ns on run 15
       and 1.595 ns on run 16 (1.0: 3.018 ns). Sign-off ``clocks``: port-register skew 0.170 ns on
       run 14, 0.169 ns on run 15 and 0.165 ns on run 16. Port timing regenerated from run 16's
       views, with the latency against 1.0's at both corners (``doc/integration.rst``, "Clock
       latency from release 1.1").


Release 1.2
-----------

The plan for release 1.2, which gives 40 loader registers the core reset as a metal-only ECO of the
1.1 layout, was reviewed once by reading, against the requirements, the landed 1.1 design and the
sign-off tool's documentation. Three serious and six moderate findings changed the plan. Two
concerns were dropped after checking: the kit's reset flip-flops need far less recovery and removal
time than the 8.333 ns period gives, and the scan flush holds ``rst_n`` high, so shift is not
disturbed.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the loader edited in ``rtl/``, ``make signoff`` from a clean checkout synthesizes a
       fresh 1.2 layout instead of changing 1.1's, and base and ECO would write the same database.
     - serious
     - ``rtl/``, ``flow/``, ``constraints/``, ``design.json`` and ``signoff/rse.toml`` stay as
       released. The change is ``eco/loader_reset.patch``, applied to a copy under ``build/eco``
       and synthesized there with the unchanged script. The ECO stage reads the rebuilt base and
       writes into the copy's build folder, and ``signoff/rse_eco.toml`` signs it off.
     - Run 20, ``make signoff`` from a clean checkout: base, ECO and both sign-off runs.
   * - E2
     - One cell placed differently in the rebuilt base would pass the figure records and the
       frozen table, which compares with the rebuilt base, and fail at the mask shop, since
       nothing compares the GDS.
     - serious
     - The rebuilt base's GDS is compared layer by layer with run 16's, and its layer checksums
       are recorded. ``eco/compare_gds.py`` compares the 1.2 GDS with the base's, lists the
       changed layers and fails on any other layer.
     - Run 18: the rebuilt base equals run 16 on every layer. The fault ``base_cell_moved`` (one
       cell moved by a site) fails the comparison in every sign-off run of the ECO. The layer list
       of runs 19 and 20 in the integration notes.
   * - E3
     - The frozen table's ``layers`` names the layers whose wires must not change, so "metal and
       via layers may change" cannot be written there, and an empty list leaves TopMetal2 open.
     - serious
     - Keep ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and ``ports``.
       ``layers`` names TopVia1, TopMetal1, TopVia2 and TopMetal2, which the ECO leaves alone.
     - The ECO configuration's ``frozen`` check in runs 19 and 20.
   * - E4
     - A fallback that resets only some of the 40 cannot close the proof, since the comparison
       takes a register as proved only where a reset sets it.
     - moderate
     - All 40 get the reset, and the fallback is added buffers with the placement kept.
     - Run 17: every point proved on the patched netlist, and one register left without reset
       stays on random cycles.
   * - E5
     - The binding limits are the fanout of 8 on the reset tree's drivers and antennas on longer
       reset branches, not recovery or removal. The flow's antenna repair adds diodes, which
       changes the base layers.
     - moderate
     - Free slots, capacitance and slew of the reset drivers read on the base before the ECO. The
       ECO routes without diodes and fails on any antenna violation.
     - Run 18's reading of the reset tree, the ECO stage's table of moved pins, and sign-off's
       ``electrical`` and ``antenna`` checks in runs 19 and 20.
   * - E6
     - Incremental routing can move neighbouring nets, the clock tree's among them, and the SRAM
       lead's shortest pin is 0.03 ns inside its bound.
     - moderate
     - The router stops in the passes that leave routed nets alone, and the stage compares every
       clock net's wires with the base's. The clock figures are read again after the ECO.
     - The ECO stage's DEF comparison (1,835 clock nets unchanged), ``make eco-check-clocks`` and
       the ECO configuration's goals on the clock figures (within 10 ps of run 16) in runs 19 and
       20.
   * - E7
     - The four-state run checks control outputs only and reads ``rtl/``, so it cannot show the 40
       registers known after reset.
     - moderate
     - It takes a list of registers, and the ECO runs it on the copy with the 40.
     - Run 17, and ``make eco-check-xprop`` with the fault ``loader_reset_missing`` (1.1's loader)
       in runs 19 and 20.
   * - E8
     - A tie wire left on ``RESET_B`` shorts the tie to the reset, and a tie cell without a net
       leaves LVS without its floating output.
     - moderate
     - The tie wire comes off each pin, and each tie keeps its one-pin net.
     - Sign-off's ``routing``, ``structure`` and ``lvs`` checks in runs 19 and 20.
   * - E9
     - In test mode ``rst_n`` reaches the new reset pins through the synchronizer bypass, so the
       shift-mode model's ``rst_n`` arcs can move unseen by a chip top built on 1.1's views.
     - moderate
     - The abstract and the timing models in both modes at both corners are compared with 1.1's,
       and every difference goes in the integration notes.
     - ``make eco-compare-views`` in runs 19 and 20, and the integration notes' release 1.2
       section.

A mutant that drops one of the new resets cannot be seen at the ports, like the survivors that the
specification lists. The draw on the patched copy in run 17 is the same as run 16's and leaves the
same two survivors.

Release 1.3
-----------

The plan for release 1.3, a new layout of 1.2's function that recovers area and power, was reviewed
once by reading, against the requirements, the landed 1.2 design, its flow scripts and the sign-off
tool's documentation. One serious and four moderate findings changed the plan. Concerns checked and
dropped: the bank channel after the shrink (244.64 um in 1.3 against the 140 um that the warp
needs), the locked die-area and aspect goals (a smaller die rounded to row pairs passes both), tie
fanout at 8 pins, the synchronizers' ties and scan, hold after recovery (the routed ECO stage
repairs it), and the clock tree on a smaller die (the tree script finds the bank cluster and root by
query).

The E findings above name make targets of release 1.2 (``eco-*``), which build from commit 8f6adf6
and are not in this checkout.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Spare flip-flops cannot pass the flow: a plain reset flip-flop added after placement stops
       the scan stitch ("registers without scan") and the floorplan check's scan flip-flop test;
       tied off outside the chains it stops the stitch and fails sign-off's clean
       ``check_setup``; as a dont_touch cell on the tree's clock it stops the tree builder when
       its clock pin is reconnected. Sign-off has no scan check that could accept one.
     - serious
     - No spare cells (with F5).
     - Runs 25 (record) and 26 (release): the flow and sign-off on a block with no spare cell.
   * - F2
     - Area mapping and power recovery off the critical paths can lengthen the short warp-and-stack
       ranks: W7 had about 1.06 ns of slack in 1.1, so area mapping could lengthen it by 0.73 ns,
       and the routed spread of 0.611 ns would reach 1.34 ns against the 1.2 ns limit.
     - moderate
     - The warp-and-stack unit keeps its delay mapping and sizing, and power recovery leaves its
       cells alone (``flow/synth.tcl``, ``flow/cts.tcl``). The stage balance script holds every
       rank within 1.0 ns of the shortest at synthesis and placement, and within 1.2 ns after
       routing.
     - ``make check-balance`` and ``make check-placed-balance`` (both in ``make signoff`` and in
       CI) and ``make check-routed-balance``, in runs 23 to 26. Run 22's placed spread of 1.741 ns
       led to the rank repair at placement (0.858 ns from run 23 on).
   * - F3
     - The IR check feeds each net at points committed at 1.2's strap places. On the smaller
       outline, with the straps anchored at the west edge on a 75.6 um pitch, some VDD points fall
       outside the core or in the notch, and ``ir`` fails.
     - moderate
     - ``make power-sources`` regenerates the feed points from the 1.3 grid into
       ``signoff/rse.toml``; ``make check-power-sources`` fails when a committed point is not on a
       built TopMetal1 strap of its net. The integration notes restate the chip grid's crossings.
     - ``ir`` and ``make check-power-sources`` in runs 23 to 26; the check seen to fail on 1.2's
       456 points against the 1.3 grid ("12 of 456 points are not on a TopMetal1 strap").
   * - F4
     - The floorplan sizes the outline from every cell of the synthesized netlist, which gave each
       constant pin its own tie: 60,144 um2 of ties that sharing after placement would leave in
       that figure (about 4% more die than the rule gives). Sharing without grouping scatters a
       tie's pins, and nothing measured the tie target.
     - moderate
     - Ties shared in synthesis within one register bus or one SRAM port bus, at most 8 pins each
       (``flow/share_ties.py``), so the floorplan counts the shared ties. Detailed placement puts
       each tie at its pins' centre before legalizing. ``scripts/check_ties.tcl`` counts pins per
       tie, net length and distance from the centre, and fails above 8 pins.
     - ``make check-ties`` on the placed block (in CI) and ``make check-routed-ties`` in runs 23
       to 26; seen to fail on ``tests/faults/tie_nine_pins.tcl`` (a tie with 9 pins).
   * - F5
     - The requirements have every cell serve the function; about 630 spare cells would serve none.
     - moderate
     - No spare cells. A change that needs a gate is a base-layer ECO with every other cell in
       place, as release 1.2's fallback describes.
     - ``doc/integration.rst`` ("Release 1.3") and ``doc/spec.rst`` ("Physical design").

Release 1.4
-----------

The plan for the 140 MHz speed grade of release 1.4 was reviewed once by reading, against the
requirements, the landed 1.3 design, its run records, the kit's SRAM and flip-flop Liberty and the
sign-off tool's documentation, with ``signoff validate`` and the lock check tried on a copy. Two
serious and two moderate findings changed the plan. Checked and found sound: the die under the
locked goal (about 88,000 um2 of synthesized cells to spare, so the cell-area target binds first),
the power targets against each other (leakage is 0.015 mW, so 42.5 mW at 140 MHz is about 36.4 mW
at 120 MHz), the bank read at about the lead less 0.55 ns, the ports at 140 MHz from 1.3's models,
the crossing and reset bounds, and the 120 MHz configuration on a layout closed at 140 MHz.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Sign-off appends the design file's first clock period to every bench run, and
       ``design.json`` gives ``clk`` 8.333 ns. The grade's configuration would run the workload at
       8.333 ns against constraints at 7.143 ns: the power check fails on its 1% period rule, IR
       is judged at the 120 MHz power, and no run shows the register port at 30 MHz against a
       140 MHz core.
     - serious
     - ``signoff/rse_140.toml`` names ``build/grade/design_140.json``, which ``make
       grade-design`` writes from ``design.json`` with only ``clk`` at 7.143 ns (period and
       target), so every bench, gate-level and power run of the grade is at 7.143 ns.
     - ``bench``, ``power`` and ``ir`` of ``rse_140`` in runs 29 and 31 and in the release run 32,
       with ``power_mw`` from the 7.143 ns workload; ``make ci-function`` runs the grade's bench.
   * - G2
     - A register added to one rank splits it into two short ranks: W1 (4.521 ns at synthesis)
       would leave a half of about 2.5 ns against W3 at 4.107 ns, a spread of 1.6 ns against the
       1.0 ns limit. W1's worst path (``u_walker.current`` to ``w1_line_y``) is an accumulator loop
       and cannot take a pipeline register at all.
     - serious
     - No rank is cut. A further cut would re-cut the whole pipeline into one more rank, shown by
       ``make check-balance`` before layout. Run 29 met 140 MHz with 1.3's RTL and every rank at
       +0.30 ns or more once routed. The walker's line start sums formed per half (a tile start
       only selects the sum, no rank and no latency) were tried in run 30 and not taken (the
       specification's "RTL for the grade").
     - ``make check-balance`` and ``make check-placed-balance`` in CI, runs 29 and 31 and the
       release run 32; the locked bench (latency 11 cycles at both periods).
   * - G3
     - A separate ``rse_140.limits.toml`` would pass the lock check with its limits as its own: a
       bar relaxed in that copy, or a later change to the locked file, would go unseen.
     - moderate
     - ``signoff/rse_140.toml`` includes the locked ``signoff/rse.limits.toml`` unchanged, with
       the shared ``signoff/rse.block.toml``, and binds the grade with a goal of ``period_ns`` at
       most 7.143 ns. The 1.4 power and area targets are goals beside it.
     - ``lock`` and ``goals`` of ``rse_140`` in runs 29 and 31 and in the release run 32.
   * - G4
     - The plan judged ranks against a common 6.0 ns of placed delay, but the balance script's
       delay already carries the 5% derate and the scan flip-flop's setup at slow is 0.32 to 0.8 ns.
       W5 (6.272 ns placed) looked 0.27 ns over while its slack at 140 MHz would be -1.12 ns. The
       plan also gave the bank enables a negative setup; it is +0.31 to +0.85 ns.
     - moderate
     - Placement repairs the ranks at 7.143 ns to 0.4 ns of margin, the register tree's skew
       bound, and each rank is judged by its slack. The specification's "SRAM clock lead" uses the
       enables' setup of up to 0.85 ns.
     - Each rank's placed slack in runs 29 and 31 (``make check-placed-balance``).

After release 1.4
-----------------

Five faults of release 1.4's RTL, each shown by a failing case, changed the register port, the
star table's port, the write-back and the allocator (H1 to H5). The changes were then reviewed
once by reading, against the requirements, the interface and the changed RTL, by working cases
through them edge by edge: the release of a minimum core reset at each phase of a register
transfer, both resets together released in either order, a second core reset during the ready
round trip, a test-mode reset pulse with ``clk`` stopped, the held entry against host reads and
writes, host ``COEF`` writes in and after the solve's load-or-keep cycle, and ``CENT_EN`` set again
during the write-back and in the last cycle of the row-0 scan after it. It found three more faults
(H6 to H8), each fixed in the star table's port or the write-back.

Checked and found sound: the transform copy, taken at the edge after the load-or-keep cycle and
before the first entry reaches the multiply-accumulate; the ready handshake under both resets in
either order (the port's echo stays low while the port is in reset, and the core's ready level
while the core is), under a port reset alone once ``accepting`` is set, and under a second core
reset during the round trip, since the core waits for the echo to fall before it raises its ready
level again; a register access in the first cycle after a core reset, which needs the ready round
trip of several ``cfg_clk`` periods before it can reach the table port, whose reset ends two
``clk`` edges after the core's; the hold, which covers every cycle from the read's issue to the
masked write's issue (a host write granted in the read's own issue cycle lands before the read);
the host's table wait with ``CENT_EN`` set again during the write-back, which begins at least one
register transfer after that scan starts and stays within the 86 cycles of the specification's
bound; and ``SOLVE_DONE``, set once when the restart falls in the scan's last cycle or together
with the end of the write-back.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The write-back formed its operands from the live ``COEF`` for every entry, so a host
       ``COEF`` write during its roughly 700 cycles predicted the later entries with another
       transform, and a transform kept after ``SOLVE_FEW`` was replaced part way through the table.
     - moderate
     - ``COEF`` is copied once at the edge after the solve's load-or-keep cycle
       (``u_transform_gate``) and held for the whole write-back. The solve's cycle count is
       unchanged.
     - ``writeback_coef``, in the ``writeback_conflicts`` run.
   * - H2
     - The port held its request until the host dropped ``cfg_req``, so a core reset just after
       the core had acknowledged a write of ``CTRL``, ``CLIP_K2`` or ``COEF`` performed the write
       again and the register read back the written value instead of its reset value. Dropping the
       request at the acknowledge alone leaves the case open: after a 4-cycle reset the core leaves
       reset before the port's request has fallen.
     - serious
     - The port drops its request when it takes the acknowledge. After a core reset the core takes
       requests only once its ready level has gone to ``cfg_clk`` and back (``u_ready_sync``,
       ``u_echo_sync``), and the crossing bound of 8.333 ns, below one ``cfg_clk`` period, makes
       the request's fall arrive before the echo's rise.
     - ``reset_after_ack``, at the end of the ``resets`` run of seed 1.
   * - H3
     - A core reset during a masked write of the write-back, or behind a waiting host write, cleared
       the table port's enable, direction and requests at any point of the cycle, also inside the
       macro's hold window, so the address, mask or data could move under a write already begun
       and corrupt an entry that the interface keeps through both resets.
     - serious
     - ``u_table_reset`` samples the core reset in two ``clk`` flip-flops without clear, and the
       registers that reach the macro's pins take it as a synchronous reset, so the pins move only
       after ``clk`` edges.
     - ``table_reset``, at the end of the ``resets`` run of seed 2.
   * - H4
     - A ``STAR_HI`` write that cleared ``VALID`` between the write-back's read of the entry and
       its masked write left the host's ``VALID`` with the write-back's origin and ``ACTIVE``,
       which neither order of the two accesses gives.
     - moderate
     - The write-back reports the entry that it holds from its read until its masked write is
       issued, and the arbiter grants no host write to it. Host reads are not held.
     - ``writeback_host``, in the ``writeback_conflicts`` run.
   * - H5
     - ``CENT_EN`` cleared and set again during the row-0 scan after the write-back restarted the
       scan without its write-back flag, so ``SOLVE_DONE`` was never set for that frame.
     - moderate
     - A restart keeps the flag, unless the scan that it replaces finishes in the same cycle and
       sets ``SOLVE_DONE`` itself.
     - ``solve_done_restart``, in the ``writeback_conflicts`` run.
   * - H6
     - A test-mode core reset pulse with ``clk`` stopped, between the write-back's take of entry k
       and the issue of its masked write, cleared ``write_pending`` but not ``job_held``, which
       only a masked write or ``table_rst_n`` cleared. A later host write to entry k was never
       granted, so ``cfg_ack`` did not rise until the next write-back's first masked write or a
       core reset with ``clk`` running.
     - moderate
     - In test mode ``u_table_reset`` passes the core reset to the star table port's registers as
       an asynchronous clear (``table_clear_n``), so the pulse clears ``job_held`` and
       ``buffer_held`` with the rest of the core.
     - Reasoning only, and the ``resets`` run of seed 2 passing with its test-mode pulses. No
       directed test writes entry k after such a pulse.
   * - H7
     - A test-mode core reset pulse with ``clk`` stopped during an allocator scan kept ``busy``
       and ``issued``, so the scan read the rest of the table against the target row, which the
       pulse had reset to 0. With eight ``VALID`` and ``ACTIVE`` entries on row 0 at 56 to 63 and
       the pulse at entry 10, six were staged into the cleared slots with ``CENT_EN`` at 0 and two
       found no slot, so ``STATUS`` read ``STAR_SKIP`` and ``SKIP_COUNT`` read 2 after the reset.
     - minor
     - As H6. The pulse clears ``busy`` and ``issued``, so the scan stops with the rest of the
       allocator.
     - Reasoning only, and the ``resets`` run of seed 2 passing. No directed test pulses the reset
       during a scan.
   * - H8
     - A core reset whose clear reaches the solve's ``phase`` before the edge that would issue a
       masked write of entry k, closing the datapath clock gate, and reaches ``write_pending``
       after it: ``solve_tbl_en`` and ``solve_tbl_we`` were set while ``solve_tbl_index`` and the
       write data kept the entry read last (entry k+1 when it follows in the table) and the origin
       of the previous masked write, so that entry took another entry's ``X0``, ``Y0`` and
       ``ACTIVE``. A clear of ``FRAME_SIZE`` before such an edge likewise changed the origins of a
       write under way. The window was the spread of the clear's arrival at these flip-flops.
     - moderate
     - ``solve_tbl_en`` and ``solve_tbl_we`` are set only while the datapath clock gate, which
       loads the index and data, is open (``datapath_open``), and the masked write takes the frame
       size from the copy made with the transform, which the core reset does not clear. What is
       left is the usual limit of an asynchronous assertion at a clock edge, which the
       specification states (Register port and clocks, Resets).
     - Reasoning only. A zero-delay RTL simulation clears every flip-flop at the same instant, so
       it cannot show the case, and ``table_reset`` checks only the table's pin timing and its
       contents after the resets.
