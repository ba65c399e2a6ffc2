# Naktong-RSE

Naktong-RSE is the star-matched registration and stacking engine of a space-debris survey camera,
built as one flat hard block, `rse`, on IHP SG13G2 at 120 MHz. It measures up to 64 reference stars
in the raw pixel stream, fits an affine transform to them exactly, warps the frame store's source
windows through that transform with bilinear interpolation, and stacks every output pixel into a
sigma-clipped running record. It holds about 61,000 cells at synthesis, five SRAM macros (a 64x64
star table and four 512x32 window banks) and an L-shaped outline whose north-east quarter is left to
the frame-store memory controller.

![Routed block of release 1.3 (run 25)](runs/img/run25_final.png)

## Release 1.3

Release 1.3 is **signed off**. Run 27 (commit 4e72ec5) ran `make signoff THREADS=8
SIGNOFF_ARGS=--release` from a clean checkout and an empty build folder, in one pass: it built the
block to GDS and views, ran `signoff run signoff/rse.toml` with the release bars, every check in
modes `func` and `shift` at the slow, typical and fast corners, and then the project's own scripts.
The verdict was **SIGNOFF PASS** (30 checks passed, the record compared with run 25's figures in
`runs/signoff.csv`; frozen, rebuilt, levels and faults not applicable), with an empty
`signoff/pending`, and every script passed (`signoff: the configuration and every script passed`).
The figures below come from the record run 25, whose final DEF runs 26 and 27 reproduced byte for
byte. The release bars leave out the kit's extra DRC rules on a block of this size; run 25 ran them
and passed.

Commit 4e72ec5 differs from the first release commit of 1.3, 9a5f744 (run 26), only in the hand-off
abstract: each signal pin of `rse.lef` now carries its antenna figures (gate area, port diode or
driver diffusion, and the block's own wire on the pin's layer), so that the chip router checks the
nets across the block's edge with the block's side of them (`doc/integration.rst`, "Hand-off
views"), and the views stage stops when any of its sessions fails. The layout, models,
parasitics and netlists are the same. The commits after 4e72ec5 add
only run 27's record and documents.

Release 1.3 is a new layout of release 1.2's function with less area and power. What changed:

- `rtl/` holds release 1.2's change, the core reset on 40 loader flip-flops (bits 0 to 4 of its
  start and base positions). Its reason is run 16's sign-off note that 40 of 28,061 compare points
  of the RTL comparison rested on random cycles. Release 1.2 made it as a metal-only ECO; the 1.2
  patch, its ECO stage and its second sign-off configuration are not in this checkout, and
  `signoff/rse.toml` signs off the whole function with every compare point proved.
- `rtl/` adds clock gates in front of twelve register banks (897 flip-flops) that clocked in every
  cycle while they held, chosen from release 1.2's power split by bank
  (`runs/21_release_1_2_split.rst`; the specification's "Scan and clock gating" lists them).
- Synthesis shares tie cells, at most 8 pins on a tie within one register bus or one SRAM port
  bus, and detailed placement puts each tie at its pins' centre: 1.2's 8,287 ties (8,247 in 1.3's
  netlist before sharing, since the 40 loader registers now have a reset) become 1,274 at synthesis
  and 1,265 once placed.
- Synthesis maps each unit with its own script: the warp-and-stack unit for delay as before, the
  centroid and solve units for delay against a 5.5 ns target with area recovery, and the rest for
  area. After the tree, a power recovery step downsizes cells with over 0.3 ns of slack, leaving
  the warp-and-stack unit and the clock network alone. Placement repairs the warp-and-stack ranks
  to a 0.8 ns margin, so that they stay balanced.
- The floorplan's rule gives a smaller outline from the smaller netlist: 2,827.44 by 1,413.72 um
  (1.2: 2,903.04 by 1,451.52 um), still 2:1 with the north-east quarter notched. Pins, straps and
  the IR feed points move with it (`doc/integration.rst`, "Release 1.3"). The block carries no
  spare cells, so a change that needs a gate is a base-layer ECO.

| Figure | 1.2 (run 20) | 1.3 target | 1.3 (run 25) |
|---|---|---|---|
| Cell area, sign-off `cell_area_um2` | 1,188,530 um2 | at most 1,105,000 um2 | 1,097,634 um2 |
| Workload power, sign-off `power_mw` | 39.93 mW | at most 36.7 mW | 34.52 mW |
| Clock network power, `clock_power_mw` | 10.2 mW | no more than 1.2's | 8.07 mW |
| Tie cells | 8,287, one pin each | at most 8 pins each, at their pins' centre | 1,265, at most 8 pins, within 25.4 um (x + y) of their pins' centre (`make check-routed-ties`) |
| Die, 53% at the floorplan, 2:1 with the notch | 4,213,821 um2 | smaller | 3,997,208 um2 (2,827.44 x 1,413.72 um) |
| Setup func slow | +0.466 ns | at least +0.30 ns | +0.503 ns |
| Hold, every corner, both modes | +0.075 ns fast | met | +0.063 ns fast |
| Stage balance | 0.611 ns routed | 1.0 ns at synthesis and placement, 1.2 ns routed | 0.414, 0.858 and 0.507 ns |
| Equivalence | every point proved (`rse_eco`) | every point proved (`rse`) | every point proved (`rtl`, `equiv`) |
| 1.1 clock targets (`make check-clocks`) | pass | pass | pass: mean 1.978 ns, skew 0.358 ns, SRAM lead 0.873 to 0.948 ns |
| Fanout, scan flush, four-state run, floorplan, IR at the regenerated points | pass | pass | pass; IR 0.097% on the worse rail |

The figures of 1.2 are run 20's, split by kind and unit in `runs/21_release_1_2_split.rst`; 1.3's
split is in `runs/25_record_1_3.rst`. The way there is in runs 22 to 25 (`runs/README.rst`).

Releases: 1.0 is commit ddc16e9 (signed off on run 12), 1.1 is commit 9147ab6 with its records up
to 0d762cb (run 16), 1.2 is commit 8f6adf6 (run 20), and 1.3 is commit 4e72ec5 (run 27; its layout was first released at 9a5f744, run 26). Each builds from its own commit; 1.2's checkout builds 1.1's database and applies its ECO to it.

## Targets and results

| Target (requirements) | Measured (release 1.3, run 25) | Check |
|---|---|---|
| Bit-exact against the reference model | every record, register and star entry of the bench runs, on the RTL and on the final netlist | `bench`, `gatesim` |
| Frame throughput at least 0.92 pixel per cycle | 0.9707 | `goals` |
| Tile throughput 1.0 pixel per cycle | 1.0000 | `goals` |
| Warp-and-stack latency at most 19 cycles | 11 | `goals` |
| Solve within 2,000 cycles of the last pixel | 1,106 at most | `goals` |
| Mutants caught (85% of 30, 70% of 20) | 30 of 30, 19 of 20 | `mutants` |
| Coverage 90% of lines and branches | 100% and 100% | `coverage`, also in CI |
| Core clock 120 MHz and 25 MHz scan shift, setup | func +0.503 ns (slow), +2.864 ns (typical), +3.315 ns (fast); shift +1.470 ns (slow) | `slack` |
| Hold at every corner | func +0.158 ns (slow), +0.116 ns (typical), +0.063 ns (fast); shift +0.063 ns (fast) | `slack` |
| Slew, capacitance and fanout; a buffer at each port | pass at every corner in both modes | `electrical` |
| Port registers within 0.5 ns of the mean clock arrival; clock-pin slew 150 ps at typical | port-register skew 0.180 ns; clock-pin slew 62.4 ps at most | `clocks` |
| Clock skew and insertion delay | clk at slow: mean 1.979 ns, skew 0.359 ns; at fast: mean 0.882 ns; clock power 8.07 of 34.52 mW | `clocks`, `power`, `make check-clocks` |
| SRAM clocks about 1.0 ns ahead at the slow corner | 0.873 to 0.948 ns at slow, 0.396 to 0.418 ns at fast | `make check-clocks` |
| Detailed route without violations | 0 router violations and 0 antenna violations | `routing`, `antenna` |
| DRC (kit's KLayout deck, no waiver) and LVS | DRC: no marker with the kit's KLayout deck (density not checked). LVS: clean, SRAMs as black boxes | `drc`, `lvs` |
| Static IR drop 3% per rail | 0.097% (1.16 mV) on the worse rail at 34.52 mW, fed at 220 points on `VDD` and 224 on `VSS` | `ir` |
| Stage balance within 1.2 ns after routing | 0.507 ns, extracted, slow (0.414 ns at synthesis, 0.858 ns at placement, each within 1.0 ns) | `make check-balance`, `check-placed-balance`, `check-routed-balance` |
| Register fanout in the pipeline at most 24 | 23 loads at most | `make check-routed-fanout` |
| Outline 2:1 with the north-east quarter notched, at most 4,214,000 um2 | die 2,827.44 x 1,413.72 um (3,997,208 um2, aspect 2.0), core 2,804.16 x 1,391.04 um | `goals`, `make check-routed-floorplan` |
| Layers Metal1 to TopMetal1, nothing on TopMetal2 | held | `make check-routed-floorplan` |
| Cell count (planned 31,000; the locked ceiling 62,000) | 61,220 cells in the synthesized netlist by sign-off's count, 59,866 of them logic (1.2: 72,503); under the ceiling, over the planned size | `size` |

## What is closed and what is open

Closed: every target of release 1.3 above, the requirements' targets below, the specification
(`doc/spec.rst`, `doc/interface.rst`), the design review (`doc/design_review.rst`, with the
findings F1 to F5 of release 1.3), the bit-exact model and its vectors, the RTL with the loader's
reset and the 1.3 clock gates, the self-checking bench with its mutants and coverage (locked as
released in 1.0), the constraints of both modes, the flow from synthesis to GDS and views, and the
integration notes with port timing from run 25's views. Nothing is listed in `signoff/pending`, and
no target of 1.1, 1.2 or 1.3 is open.

What the sign-off runs do not prove, and what was noticed and left as it is:

- The mutant draw leaves one survivor in control logic (19 of 20 caught): mutant 105 removes the
  reset of `u_warp_stack.u_loader.column`. No bench can see it at the ports, since the first beat
  after a reset is always a header and every header clears `column` (the specification's
  "Mutants"). The locked bench gets no test for it.
- A stricter reading of the kit's antenna deck, which counts a diode only on the layers already
  joined, marks one net of run 26's GDS at a cumulative ratio of 201.1 against 200
  (`u_warp_stack.u_loader.boundary_data[54]` at Metal2, `runs/27_release_1_3_views.rst`).
  Sign-off's antenna check and the kit's own deck pass it, and it is left as routed.
- The sample gate of the window loader (`u_loader.u_sample_gate`, 156 flip-flops) is open in
  almost every cycle of the workload and saves only the flip-flops' feedback gates. `k2_copy`
  (80 flip-flops) reloads in every cycle and stays ungated.
- Shared tie nets reach 449 um (`u_warp_stack.u_clip.w6_sign_RESET_B_tie_1`), since a
  register bus spreads over its unit; 210 ties keep one pin (the reset synchronizers' data pins, the
  scan outputs, 103 inverters with a tied input and pins of no bus).
- Power recovery after the tree resizes about 300 cells and saves about 1,600 um2; most of the
  area came from shared ties and the mapping by unit.
- The flow's own extraction after detailed routing reads setup about 0.13 ns worse than sign-off on
  the register file's read paths; the ECO repairs to 0.3 ns by that reading.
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
`signoff run signoff/rse.toml --only lock,design,bench,mutants,coverage` and the four-state
simulation, checks the stage balance at synthesis, runs the flow through global placement (`make
ci-flow`), the early sign-off on the placed database (`make ci-early`), the floorplan check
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

`make signoff` builds the block to GDS and views, starts `signoff run signoff/rse.toml` on it, and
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
`signoff/rse.toml` from the power grid of `DB` (by default `build/rse/pdn.odb`), and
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
| `signoff/` | the sign-off configuration (`rse.toml`), the locked limits and the pending list |
| `eco/` | comparisons of DEF, GDS and views between two builds, kept for the next ECO |
| `tests/faults/` | the deliberate faults of the GDS comparison and of the tie check |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each |
