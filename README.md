# Naktong-RSE

Naktong-RSE is the star-matched registration and stacking engine of a space-debris survey camera,
built as one flat hard block, `rse`, on IHP SG13G2 at 120 MHz. It measures up to 64 reference stars
in the raw pixel stream, fits an affine transform to them exactly, warps the frame store's source
windows through that transform with bilinear interpolation, and stacks every output pixel into a
sigma-clipped running record. It holds about 72,000 cells at synthesis, five SRAM macros (a 64x64 star table and
four 512x32 window banks) and an L-shaped outline whose north-east quarter is left to the
frame-store memory controller.

![Routed block, run 15](runs/img/run15_final.png)

Release 1.0 is **signed off** on run 12. It is commit ddc16e9 (the design, constraints and flow of
c52dc48 with run 12's records), and it still builds from that commit.

Release 1.1 rebuilds the `clk` tree from the floorplan so that it is balanced by construction,
with buffers sized for their loads. The RTL, the outline, the macro places, the pins and the
function stay as in 1.0. It is **not released yet**. Run 15 (commit f54fdea) ran `make signoff
THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout and an empty build folder in one pass. Its
verdict was **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not
applicable), and every project script passed except `check-clocks`, which holds the tree's targets
and failed on two of them: the mean insertion delay and the SRAM lead. Both come from root buffers
that the tree stage put in against a misread lead, and commit 9147ab6 removes the cause
(`runs/15_tree_signoff_pass.rst`). The figures below come from run 15 unless a column says
otherwise.

## Clock tree, 1.0 against 1.1

| Figure, `clk` | 1.0 (run 12) | 1.1 target | Run 15 |
|---|---|---|---|
| Mean register insertion delay, slow | 3.01 ns | 2.2 ns or less | 2.57 ns, missed |
| Register skew, slow (SRAM branch aside) | 0.82 ns | 0.40 ns or less | 0.385 ns |
| Clock network power, workload (sign-off's grouping) | 22.9 mW | 18.3 mW or less | 10.2 mW |
| Clock-pin slew, typical, flow's own reading | 50.4 ps | 130 ps or less | 107.4 ps |
| Clock delay below the tree's first split, slow | 3.02 ns | 1.8 ns or less | 1.62 ns |
| Port-register skew, slow (`signoff` clocks) | 0.167 ns | 0.2 ns or less | 0.169 ns |
| SRAM lead, slow / fast | 0.94 to 1.04 / 0.49 to 0.53 ns | about 1.0 ns at slow (0.8 to 1.2), bank holds met at fast | 1.43 to 1.53 / 0.63 to 0.66 ns, missed at slow; bank holds met |
| Mean insertion delay and skew, fast | 1.33 / 0.35 ns | | 1.13 / 0.16 ns |
| Hold buffers | 1,892 | | 681 |

`make check-clocks` holds these targets and fails above them. On run 12's tree it fails on the mean
insertion delay, the skew and the delay below the first split (`runs/13_clock_tree_1_0.rst`).

## Targets and results

| Target (requirements) | Measured (run 15) | Check |
|---|---|---|
| Bit-exact against the reference model | every record, register and star entry of the bench runs, on the RTL and on the final netlist | `bench`, `gatesim` |
| Frame throughput at least 0.92 pixel per cycle | 0.9707 | `goals` |
| Tile throughput 1.0 pixel per cycle | 1.0000 | `goals` |
| Warp-and-stack latency at most 19 cycles | 11 | `goals` |
| Solve within 2,000 cycles of the last pixel | 1,106 at most | `goals` |
| Mutants caught (85% of 30, 70% of 20) | 30 of 30, 18 of 20 | `mutants` |
| Coverage 90% of lines and branches | 100% and 100% | `coverage`, also in CI |
| Core clock 120 MHz and 25 MHz scan shift, setup | func +0.346 ns (slow), +2.512 ns (typical), +3.228 ns (fast); shift +2.798 ns (slow) | `slack` |
| Hold at every corner | func +0.248 ns (slow), +0.128 ns (typical), +0.061 ns (fast); shift the same within 0.1 ps | `slack` |
| Slew, capacitance and fanout; a buffer at each port | pass at every corner in both modes | `electrical` |
| Port registers within 0.5 ns of the mean clock arrival; clock-pin slew 150 ps at typical | port-register skew 0.169 ns; clock-pin slew 63.9 ps at most | `clocks` |
| Clock skew and insertion delay | clk at slow: mean 2.574 ns, skew 0.385 ns; at fast: 1.135 ns; clock power 10.2 of 40.0 mW | `clocks`, `power`, `make check-clocks` |
| SRAM clocks about 1.0 ns ahead at the slow corner | 1.429 to 1.526 ns at slow, 0.625 to 0.658 ns at fast | `make check-clocks` |
| Detailed route without violations | 0 router violations and 0 antenna violations | `routing`, `antenna` |
| DRC (kit's KLayout deck, no waiver) and LVS | DRC: no marker with the kit's KLayout deck (density not checked). LVS: clean, SRAMs as black boxes | `drc`, `lvs` |
| Static IR drop 3% per rail | 0.15% (1.78 mV) on the worse rail at 40.0 mW, fed at 228 points a net | `ir` |
| Stage balance within 1.2 ns after routing | 0.686 ns, extracted, slow | `make check-routed-balance` |
| Register fanout in the pipeline at most 24 | 22 loads at most | `make check-routed-fanout` |
| Outline 2:1 with the north-east quarter notched, at most 4,214,000 um2 | die 2,903.04 x 1,451.52 um (4,213,821 um2, aspect 2.0), core 2,880.0 x 1,428.84 um | `goals`, `make check-routed-floorplan` |
| Layers Metal1 to TopMetal1, nothing on TopMetal2 | held | `make check-routed-floorplan` |
| Cell count (planned 31,000; the locked ceiling 62,000) | 72,503 cells in the synthesized netlist, 64,136 of them logic (sign-off's count); over the planned size, within the size check's 1.5 times the ceiling | `size` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design review table
(`doc/design_review.rst`), the bit-exact model and its vectors, the RTL with `SLOTS` = 6 (frozen
at fd9d535), the self-checking bench with its mutants and coverage (locked as released in 1.0),
the constraints of both modes (the test controls held by case analysis in each, with no multicycle
path), and the flow from synthesis to GDS and views with its ECO stage and the 1.1 clock tree.

Open for 1.1: the mean insertion delay and the SRAM lead of run 15, and a whole run at a commit
with the lead aimed at sign-off's reading. Nothing is listed in `signoff/pending`. The port timing
and the clock latency in `doc/integration.rst` are still 1.0's (run 12), since 1.1 has no release
run yet.

Two notes of the sign-off runs say what is not proved:

- The equivalence of the RTL and the final netlist rests on 20,000 random cycles for 40 of 28,061
  compare points, bits 0 to 4 of the loader's `g_step_gate[0].start_x`, `start_y`, `row_base_x`,
  `row_base_y`, `tile_base_x` and `tile_base_y` (runs 12, 14 and 15 alike). These flip-flops have no
  reset and form a closed loop among themselves. The operands are shifted left by 5 and the offsets
  end in six zero bits, so the low bits are 0 once the first frame-first header has loaded them,
  and keep their power-up value until then. The netlist is the same circuit, but a proof from
  matching start states can show them 0 only by assuming all 40 at once, with no starting case. A
  reset on these bits, or not storing the five bits that are always 0, would close the proof. Both
  change the RTL, which stays as released, and no flow change can close it.
- The bench's eleven runs took 40 s together on run 14 (sign-off's note), at the bench's aim of
  40 s, and 37.4 s on run 15. Above 40 s the gate-level simulation and the mutants take
  longer.

Noticed and left as they are:

- The cell count, 72,503 at synthesis by sign-off's count, is over the planned size: 8,287 tie
  cells on the reset pins of flip-flops without reset, and the delay-oriented mapping script.
- No wider routing rule is applied to the tree's top edges.
- The scan chains hop over the bank row.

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
