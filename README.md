# Naktong-RSE

Naktong-RSE is the star-matched registration and stacking engine of a space-debris survey camera,
built as one flat hard block, `rse`, on IHP SG13G2 at 120 MHz. It measures up to 64 reference stars
in the raw pixel stream, fits an affine transform to them exactly, warps the frame store's source
windows through that transform with bilinear interpolation, and stacks every output pixel into a
sigma-clipped running record. It holds about 72,000 cells at synthesis, five SRAM macros (a 64x64 star table and
four 512x32 window banks) and an L-shaped outline whose north-east quarter is left to the
frame-store memory controller.

![Routed block, run 05](runs/img/run05_final.png)

The figures below come from the commits and runs named in the table. The records are in `runs/`.

The block is **not signed off**. One whole `make signoff` (run 05, commit da6f831) built the
GDS and the views and ran every check of the `signoff` command in modes `func` and `shift` at the
slow, typical and fast corners, then the project's own scripts. Its verdict was
**SIGNOFF OPEN**: every check that failed is listed in `signoff/pending` with its figure. Setup is
met in both modes at all three corners with extracted parasitics, and hold at the slow and typical
corners; what stays open is hold at 4 endpoints at the fast corner (22 ps at most), a few long
nets over the slew and capacitance limits, and the clock at the crowded corner by the tile ports
(port-register skew and clock-pin slew).

## Targets and results

| Target (requirements) | Measured | Run, commit |
|---|---|---|
| Bit-exact against the reference model | every record, register and star entry of 11 bench runs, on the RTL and on the final netlist | run 05 (`bench`, `gatesim`) |
| Frame throughput at least 0.92 pixel per cycle | 0.9707 | run 05 (`goals`) |
| Tile throughput 1.0 pixel per cycle | 1.0000 | run 05 (`goals`) |
| Warp-and-stack latency at most 19 cycles | 11 | run 05 (`goals`) |
| Solve within 2,000 cycles of the last pixel | 1,106 at most | run 05 (`goals`) |
| Mutants caught (85% of 30, 70% of 20) | 30 of 30, 18 of 20 | run 05 (`mutants`) |
| Coverage 90% of lines and branches | 100% and 100% | run 05 (`coverage`), also in CI |
| Core clock 120 MHz and 25 MHz scan shift, setup at the slow corner | func +0.129 ns (slow), +2.224 ns (typical), +2.792 ns (fast); shift +4.087 ns (slow) | run 05 (`slack`) |
| Hold at the fast corner (and at slow and typical) | slow +0.080 ns, typical +0.059 ns; fast -0.022 ns at 4 of 17,455 endpoints in both modes (open) | run 05 (`slack`) |
| Slew, capacitance and fanout | at the slow corner 9 pins over the slew limit (worst 4.182 ns against 2.507 ns) and 6 over 300 fF (worst 325.9 fF); fanout and port buffers pass | run 05 (`electrical`), open |
| Port registers within 0.5 ns of the mean clock arrival; clock-pin slew 150 ps at typical | port-register skew 0.586 ns at slow (13 of 347 over); clock-pin slew 199.9 ps at typical (31 of 8,561 pins over) | run 05 (`clocks`), open |
| Clock skew and insertion delay (own script) | clk: latency mean 2.933 ns, skew 1.061 ns at slow; 1.287 ns and 0.511 ns at fast; cfg_clk skew 0.032 ns | run 05 (`make check-clocks`) |
| SRAM clocks about 1.0 ns ahead at the slow corner | 0.707 to 0.765 ns at slow, 0.382 to 0.404 ns at fast | run 05 (`make check-clocks`) |
| Detailed route without violations | 0 router violations and 0 antenna violations; sign-off's routing and antenna checks pass | run 05 |
| DRC (kit's KLayout deck, no waiver) and LVS | DRC: no marker with the kit's KLayout deck (density not checked). LVS: clean, SRAMs as black boxes | run 05 (`drc`, `lvs`) |
| Static IR drop 3% per rail | 0.37% (4.48 mV, VSS) and 0.29% (VDD) at 56.0 mW, fed at 228 points a net (see below) | run 05 (`ir`) |
| Stage balance within 1.2 ns after routing | 0.626 ns (W4 5.968 to W7 6.594 ns), extracted, slow | run 05 (`make check-routed-balance`) |
| Register fanout in the pipeline at most 24 | 22 loads at most | run 05 (`make check-routed-fanout`) |
| Outline 2:1 with the north-east quarter notched, 53% start | die 2,903.04 x 1,451.52 um, L-shaped die 3.160 mm2, L core 3.062 mm2, 52.68% at the floorplan | run 05 (`make check-routed-floorplan`) |
| Layers Metal1 to TopMetal1, nothing on TopMetal2 | held | run 05 (`make check-routed-floorplan`) |
| Cell count (planned 31,000; the locked ceiling 62,000) | 72,503 cells in the synthesized netlist, 64,136 of them logic (sign-off's count); over the planned size, within the size check's 1.5 times the ceiling | run 05 (`size`) |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design review table
(`doc/design_review.rst`), the bit-exact model and its vectors, the RTL with `SLOTS` = 6 (frozen
at fd9d535), the self-checking bench with its mutants and coverage, the constraints of both
modes, and the flow from synthesis to GDS and views with its ECO stage. On run 05 sign-off passes
26 checks, among them setup in both modes at every corner, routing, antennas, DRC, LVS,
equivalence with the RTL and the synthesized netlist, gate-level simulation, crossings, power and
IR drop, and the project's scripts all pass.

Open (the first three in `signoff/pending`):

- Slew and capacitance at the slow corner, in both modes: 9 pins over the slew limit, worst
  4.182 ns against 2.507 ns at `_111367_/A2` behind `_111365_/Y`, which drives 325.9 fF; 6 pins
  over 300 fF. The ECO repairs timing only; a slew and capacitance repair has to join it.
- The clock at the corner by the tile ports: port-register skew 0.586 ns against 0.5 ns at the
  slow corner (13 of 347 port registers), and clock-pin slew 199.9 ps against 150 ps at typical
  (31 of 8,561 pins). Legalization moved leaf buffers there up to 300 um from their registers,
  because the loader's cells fill that corner; the ECO's buffers among the registers brought the
  slew down to this (run 04, without them, read 281 ps at 92 pins). The cure is a placement change near that corner and
  a new run from global placement.
- Hold at the fast corner: -0.022 ns at 4 of 17,455 endpoints in both modes, all at the loader's
  `head_entry` registers. The flow's own extraction read +0.015 ns; its extraction scales
  resistance and capacitance by 0.89, sign-off scales capacitance by 0.88.
- The SRAM clocks lead the registers by 0.71 to 0.77 ns at the slow corner after routing, under
  the plan's 1.0 ns, because the lead is set from placement estimates. Setup and hold at the
  banks pass.
- The cell count, 72,503 at synthesis by sign-off's count, is over the planned size: 8,287 tie
  cells on the reset pins of flip-flops without reset, and the delay-oriented mapping script.
- `make signoff` ran on a build folder whose earlier stages were reused by content hash: synthesis
  to placement from run 04, which started from an empty build folder at eight threads; the clock
  tree ran at six threads, the rest at eight. The clock tree stage run again at eight threads from
  the same placed database gave a byte-identical `cts.odb`. One rebuild of all stages in a single
  `make signoff` from an empty build folder has not been run.

The block is flat, so there is no flat-timing script across a hierarchy.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys (with
`read_slang`), OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Building and testing

The test command is `bash .ci/run`. It checks the model, runs
`signoff run signoff/rse.toml --only lock,design,bench,mutants,coverage` and the four-state
simulation, the flow through global placement (`make ci-flow`), the early sign-off on the placed
database (`make ci-early`) and the floorplan check (`make ci-floorplan`), and ends with a line of
passed and failed steps.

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

`make signoff` builds to GDS and views, runs `signoff run signoff/rse.toml` with every check, and
then the project's own scripts on the routed block: `check-xprop` (four-state Icarus simulation
through reset), `check-scan` (a flush through every scan chain of the final netlist),
`check-routed-floorplan` (utilization of the L, keep-outs, pin sides, macro orientation, layers
and scan flip-flops), `check-routed-balance` (the warp-and-stack ranks, extracted),
`check-routed-fanout` (register fanout through buffers) and `check-clocks` (skew, insertion delay
and the SRAM clocks' lead at both corners). It fails if any of them fails. The same checks run on
the netlist or a placed database as `check-balance`, `check-fanout` and `ci-floorplan`. The stages
take `THREADS` (8 by default); routing results depend on it.

The IR check feeds each supply where an assumed chip grid on TopMetal2 crosses the block's straps
(`doc/integration.rst`, "IR drop"); `scripts/power_sources.tcl` writes those points into
`signoff/rse.toml`.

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
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (floorplan, stage balance, fanout, clock tree, scan shift, four-state) and the IR feed points |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each |
