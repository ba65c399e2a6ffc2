# Naktong-RSE

Naktong-RSE is the star-matched registration and stacking engine of a space-debris survey camera,
built as one flat hard block, `rse`, on IHP SG13G2 at 120 MHz, with a 140 MHz speed grade on the
same layout. It measures up to 64 reference stars
in the raw pixel stream, fits an affine transform to them exactly, warps the frame store's source
windows through that transform with bilinear interpolation, and stacks every output pixel into a
sigma-clipped running record. It holds about 61,000 cells at synthesis, five SRAM macros (a 64x64
star table and four 512x32 window banks) and an L-shaped outline whose north-east quarter is left to
the frame-store memory controller.

![Routed block of release 1.4 (run 31)](runs/img/run31_final.png)

## Release 1.4

Release 1.4 adds a 140 MHz speed grade for the camera's 140 Mpixel/s readout: one new layout,
built and closed with a core clock of 7.143 ns and signed off twice on the same build,
`signoff/rse.toml` against the specification at 120 MHz and `signoff/rse_140.toml` at the grade.
Release 1.4 is **signed off** at both clocks. Run 32 (commit da1fc21) ran `make signoff THREADS=8
SIGNOFF_ARGS=--release` from a clean checkout and an empty build folder, in one pass: it built the
block to GDS and views at 7.143 ns, ran `signoff run` on both configurations with the release bars,
every check in modes `func` and `shift` at the slow, typical and fast corners, and the project's
own scripts. Both verdicts were **SIGNOFF PASS** (30 checks passed each, the record compared with
run 31's figures in `runs/signoff.csv`; frozen, rebuilt, levels and faults not applicable), with
an empty `signoff/pending`, and every script passed (`signoff: the configuration and every script
passed`). The figures below come from the record run 31, whose final DEF and views run 32
reproduced byte for byte (`runs/31_record_1_4.rst`, `runs/32_release_1_4.rst`). The release bars
leave out the kit's extra DRC rules on a block of this size; run 31 ran them and passed.

What changed:

- The functional constraints take the core period from `CORE_PERIOD` (8.333 ns when it is not
  set), and the flow builds at 7.143 ns. The port budgets, uncertainty, derate, the register port
  at 30 MHz, scan shift at 25 MHz and the crossing and reset bounds stay as they were. A chip top
  selects the grade by its own clock and the matching constraints (`doc/integration.rst`,
  "Release 1.4").
- `signoff/rse_140.toml` includes the locked limits and a block file shared with `rse.toml`
  (views, macros, crossings, IR feed points), binds `period_ns` to 7.143 ns and carries the 1.4
  power and area goals. Its design file is written by `make grade-design` from `design.json` with
  only `clk` at 7.143 ns, so every bench, gate-level and power run of the grade is at 7.143 ns.
- The RTL is release 1.3's. Run 28 timed 1.3's layout at 7.143 ns (585 failing endpoints, -0.786 ns
  at worst), almost all of it behind drivers sized for 8.333 ns. Run 29 synthesized, placed and
  repaired 1.3's RTL at 7.143 ns and met the grade. Two RTL changes for the worst paths of run 28,
  the walker's line start sums formed for each half and a sample stage in the register read, were
  tried in run 30 and not taken: they grew the netlist by 12,000 um2 and left the clock tree 0.70 ns
  wide on estimates, while their paths already met the grade (the specification's "RTL for the
  grade").
- Synthesis bounds the centroid and solve units at 0.66 periods (4.71 ns); placement repairs the
  warp-and-stack ranks to 0.4 ns of margin, the register tree's skew bound, instead of 0.8 ns;
  global routing repairs setup without buffer removal or gate cloning, which stopped the
  incremental router at 140 MHz (GRT-0228, run 29).
- The SRAM clock lead is derived again for 140 MHz (the specification's "SRAM clock lead"): the
  banks' read into W3 needs 1.0 ns, and the tree aims at 1.15 ns. `make check-clocks` holds the
  banks to 1.0 to 1.3 ns and the star table to 0.8 to 1.3 ns.
- The ECO buffers an SRAM output whose load lies within 10% of its 64 fF limit, and its rounds go
  on while any slew or load lies that close to its limit (run 29 left a bank's read data pin at
  64.01 fF). The views add `rse_func_120.sdc` beside the grade's `rse_func.sdc`.

| Figure | 1.3 (run 25, 120 MHz) | 1.4 target | 1.4 at 120 MHz (`rse`, run 31) | 1.4 at 140 MHz (`rse_140`, run 31) |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | both PASS on one build | SIGNOFF PASS | SIGNOFF PASS |
| Setup func, slow / typical / fast | +0.503 / +2.864 / +3.315 ns | met at every corner | +1.271 / +2.882 / +3.250 ns | +0.081 / +1.848 / +2.139 ns |
| Hold, every corner, both modes | +0.063 ns fast | met | +0.075 ns fast | +0.075 ns fast |
| Workload power `power_mw` | 34.52 mW | 36.7 mW at 120 MHz, 42.5 mW at 140 MHz | 34.64 mW | 39.69 mW |
| Clock network power `clock_power_mw` | 8.07 mW | 10.2 mW at 140 MHz | 7.97 mW | 9.23 mW |
| Cell area `cell_area_um2` | 1,097,634 um2 | 1,150,000 um2 | 1,109,233 um2 | same build |
| Die, 2:1 with the notch | 3,997,208 um2 | within 4,214,000 um2 | 3,997,208 um2 (2,827.44 x 1,413.72 um, unchanged) | same |
| Warp-and-stack latency; solve | 11; 1,106 cycles | 19; 2,000 | 11; 1,106 cycles | 11; 1,108 cycles |
| Stage balance, synthesis / placement / routed | 0.414 / 0.858 / 0.507 ns | 1.0 / 1.0 / 1.2 ns at 140 MHz | 0.414 / 0.199 / 0.323 ns at 7.143 ns | same |
| Clock tree at slow (`make check-clocks`) | mean 1.978, skew 0.358, below split 1.533 ns, slew 91.1 ps | 2.2, 0.40, 1.8 ns, 130 ps | mean 2.174, skew 0.358, below split 1.507 ns, slew 85.6 ps | same |
| SRAM lead at slow | 0.873 to 0.948 ns | banks 1.0 to 1.3 ns, star table 0.8 to 1.3 ns | banks 1.107 to 1.111 ns, star table 0.954 ns | same |
| IR drop, worse rail | 0.097% | 3% | 0.107% | 0.124% |
| Fanout, scan flush, four-state run, floorplan, ties, feed points, equivalence | pass | pass | pass (23 loads; SCAN PASS; XPROP PASS; every compare point proved) | pass |

The way there is in runs 28 to 32 (`runs/README.rst`): run 28 timed 1.3's layout at 140 MHz, run
29 laid out 1.3's RTL at 140 MHz, run 30 tried the two RTL changes, run 31 is the record and run 32
the release run. The commits after da1fc21 add only run 32's record and documents.

Releases: 1.0 is commit ddc16e9 (signed off on run 12), 1.1 is commit 9147ab6 with its records up
to 0d762cb (run 16), 1.2 is commit 8f6adf6 (run 20), 1.3 is commit 4e72ec5 (run 27; its layout was
first released at 9a5f744, run 26), and 1.4 is commit da1fc21 (run 32). Each builds from its own
commit; 1.2's checkout builds 1.1's database and applies its ECO to it.

## Targets and results

| Target (requirements) | Measured (release 1.4, run 31; at 120 MHz unless marked) | Check |
|---|---|---|
| Bit-exact against the reference model | every record, register and star entry of the bench runs, on the RTL and on the final netlist | `bench`, `gatesim` |
| Frame throughput at least 0.92 pixel per cycle | 0.9707 | `goals` |
| Tile throughput 1.0 pixel per cycle | 1.0000 | `goals` |
| Warp-and-stack latency at most 19 cycles | 11 | `goals` |
| Solve within 2,000 cycles of the last pixel | 1,106 at most (1,108 at 140 MHz) | `goals` |
| Mutants caught (85% of 30, 70% of 20) | 30 of 30, 19 of 20 | `mutants` |
| Coverage 90% of lines and branches | 100% and 100% | `coverage`, also in CI |
| Core clock 120 MHz and 25 MHz scan shift, setup | func +1.271 ns (slow), +2.882 ns (typical), +3.250 ns (fast); at 140 MHz +0.081, +1.848 and +2.139 ns; shift +3.459 ns (slow) | `slack` |
| Hold at every corner | func +0.200 ns (slow), +0.124 ns (typical), +0.075 ns (fast); shift +0.075 ns (fast); the same at 140 MHz | `slack` |
| Slew, capacitance and fanout; a buffer at each port | pass at every corner in both modes | `electrical` |
| Port registers within 0.5 ns of the mean clock arrival; clock-pin slew 150 ps at typical | port-register skew 0.187 ns; clock-pin slew 65.7 ps at most | `clocks` |
| Clock skew and insertion delay | clk at slow: mean 2.174 ns, skew 0.358 ns; at fast: mean 0.959 ns; clock power 7.97 of 34.64 mW (9.23 of 39.69 mW at 140 MHz) | `clocks`, `power`, `make check-clocks` |
| SRAM clocks ahead of the registers (1.4: banks 1.0 to 1.3 ns, star table 0.8 to 1.3 ns at slow) | banks 1.107 to 1.111 ns and star table 0.954 ns at slow; 0.438 to 0.492 ns at fast | `make check-clocks` |
| Detailed route without violations | 0 router violations and 0 antenna violations | `routing`, `antenna` |
| DRC (kit's KLayout deck, no waiver) and LVS | DRC: no marker with the kit's KLayout deck and its extra rules (density not checked). LVS: clean, SRAMs as black boxes | `drc`, `lvs` |
| Static IR drop 3% per rail | 0.107% (1.28 mV) on the worse rail at 34.64 mW, 0.124% (1.49 mV) at 39.69 mW and 140 MHz, fed at 220 points on `VDD` and 224 on `VSS` | `ir` |
| Stage balance within 1.2 ns after routing | 0.323 ns, extracted, slow, at 7.143 ns (0.414 ns at synthesis, 0.199 ns at placement, each within 1.0 ns) | `make check-balance`, `check-placed-balance`, `check-routed-balance` |
| Register fanout in the pipeline at most 24 | 23 loads at most | `make check-routed-fanout` |
| Outline 2:1 with the north-east quarter notched, at most 4,214,000 um2 | die 2,827.44 x 1,413.72 um (3,997,208 um2, aspect 2.0), core 2,804.16 x 1,391.04 um | `goals`, `make check-routed-floorplan` |
| Layers Metal1 to TopMetal1, nothing on TopMetal2 | held | `make check-routed-floorplan` |
| Cell count (planned 31,000; the locked ceiling 62,000) | 61,210 cells in the synthesized netlist by sign-off's count (1.3: 61,220; 1.2: 72,503); under the ceiling, over the planned size | `size` |

## What is closed and what is open

Closed: every target of release 1.4 above at both clocks, the requirements' targets below, the
specification (`doc/spec.rst`, with the speed grade, the SRAM lead derivation and the RTL that was
tried and not taken; `doc/interface.rst`), the design review (`doc/design_review.rst`, with the
findings G1 to G4 of release 1.4), the bit-exact model and its vectors, the RTL of release 1.3, the
self-checking bench with its mutants and coverage (locked as released in 1.0), the constraints of
both modes at both grades, the flow from synthesis to GDS and views at 140 MHz, and the integration
notes with port timing from run 31's views and the room at each port at both grades. Nothing is
listed in `signoff/pending`, and no target of 1.1 to 1.4 is open.

What the sign-off runs do not prove, and what was noticed and left as it is:

- Setup at 140 MHz is met with +0.081 ns at slow. The worst path is the bank read into W3, which
  depends on the SRAM clock lead (1.107 to 1.111 ns); repair cannot shorten the banks'
  clock-to-output, and a longer lead would cost insertion delay against the 2.2 ns target (2.174 ns
  now).
- The clock tree builder groups its gate buffers by count: with 11 fewer gate buffers (run 30) it
  put 24 taps into three groups instead of 26 into four, each with a repeater, and the register
  tree's skew rose to 0.70 ns on estimates. A netlist change that moves the count of clock gates
  and stand-ins can therefore move the tree past its targets.
- The mutant draw leaves one survivor in control logic (19 of 20 caught): mutant 105 removes the
  reset of `u_warp_stack.u_loader.column`. No bench can see it at the ports, since the first beat
  after a reset is always a header and every header clears `column` (the specification's
  "Mutants"). The locked bench gets no test for it.
- A second mutant draw (`--seed 2`, run as a probe, not by sign-off) leaves one survivor that the
  specification does not list: the loader's `WARP_E` select held at 0. The bench never reads the
  `WARP` registers while a frame's first header waits, so the locked bench misses it.
- In a build with the register read's sample stage (run 30's RTL), OpenROAD stopped twice with
  signal 11 in the ECO's second round of timing repair (`UnbufferMove`). Release 1.4's build does
  not reach that move, but the ECO's `repair_timing` keeps buffer removal on.
- A stricter reading of the kit's antenna deck, which counts a diode only on the layers already
  joined, marked one net of release 1.3's GDS at a cumulative ratio of 201.1 against 200
  (`runs/27_release_1_3_views.rst`). It was not run on release 1.4's GDS. Sign-off's antenna check
  and the kit's own deck pass the block.
- The sample gate of the window loader (`u_loader.u_sample_gate`, 156 flip-flops) is open in
  almost every cycle of the workload and saves only the flip-flops' feedback gates. `k2_copy`
  (80 flip-flops) reloads in every cycle and stays ungated.
- Shared tie nets reach 425 um (`u_solve.c02_RESET_B_tie_6`, run 31), since a
  register bus spreads over its unit; 210 ties keep one pin (the reset synchronizers' data pins, the
  scan outputs, 103 inverters with a tied input and pins of no bus).
- Power recovery after the tree resized about 300 cells and saved about 1,600 um2 in release 1.3;
  it was not measured again at 140 MHz.
- The flow's own extraction after detailed routing reads setup about 0.03 ns worse than sign-off at
  140 MHz (+0.051 against +0.081 ns). The ECO asks repair for 0.3 ns but reaches +0.051 ns, since
  the bank read binds.
- No wider routing rule is applied to the tree's top edges, since the tree met its targets without
  one.
- The scan chains hop over the bank row.
- The block carries no spare cells, so a change that needs a gate is a base-layer ECO.

The block is flat, so there is no flat-timing script across a hierarchy. Release 1.1's clock tree
against 1.0's is in `runs/16_release_1_1.rst`, release 1.2's ECO in `runs/19_release_1_2_eco.rst`
and `runs/20_release_1_2.rst` (built from commit 8f6adf6), and release 1.2's area and power split,
from which 1.3's levers were chosen, in `runs/21_release_1_2_split.rst`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys (with
`read_slang`), OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Building and testing

The test command is `bash .ci/run`. It checks the model, runs
`signoff run signoff/rse.toml --only lock,design,bench,mutants,coverage`, then
`signoff run signoff/rse_140.toml --only lock,design,bench` at the grade, and the four-state
simulation, checks the stage balance at synthesis, runs the flow through global placement (`make
ci-flow`, at 7.143 ns), the early sign-off of the grade on the placed database (`make ci-early`), the floorplan check
(`make ci-floorplan`), the stage balance and the tie check on the placed block, and ends with a line
of passed and failed steps.

`make check-model` runs the reference model against every vector case. It repeats the model's own
checks, regenerates each case of `tests/cases/` into `build/rse/model_cases` and fails on any file
that differs or is missing. After a change to the model, `python3 model/gen_vectors.py` rewrites
`tests/cases/` in place (case names as arguments write only those), and the vectors are committed
together with the change.

Flow stages run by make, each from the checkpoint of the one before, and a stage runs again only
when the content of its inputs changes:

```
make synth floorplan scan pdn global_place scan_stitch place   # through placement
make cts global_route detail_route eco fill final gds views   # back end and hand-off views
make signoff                                                   # all of it, sign-off and own scripts
```

`make signoff` builds the block to GDS and views, writes the grade's design file, starts `signoff
run signoff/rse.toml` and `signoff run signoff/rse_140.toml` on it, and
runs the project's own scripts while the sign-off run goes: `check-balance` and
`check-placed-balance` (the warp-and-stack ranks at synthesis and placement, within 1.0 ns),
`check-xprop` (four-state Icarus simulation through reset), `check-scan` (a flush through every scan
chain of the final netlist), `check-routed-floorplan` (utilization of the L, keep-outs, pin sides,
macro orientation, layers and scan flip-flops), `check-routed-balance` (the ranks, extracted,
within 1.2 ns), `check-routed-fanout` (register fanout through buffers), `check-routed-ties` (pins
per tie cell, at most 8, tie net length and distance from the pins' centre), `check-clocks` (mean
insertion delay, skew, clock-pin slew at typical, delay below the first split and the SRAM lead)
and `check-power-sources` (the committed IR feed points on the built straps). It fails if any part
fails, and ends with `signoff: the configuration and every script passed`. The same checks run on
the netlist or a placed database as `check-fanout`, `check-ties` and `ci-floorplan`. After a
sign-off run, `make clock-report` splits the tree's cells, wire, stage delays and power by level,
`make clock-picture DB=... PNG=...` draws the tree, and `make area-power-split` splits cell area
by kind and unit and the workload power by group and unit. The stages take `THREADS` (8 by
default); routing results depend on it.

The IR check feeds each supply where an assumed chip grid on TopMetal2 crosses the block's straps
(`doc/integration.rst`, "IR drop"). `make power-sources` rewrites those points in
`signoff/rse.block.toml`, which both configurations include, from the power grid of `DB` (by
default `build/rse/pdn.odb`), and
`make check-power-sources` fails when a committed point is not on a TopMetal1 strap of its net in
`DB` (by default `build/rse/final.odb`), or when a strap that the chip grid crosses has none.

`build/` holds every output and is not committed. The model's vectors are regenerated with
`python3 model/gen_vectors.py`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rse` |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model, vector generator, model checks |
| `tests/cases/` | generated vectors |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the tie sharing of synthesis and the abstract's antenna figures |
| `scripts/` | the project's own checks (floorplan, stage balance, fanout, tie cells, clock tree, scan shift, four-state), the clock report and picture, the area and power split, and the IR feed points and their check |
| `signoff/` | the sign-off configurations (`rse.toml` at 120 MHz, `rse_140.toml` at the grade), the block file they share, the locked limits and the pending list |
| `eco/` | comparisons of DEF, GDS and views between two builds, kept for the next ECO |
| `tests/faults/` | the deliberate faults of the GDS comparison and of the tie check |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each |
