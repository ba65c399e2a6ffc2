# Naktong-RSE

Naktong-RSE is the star-matched registration and stacking engine of a space-debris survey camera,
built as one flat hard block, `rse`, on IHP SG13G2 at 120 MHz. It measures up to 64 reference stars
in the raw pixel stream, fits an affine transform to them exactly, warps the frame store's source
windows through that transform with bilinear interpolation, and stacks every output pixel into a
sigma-clipped running record. It holds about 72,000 cells at synthesis, five SRAM macros (a 64x64 star table and
four 512x32 window banks) and an L-shaped outline whose north-east quarter is left to the
frame-store memory controller.

![Routed block, run 16](runs/img/run16_final.png)

Release 1.1 is **signed off**. Run 16 (commit 9147ab6) ran `make signoff THREADS=8
SIGNOFF_ARGS=--record` from a clean checkout and an empty build folder, built the GDS and the views
in one pass, ran every check of the `signoff` command in modes `func` and `shift` at the slow,
typical and fast corners, and then the project's own scripts. Its verdict was **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not
applicable), with an empty `signoff/pending`, and every project script passed: the four-state run, the scan flush of the nine chains, the floorplan check, stage balance, fanout and the clock tree's targets (`signoff: the command and every script passed`). The figures below come from run 16, and the records are in
`runs/`; the commits after 9147ab6 add only run 16's records and documents.

Release 1.1 rebuilds the `clk` tree from the floorplan so that it is balanced by construction,
with buffers sized for their loads (`doc/spec.rst`, "Clock tree"). The RTL, the outline, the macro
places, the pins and the function are those of release 1.0. The shorter tree moves the block's
clock latency, which a chip top balanced on the 1.0 views must rebalance (`doc/integration.rst`,
"Clock latency from release 1.1"). Release 1.0 was signed off on run 12; it is commit ddc16e9 (the
design, constraints and flow of c52dc48 with run 12's records) and still builds from that commit.

## Clock tree, 1.0 against 1.1

| Figure, `clk` | 1.0 (run 12) | 1.1 target | 1.1 (run 16) |
|---|---|---|---|
| Mean register insertion delay, slow | 3.01 ns | 2.2 ns or less | 2.099 ns |
| Register skew, slow (SRAM branch aside) | 0.82 ns | 0.40 ns or less | 0.353 ns |
| Clock network power, workload (sign-off's grouping) | 22.9 mW | 18.3 mW or less | 10.2 mW |
| Clock-pin slew, typical, flow's own reading | 50.4 ps | 130 ps or less | 108.5 ps |
| Clock delay below the tree's first split, slow | 3.02 ns | 1.8 ns or less | 1.60 ns |
| Port-register skew, slow (`signoff` clocks) | 0.167 ns | 0.2 ns or less | 0.165 ns |
| SRAM lead, slow / fast | 0.94 to 1.04 / 0.49 to 0.53 ns | about 1.0 ns at slow (0.8 to 1.2), bank holds met at fast | 0.83 to 1.00 / 0.36 to 0.42 ns, bank holds met |
| Mean insertion delay and skew, fast | 1.33 / 0.35 ns | | 0.93 / 0.19 ns |
| Clock buffers and gates | 2,791 buffers (2,677 `buf_16`), 56 gates | | 1,679 buffers (304 `buf_16`), 152 gates (56 and 96 clones) |
| Hold buffers (tree stage, global route, ECO) | 1,892 | | 667 |
| Worst setup, func, slow | +0.227 ns | | +0.466 ns |
| Worst hold, func, fast | +0.076 ns | | +0.075 ns |
| Stage balance (set by W7 against W3 or W4) | 0.910 ns | 1.2 ns or less | 0.611 ns |

`make check-clocks` holds the tree's targets and fails above them. On run 12's tree it fails on the
mean insertion delay, the skew and the delay below the first split (`runs/13_clock_tree_1_0.rst`).
Runs 14 and 15 passed sign-off with the new tree but missed the mean insertion delay and the SRAM
lead, because the tree stage put buffers at the root for a lead that the flow's own extraction
misread (`runs/14_tree_by_construction.rst`, `runs/15_tree_signoff_pass.rst`).

## Targets and results

| Target (requirements) | Measured (run 16) | Check |
|---|---|---|
| Bit-exact against the reference model | every record, register and star entry of the bench runs, on the RTL and on the final netlist | `bench`, `gatesim` |
| Frame throughput at least 0.92 pixel per cycle | 0.9707 | `goals` |
| Tile throughput 1.0 pixel per cycle | 1.0000 | `goals` |
| Warp-and-stack latency at most 19 cycles | 11 | `goals` |
| Solve within 2,000 cycles of the last pixel | 1,106 at most | `goals` |
| Mutants caught (85% of 30, 70% of 20) | 30 of 30, 18 of 20 | `mutants` |
| Coverage 90% of lines and branches | 100% and 100% | `coverage`, also in CI |
| Core clock 120 MHz and 25 MHz scan shift, setup | func +0.466 ns (slow), +2.535 ns (typical), +3.235 ns (fast); shift +3.174 ns (slow) | `slack` |
| Hold at every corner | func +0.182 ns (slow), +0.139 ns (typical), +0.075 ns (fast); shift the same within 0.1 ps | `slack` |
| Slew, capacitance and fanout; a buffer at each port | pass at every corner in both modes | `electrical` |
| Port registers within 0.5 ns of the mean clock arrival; clock-pin slew 150 ps at typical | port-register skew 0.165 ns; clock-pin slew 66.6 ps at most | `clocks` |
| Clock skew and insertion delay | clk at slow: mean 2.099 ns, skew 0.353 ns; at fast: mean 0.929 ns; clock power 10.2 of 39.9 mW | `clocks`, `power`, `make check-clocks` |
| SRAM clocks about 1.0 ns ahead at the slow corner | 0.830 to 1.000 ns at slow, 0.362 to 0.418 ns at fast | `make check-clocks` |
| Detailed route without violations | 0 router violations and 0 antenna violations | `routing`, `antenna` |
| DRC (kit's KLayout deck, no waiver) and LVS | DRC: no marker with the kit's KLayout deck (density not checked). LVS: clean, SRAMs as black boxes | `drc`, `lvs` |
| Static IR drop 3% per rail | 0.15% (1.78 mV) on the worse rail at 39.9 mW, fed at 228 points a net | `ir` |
| Stage balance within 1.2 ns after routing | 0.611 ns, extracted, slow | `make check-routed-balance` |
| Register fanout in the pipeline at most 24 | 22 loads at most | `make check-routed-fanout` |
| Outline 2:1 with the north-east quarter notched, at most 4,214,000 um2 | die 2,903.04 x 1,451.52 um (4,213,821 um2, aspect 2.0), core 2,880.0 x 1,428.84 um | `goals`, `make check-routed-floorplan` |
| Layers Metal1 to TopMetal1, nothing on TopMetal2 | held | `make check-routed-floorplan` |
| Cell count (planned 31,000; the locked ceiling 62,000) | 72,503 cells in the synthesized netlist, 64,136 of them logic (sign-off's count); over the planned size, within the size check's 1.5 times the ceiling | `size` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design review table
(`doc/design_review.rst`), the bit-exact model and its vectors, the RTL with `SLOTS` = 6 (frozen
at fd9d535), the self-checking bench with its mutants and coverage (locked as released in 1.0),
the constraints of both modes (the test controls held by case analysis in each, with no multicycle
path), the flow from synthesis to GDS and views with the 1.1 clock tree and its ECO stage, and the
integration notes with port timing from run 16's views. Nothing is listed in `signoff/pending`, and no target of the clock tree is open.

Two notes of the sign-off runs say what is not proved:

- The equivalence of the RTL and the final netlist rests on 20,000 random cycles for 40 of 28,061
  compare points, bits 0 to 4 of the loader's `g_step_gate[0].start_x`, `start_y`, `row_base_x`,
  `row_base_y`, `tile_base_x` and `tile_base_y` (runs 12, 14, 15 and 16 alike). These flip-flops have
  no reset and form a closed loop among themselves. The operands are shifted left by 5 and the
  offsets end in six zero bits, so the low bits are 0 once the first frame-first header has loaded
  them, and keep their power-up value until then. The netlist is the same circuit, but a proof from
  matching start states can show them 0 only by assuming all 40 at once, with no starting case. A
  reset on these bits, or not storing the five bits that are always 0, would close the proof. Both
  change the RTL, which stays as released, and no flow change can close it.
- The bench's eleven runs took 40 s together on run 14 (sign-off's note), at the bench's aim of
  40 s, and 36.3 s on run 16. Above 40 s the gate-level simulation and the mutants take longer.

Noticed and left as they are:

- The cell count, 72,503 at synthesis by sign-off's count, is over the planned size: 8,287 tie
  cells on the reset pins of flip-flops without reset, and the delay-oriented mapping script.
- No wider routing rule is applied to the tree's top edges, since the tree met its targets without
  one. The root stands at x = 1,074 um, where its longest edge is shortest, not near 1,250 um.
- The SRAM lead's shortest pin, 0.830 ns at slow, is 0.03 ns inside the check's 0.8 ns bound.
- The scan chains hop over the bank row.
- `signoff run --release` was not run.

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
`check-routed-fanout` (register fanout through buffers) and `check-clocks` (the clock tree's targets: mean insertion delay, skew, clock-pin slew at typical,
delay below the first split and the SRAM lead). It fails if any of them fails. The same checks run on
the netlist or a placed database as `check-balance`, `check-fanout` and `ci-floorplan`. After a
sign-off run, `make clock-report` splits the tree's cells, wire, stage delays and power by level,
and `make clock-picture DB=... PNG=...` draws the tree. The stages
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
| `scripts/` | the project's own checks (floorplan, stage balance, fanout, clock tree, scan shift, four-state), the clock report and picture, and the IR feed points |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each |
