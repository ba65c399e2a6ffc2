Runs
====

One line for each run of the flow that decided something. Slacks are in ns at the slow corner in
functional mode unless the record says otherwise. Hold before the clock tree is read with ideal
clocks and has not been repaired, so it is given only from the tree on. Area is the standard-cell
area without fill, in mm2. Each run's record gives the commit it was built from.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 10 10 10 10 10 20

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - 01
     - placement
     - -0.103
     - -0.17
     - not repaired
     - none (global placement)
     - not routed
     - 0.96
     - ``01_first_placement.rst``
   * - 02
     - global route
     - -0.033 after the tree, -1.204 at global route before its repair
     - -0.03 after the tree, -203.68 at global route
     - +0.058 slow, +0.049 fast after the tree
     - 0
     - not routed
     - not read
     - ``02_clock_tree_global_route.rst``
   * - 03
     - detailed route
     - -0.636 after the tree, 0.00 re-read with the next constraints; -0.738 at global route;
       -11.871 extracted after routing (not diagnosed)
     - -58.96 after the tree, -60.02 at global route, -8,241 after routing
     - -0.193 slow, -0.083 fast after routing
     - 0
     - 0 router violations, 0 antenna
     - not read
     - ``03_test_controls.rst``
   * - 04
     - detailed route; its ECO run again by hand
     - -0.256 at global route; -10.258 extracted with the old rules, -0.384 with the pattern rules
     - -6.53 extracted with the pattern rules
     - -0.193 slow, -0.081 fast, extracted
     - 0
     - 0 router violations, 0 antenna
     - not read
     - ``04_extraction_and_skew.rst``
   * - 05
     - GDS, views and a whole sign-off run
     - +0.129 (sign-off), +0.108 (flow's extraction after the ECO)
     - 0.00
     - +0.080 slow, -0.022 fast (4 endpoints), sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean, LVS clean
     - 1.32 (sign-off's cell area)
     - ``05_first_full_pass.rst``
   * - 06
     - clock tree (stopped); two trials of the tree stage to global route
     - -0.206 after the tree, -0.061 at global route (trials)
     - -0.09 at global route (trial A)
     - +0.074 slow, -0.004 fast at global route (trial A)
     - 0
     - not routed
     - not read
     - ``06_bank_gap_and_clock_leaves.rst``
   * - 07
     - GDS, views and a whole sign-off run from an empty build folder
     - +0.438 (sign-off), +0.291 (flow's extraction after the ECO)
     - 0.00
     - +0.142 slow, +0.075 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean, LVS clean
     - 1.30 (sign-off's cell area)
     - ``07_clean_pass.rst``
   * - 08
     - second ECO round (stopped, RSZ-0074)
     - -0.051 at global route, +0.029 after the first ECO round (flow)
     - not read
     - +0.052 slow, +0.044 fast after the first ECO round (flow)
     - 0
     - 0 router violations after the first ECO round
     - not read
     - ``08_eco_stop.rst``
   * - 09
     - second ECO round (stopped, RSZ-0074, as run 08)
     - +0.029 after the first ECO round (flow)
     - not read
     - +0.051 slow, +0.044 fast after the first ECO round (flow)
     - 0
     - 0 router violations after the first ECO round
     - not read
     - ``09_eco_stop_again.rst``
   * - 10
     - GDS, views and a whole sign-off run (on a side branch, pending list empty)
     - +0.121 (flow after the ECO); sign-off's slack passed
     - not read
     - +0.067 slow, +0.050 fast (flow after the ECO)
     - 0
     - 0 router violations, DRC and LVS clean; equivalence and gate-level simulation failed
     - not read
     - ``10_branch_crossing.rst``
   * - 11
     - GDS, views and a whole sign-off run from an empty build folder
     - +0.231 (sign-off), +0.044 (flow's extraction after the ECO)
     - 0.00
     - +0.111 slow, +0.074 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean, LVS clean
     - 1.30 (sign-off's cell area)
     - ``11_one_far_register.rst``
   * - 12
     - GDS, views and a whole sign-off run from an empty build folder: SIGNOFF PASS
     - +0.227 (sign-off), +0.049 (flow's extraction after the ECO)
     - 0.00
     - +0.114 slow, +0.076 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean, LVS clean
     - 1.30 (sign-off's cell area)
     - ``12_signoff_pass.rst``
   * - 13
     - measurement of run 12's routed tree, no stage run
     - +0.227 (run 12)
     - 0.00
     - +0.076 fast (run 12)
     - 0
     - as run 12
     - 1.30
     - ``13_clock_tree_1_0.rst``
   * - 14
     - 1.1 tree from run 12's placement through a whole sign-off run: fails only the record check
     - +0.291 (sign-off)
     - 0.00
     - +0.286 slow, +0.060 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean, LVS clean
     - 1.19 (sign-off's cell area)
     - ``14_tree_by_construction.rst``
   * - 15
     - GDS, views and a whole sign-off run from an empty build folder: SIGNOFF PASS, ``check-clocks`` fails on mean insertion delay and SRAM lead
     - +0.346 (sign-off)
     - 0.00
     - +0.248 slow, +0.061 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean, LVS clean
     - 1.19 (sign-off's cell area)
     - ``15_tree_signoff_pass.rst``
   * - 16
     - GDS, views and a whole sign-off run from an empty build folder: SIGNOFF PASS, every script passing, release 1.1
     - +0.466 (sign-off)
     - 0.00
     - +0.182 slow, +0.075 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean, LVS clean
     - 1.19 (sign-off's cell area)
     - ``16_release_1_1.rst``
   * - 17
     - Release 1.2 patch on the synthesized netlist: RTL comparison, bench, gate simulation, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a (netlist)
     - ``17_release_1_2_patch.rst``
   * - 18
     - Release 1.1 rebuilt to GDS and views as the base of 1.2, equal to run 16 on every stage and GDS layer
     - +0.466 (as run 16)
     - 0.00
     - +0.182 slow, +0.075 fast (as run 16)
     - 0
     - 0 router violations, 0 antenna
     - 1.19
     - ``18_base_rebuild.rst``
   * - 19
     - Release 1.2 ECO on run 18's base, GDS and views, both sign-off runs with ``--record``: SIGNOFF PASS twice, every script passing
     - +0.466 (sign-off)
     - 0.00
     - +0.182 slow, +0.075 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean, LVS clean
     - 1.19 (sign-off's cell area)
     - ``19_release_1_2_eco.rst``
   * - 20
     - Release 1.2 from an empty build folder: base and ECO, both sign-off runs with ``--release``: SIGNOFF PASS twice, records matched, every script passing
     - +0.466 (sign-off)
     - 0.00
     - +0.182 slow, +0.075 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean (extra rules left out at a release), LVS clean
     - 1.19 (sign-off's cell area)
     - ``20_release_1_2.rst``
   * - 21
     - Release 1.2's area and power split by kind, group and unit, on run 20's build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.19 (as run 20)
     - ``21_release_1_2_split.rst``
   * - 22
     - First 1.3 layout, to the ECO stage (stopped on a script fault); placed stage balance failed
     - -0.07 at placement, +0.006 at global route, -0.601 after detailed routing (flow)
     - n/a
     - +0.013 fast after detailed routing (flow)
     - 0
     - 0 router violations
     - 1.10 (flow, after routing)
     - ``22_first_layout_1_3.rst``
   * - 23
     - 1.3 with the rank repair at placement, GDS, views and a whole sign-off run: SIGNOFF FAIL (clocks: one clock pin at 151.5 ps); ``check-clocks`` failed skew and SRAM lead
     - +0.226 (sign-off)
     - 0.00
     - +0.169 slow, +0.070 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean, LVS clean
     - 1.10 (sign-off's cell area)
     - ``23_first_signoff_1_3.rst``
   * - 24
     - 1.3 with leaves by bank row, SRAM lead aim 1.0 ns and ECO to 0.3 ns: SIGNOFF PASS; ``check-clocks`` failed register skew (0.401 ns against 0.4)
     - +0.503 (sign-off)
     - 0.00
     - +0.158 slow, +0.062 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean, LVS clean
     - 1.10 (sign-off's cell area)
     - ``24_tree_and_setup_1_3.rst``
   * - 25
     - Release 1.3 record run: ECO with the early-branch buffers, GDS, views, sign-off with ``--record``: SIGNOFF PASS, every script passing
     - +0.503 (sign-off)
     - 0.00
     - +0.158 slow, +0.063 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean, LVS clean
     - 1.10 (sign-off's cell area)
     - ``25_record_1_3.rst``
   * - 26
     - Release 1.3 from an empty build folder with ``--release``: SIGNOFF PASS, record matched, every script passing
     - +0.503 (sign-off)
     - 0.00
     - +0.158 slow, +0.063 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean (extra rules left out at a release), LVS clean
     - 1.10 (sign-off's cell area)
     - ``26_release_1_3.rst``
   * - 27
     - Release 1.3 with antenna figures in the abstract, from an empty build folder with ``--release``: SIGNOFF PASS, record matched, every script passing, final DEF equal to run 26's
     - +0.503 (sign-off)
     - 0.00
     - +0.158 slow, +0.063 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean (extra rules left out at a release), LVS clean; one net at 201.1 under a stricter antenna reading
     - 1.10 (sign-off's cell area)
     - ``27_release_1_3_views.rst``
   * - 28
     - Release 1.3's routed and placed databases (run 26's build) timed at 140 MHz, nothing rebuilt
     - -0.786 (routed, extracted)
     - -146.7 (585 endpoints)
     - not read
     - not routed again
     - not routed again
     - 1.10 (1.3's)
     - ``28_grade_measure_1_4.rst``
   * - 29
     - First layout at 140 MHz with 1.3's RTL (d8081b9 with d2fc410's global route change), signed off in both configurations
     - +0.081 (``rse_140`` sign-off), +1.271 (``rse``)
     - 0.00
     - +0.075 fast, sign-off
     - 0
     - 0 router violations; LVS clean; DRC not read; one bank read data pin at 64.01 fF against 64 fF
     - 1.11 (sign-off's cell area)
     - ``29_first_layout_1_4.rst``
   * - 30
     - The walker's line start sums and the register read's sample stage (23e4916), stopped after the clock tree: skew 0.70 ns on estimates; reverted
     - -0.066 (after the tree)
     - not read
     - +0.049 fast (after the tree)
     - not routed
     - not routed
     - 1.12 (after the tree)
     - ``30_rtl_for_grade_1_4.rst``
   * - 31
     - Release 1.4's record: run 29's routed database through the ECO of 8fbfa84 (SRAM outputs buffered), both configurations with ``--record``: SIGNOFF PASS twice, every script passing
     - +0.081 (``rse_140``), +1.271 (``rse``), sign-off
     - 0.00
     - +0.200 slow, +0.075 fast, sign-off
     - 0
     - 0 router violations, 0 antenna; DRC with the extra rules and LVS clean
     - 1.11 (sign-off's cell area)
     - ``31_record_1_4.rst``
   * - 32
     - Release 1.4 from a clean checkout of da1fc21 and an empty build folder, ``--release``: SIGNOFF PASS for ``rse`` and ``rse_140``, record matched, every script passing, final DEF equal to run 31's
     - +0.081 (``rse_140``), +1.271 (``rse``), sign-off
     - 0.00
     - +0.200 slow, +0.075 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean (extra rules left out at a release), LVS clean
     - 1.11 (sign-off's cell area)
     - ``32_release_1_4.rst``
   * - 33
     - Release 1.5's first mends (f1513f2) from an empty build folder, stopped in global routing after the tree read 0.58 ns of skew
     - -0.81 at placement (ideal clocks), +0.004 after the tree's repair
     - -46.97 at placement
     - not read
     - not read
     - not routed
     - not read
     - ``33_first_layout_1_5.rst``
   * - 34
     - Release 1.5's RTL (1755efc) placed, then six trials of the clock tree stage on that placement
     - -0.84 at placement (ideal clocks), +0.007 after the tree's repair (trial F)
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - ``34_tree_balance_1_5.rst``
   * - 35
     - Release 1.5 from a clean checkout of 32726ec and an empty build folder, with the tree stage's balance: routed, stopped in the ECO's second round (``size_up_violators`` on an SRAM output)
     - -0.485 extracted after detailed routing, +0.032 after the ECO's first round (flow, 140 MHz)
     - not read
     - +0.194 slow, +0.049 fast after the ECO's first round (flow)
     - 0
     - 0 router violations
     - not read
     - ``35_balance_built_1_5.rst``
   * - 36
     - Release 1.5 from a clean checkout and an empty build folder (022fab0): SIGNOFF PASS for ``rse`` and ``rse_140``, every script passing but ``check-clocks`` (one clock gate pin at 168.8 ps against 130 ps)
     - +0.182 (``rse_140``), +1.372 (``rse``), sign-off
     - 0.00
     - +0.204 slow, +0.070 fast, sign-off
     - 0
     - 0 router violations, 0 antenna, KLayout deck clean (extra rules left out), LVS clean
     - 1.12 (sign-off's cell area)
     - ``36_release_build_1_5.rst``
   * - 37
     - Run 36's routed database through the ECO of 9aed889 (slow-edge buffers on gates and stand-ins), stopped in its third round
     - +0.061 after the second round (flow, 140 MHz)
     - not read
     - +0.203 slow, +0.037 fast after the second round (flow)
     - 0
     - not read
     - not read
     - ``37_slew_buffers_1_5.rst``
   * - 38
     - Release 1.5's record: run 36's routed database through the ECO of 79b521e (slow-edge buffer on clock gates), both configurations with ``--record``: SIGNOFF PASS twice, every script passing
     - +0.173 (``rse_140``), +1.363 (``rse``), sign-off
     - 0.00
     - +0.262 slow, +0.072 fast, sign-off
     - 0
     - 0 router violations, 0 antenna; DRC with the extra rules and LVS clean
     - 1.12 (sign-off's cell area)
     - ``38_slow_edge_eco_1_5.rst``
   * - 39
     - Diodes beside every SRAM input and SRAM-driven gate (45bb2b6), from an empty build folder, with ``--record``: SIGNOFF PASS for both configurations; ``check-routed-ties`` (15 pins on a tie), ``check-clocks`` (mean 2.231 ns) and ``check-antenna-strict`` (no report written) failed; the stricter antenna reading, run again by hand, found no marker
     - +0.108 (``rse_140``), +1.298 (``rse``), sign-off
     - 0.00
     - +0.038 fast, sign-off
     - 0
     - 0 router violations, 0 antenna; DRC with the extra rules and LVS clean
     - 1.13 (sign-off's cell area)
     - ``39_sram_diodes.rst``
   * - 40
     - Ties of their own at the constant SRAM inputs (9f3566f): stopped by a machine shutdown in the ECO's third round, outputs lost; second round -0.237 at 140 MHz
     - -0.455 detailed route, -0.237 after the ECO's second round (140 MHz, flow's extraction)
     - not read
     - +0.044 fast detailed route, +0.020 fast after the second round
     - 0
     - 0 router violations
     - not read
     - ``40_sram_ties.rst``
   * - 41
     - The ECO's gate slews read at typical (cd0617c) on 9f3566f's routed block, at 4 threads, to views: ``check-clocks`` passed with a mean of 2.192 ns; no sign-off
     - +0.159 after the ECO (140 MHz, flow's extraction)
     - 0.00
     - +0.056 fast after the ECO
     - 0
     - 0 router violations
     - not read
     - ``41_gate_slews_typical.rst``
   * - 42
     - Release 1.6 (cd0617c): diodes and ties of their own at the SRAM pins, the ECO's gate slews at typical; ``make signoff --record``: SIGNOFF PASS for ``rse`` and ``rse_140``, every project script passed, no marker under the stricter antenna reading
     - +0.193 (``rse_140``), +1.383 (``rse``), sign-off
     - 0.00
     - +0.071 fast, sign-off
     - 0
     - 0 router violations, 0 antenna; DRC with the extra rules and LVS clean
     - 1.13 (sign-off's cell area)
     - ``42_release_1_6.rst``
