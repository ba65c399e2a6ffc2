# Naktong-RSE

Naktong-RSE is the star-matched registration and stacking engine of a space-debris survey camera,
built as one flat hard block, `rse`, on IHP SG13G2 at 120 MHz. It measures up to 64 reference stars
in the raw pixel stream, fits an affine transform to them exactly, warps the frame store's source
windows through that transform with bilinear interpolation, and stacks every output pixel into a
sigma-clipped running record. It holds about 72,000 cells at synthesis, five SRAM macros (a 64x64 star table and
four 512x32 window banks) and an L-shaped outline whose north-east quarter is left to the
frame-store memory controller.

![Routed block, run 12](runs/img/run12_final.png)

Release 1.0 is **signed off**. Run 12 (commit c52dc48) ran `make signoff THREADS=8
SIGNOFF_ARGS=--record` from an empty build folder, built the GDS and the views in one pass, ran
every check of the `signoff` command in modes `func` and `shift` at the slow, typical and fast
corners, and then the project's own scripts. Its verdict was **SIGNOFF PASS** (29 checks passed;
frozen, rebuilt, levels, faults and record not applicable), with an empty `signoff/pending`, and
every script passed. The commit tagged `v1.0` carries the design, constraints and flow of c52dc48;
the commits after it add only the run's records and documents. The figures below come from run 12,
and the records are in `runs/`.

## Targets and results

| Target (requirements) | Measured | Run 12 check |
|---|---|---|
| Bit-exact against the reference model | every record, register and star entry of the bench runs, on the RTL and on the final netlist | `bench`, `gatesim` |
| Frame throughput at least 0.92 pixel per cycle | 0.9707 | `goals` |
| Tile throughput 1.0 pixel per cycle | 1.0000 | `goals` |
| Warp-and-stack latency at most 19 cycles | 11 | `goals` |
| Solve within 2,000 cycles of the last pixel | 1,106 at most | `goals` |
| Mutants caught (85% of 30, 70% of 20) | 30 of 30, 18 of 20 | `mutants` |
| Coverage 90% of lines and branches | 100% and 100% | `coverage`, also in CI |
| Core clock 120 MHz and 25 MHz scan shift, setup | func +0.227 ns (slow), +2.616 ns (typical), +3.056 ns (fast); shift +3.952 ns (slow) | `slack` |
| Hold at every corner | func +0.114 ns (slow), +0.123 ns (typical), +0.076 ns (fast); shift the same within 0.1 ps | `slack` |
| Slew, capacitance and fanout; a buffer at each port | pass at every corner in both modes | `electrical` |
| Port registers within 0.5 ns of the mean clock arrival; clock-pin slew 150 ps at typical | port-register skew 0.167 ns; every clock pin within 150 ps | `clocks` |
| Clock skew and insertion delay | clk at slow: mean 3.011 ns, skew 0.817 ns; at fast: 1.325 ns and 0.353 ns; clock power 22.9 of 52.8 mW | `clocks`, `power`, `make check-clocks` |
| SRAM clocks about 1.0 ns ahead at the slow corner | 0.944 to 1.044 ns at slow, 0.486 to 0.528 ns at fast | `make check-clocks` |
| Detailed route without violations | 0 router violations and 0 antenna violations | `routing`, `antenna` |
| DRC (kit's KLayout deck, no waiver) and LVS | DRC: no marker with the kit's KLayout deck (density not checked). LVS: clean, SRAMs as black boxes | `drc`, `lvs` |
| Static IR drop 3% per rail | 0.22% (2.63 mV) on the worse rail at 52.8 mW, fed at 228 points a net | `ir` |
| Stage balance within 1.2 ns after routing | 0.910 ns, extracted, slow | `make check-routed-balance` |
| Register fanout in the pipeline at most 24 | 22 loads at most | `make check-routed-fanout` |
| Outline 2:1 with the north-east quarter notched, at most 4,214,000 um2 | die 2,903.04 x 1,451.52 um (4,213,821 um2, aspect 2.0), core 2,880.0 x 1,428.84 um | `goals`, `make check-routed-floorplan` |
| Layers Metal1 to TopMetal1, nothing on TopMetal2 | held | `make check-routed-floorplan` |
| Cell count (planned 31,000; the locked ceiling 62,000) | 72,503 cells in the synthesized netlist, 64,136 of them logic (sign-off's count); over the planned size, within the size check's 1.5 times the ceiling | `size` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design review table
(`doc/design_review.rst`), the bit-exact model and its vectors, the RTL with `SLOTS` = 6 (frozen
at fd9d535), the self-checking bench with its mutants and coverage, the constraints of both modes
(the test controls held by case analysis in each, with no multicycle path), and the flow from
synthesis to GDS and views with its ECO stage. On run 12 sign-off passes 29 checks, among them setup
and hold in both modes at every corner, port-register skew, routing, antennas, DRC, LVS, equivalence,
gate-level simulation, crossings, power and IR drop, and the project's scripts all pass.

Nothing is listed in `signoff/pending`. The path there went through runs 05 and 07 (SIGNOFF FAIL
on the clock tree, slew at an SRAM pin and two port buffers), runs 08 and 09 (stopped in the ECO),
run 10 (registers moved across clock-gate branches) and run 11 (one far clock pin and one tree
buffer at 9 loads); each has its record in `runs/`. What remains is outside the limits:

- The cell count, 72,503 at synthesis by sign-off's count, is over the planned size: 8,287 tie
  cells on the reset pins of flip-flops without reset, and the delay-oriented mapping script.
- The clock skew is 0.82 ns routed (run 12), against the 0.4 ns the tree aims at: the gated branches'
  mean arrivals span about 0.5 ns, which padding the early gates does not close.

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
