# Naktong-RSE

Naktong-RSE is the star-matched registration and stacking engine of a space-debris survey camera,
built as one flat hard block, `rse`, on IHP SG13G2 at 120 MHz. It measures up to 64 reference stars
in the raw pixel stream, fits an affine transform to them exactly, warps the frame store's source
windows through that transform with bilinear interpolation, and stacks every output pixel into a
sigma-clipped running record. It holds about 72,000 cells at synthesis, five SRAM macros (a 64x64 star table and
four 512x32 window banks) and an L-shaped outline whose north-east quarter is left to the
frame-store memory controller.

![Routed block, run 11](runs/img/run11_final.png)

The figures below come from the commits and runs named in the table. The records are in `runs/`.

The block is **not signed off**. The latest whole `make signoff` that ran to its verdict (run 11,
commit dfb3de0) started from an empty build folder with `THREADS=8`, built the GDS and the views in
one pass, ran every check of the `signoff` command in modes `func` and `shift` at the slow, typical
and fast corners, and then the project's own scripts. Its verdict was **SIGNOFF FAIL** on two pins,
with an empty pending list: one register clock pin at 157.6 ps against 150 ps at the typical
corner, and one clock tree buffer driving 9 pins against the kit's 8. The other 27 checks pass,
among them setup and hold in both modes at every corner, equivalence, gate-level simulation, DRC
and LVS, and the project's scripts all pass. Both pins come from the tree stage's step that moves
registers far from their leaf, which has been corrected since (commit c52dc48, no whole run yet).
`signoff/pending` lists the two pins. The table below still gives run 07's figures; run 11's are in
`runs/11_one_far_register.rst`.

## Targets and results

| Target (requirements) | Measured | Run, commit |
|---|---|---|
| Bit-exact against the reference model | every record, register and star entry of the bench runs, on the RTL and on the final netlist | run 07 (`bench`, `gatesim`) |
| Frame throughput at least 0.92 pixel per cycle | 0.9707 | run 07 (`goals`) |
| Tile throughput 1.0 pixel per cycle | 1.0000 | run 07 (`goals`) |
| Warp-and-stack latency at most 19 cycles | 11 | run 07 (`goals`) |
| Solve within 2,000 cycles of the last pixel | 1,106 at most | run 07 (`goals`) |
| Mutants caught (85% of 30, 70% of 20) | 30 of 30, 18 of 20 | run 07 (`mutants`) |
| Coverage 90% of lines and branches | 100% and 100% | run 07 (`coverage`), also in CI |
| Core clock 120 MHz and 25 MHz scan shift, setup | func +0.438 ns (slow), +2.638 ns (typical), +3.072 ns (fast); shift +3.939 ns (slow) | run 07 (`slack`) |
| Hold at every corner | func +0.142 ns (slow), +0.140 ns (typical), +0.075 ns (fast); shift the same within 0.1 ps | run 07 (`slack`) |
| Slew, capacitance and fanout; a buffer at each port | one SRAM data pin over its slew limit at every corner (1.182 ns against 0.595 ns at slow); two ports (`tile_ready`, `rec_out_ready`) without a buffer of their own; capacitance and fanout pass | run 07 (`electrical`), open |
| Port registers within 0.5 ns of the mean clock arrival; clock-pin slew 150 ps at typical | port-register skew 0.239 ns; clock-pin slew 191.6 ps at one of 8,561 pins | run 07 (`clocks`), slew open |
| Clock skew and insertion delay | clk at slow: mean 3.014 ns, skew 0.701 ns; at fast: 1.331 ns and 0.296 ns; cfg_clk skew 0.116 ns; clock power 22.9 of 52.7 mW | run 07 (`clocks`, `power`, `make check-clocks`) |
| SRAM clocks about 1.0 ns ahead at the slow corner | 0.940 to 1.047 ns at slow, 0.489 to 0.534 ns at fast | run 07 (`make check-clocks`) |
| Detailed route without violations | 0 router violations and 0 antenna violations; sign-off's routing and antenna checks pass | run 07 |
| DRC (kit's KLayout deck, no waiver) and LVS | DRC: no marker with the kit's KLayout deck (density not checked). LVS: clean, SRAMs as black boxes | run 07 (`drc`, `lvs`) |
| Static IR drop 3% per rail | 0.22% (2.63 mV) on the worse rail at 52.7 mW, fed at 228 points a net (see below) | run 07 (`ir`) |
| Stage balance within 1.2 ns after routing | 0.881 ns, extracted, slow | run 07 (`make check-routed-balance`) |
| Register fanout in the pipeline at most 24 | 22 loads at most | run 07 (`make check-routed-fanout`) |
| Outline 2:1 with the north-east quarter notched, at most 4,214,000 um2 | die 2,903.04 x 1,451.52 um (4,213,821 um2, aspect 2.0), core 2,880.0 x 1,428.84 um | run 07 (`goals`, `make check-routed-floorplan`) |
| Layers Metal1 to TopMetal1, nothing on TopMetal2 | held | run 07 (`make check-routed-floorplan`) |
| Cell count (planned 31,000; the locked ceiling 62,000) | 72,503 cells in the synthesized netlist, 64,136 of them logic (sign-off's count); over the planned size, within the size check's 1.5 times the ceiling | run 07 (`size`) |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design review table
(`doc/design_review.rst`), the bit-exact model and its vectors, the RTL with `SLOTS` = 6 (frozen
at fd9d535), the self-checking bench with its mutants and coverage, the constraints of both modes
(the test controls held by case analysis in each, with no multicycle path), and the flow from
synthesis to GDS and views with its ECO stage. On run 11 sign-off passes 27 checks, among them setup
and hold in both modes at every corner, port-register skew, routing, antennas, DRC, LVS, equivalence,
gate-level simulation, crossings, power and IR drop, and the project's scripts all pass.

Open (listed in `signoff/pending`):

- One clock pin at 157.6 ps against 150 ps at the typical corner (run 11): a clip register left
  1,133 um from the leaf that drove it alone, after the tree stage moved its neighbours to nearer
  leaves of the same branch. The stage now gives each register left more than 150 um from its
  driver a buffer beside it (38 on run 11's placement).
- One clock tree buffer at 9 loads against 8 (run 11): the step counted a far register out of its
  leaf before knowing that it would move, and it stayed. The counts now stay whole.
- Earlier runs: run 07 failed on a register on an inner tree net, an SRAM data pin behind a
  `buf_1` and two ports without a buffer of their own, all passing in run 11. Runs 08 and 09
  stopped in the ECO (RSZ-0074 in the shift pass's `repair_design`, which now repairs hold only).
  Run 10 failed equivalence and gate-level simulation because the tree stage moved registers onto
  other gates' clocks; registers now move only within their branch, and the tree and ECO stages
  stop if any register's branch differs from the one it had before the tree
  (`scripts/clock_branches.tcl` runs the same check on stored databases: 126 registers on run 10's,
  none on run 07's).
- The cell count, 72,503 at synthesis by sign-off's count, is over the planned size: 8,287 tie
  cells on the reset pins of flip-flops without reset, and the delay-oriented mapping script.
- The clock skew stays at 0.70 ns routed, against the 0.4 ns the tree aims at: the gated branches'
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
