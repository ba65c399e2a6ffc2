# Naktong-RSE

Naktong-RSE is the star-matched registration and stacking engine of a space-debris survey camera,
built as one flat hard block, `rse`, on IHP SG13G2 at 120 MHz. It measures up to 64 reference stars
in the raw pixel stream, fits an affine transform to them exactly, warps the frame store's source
windows through that transform with bilinear interpolation, and stacks every output pixel into a
sigma-clipped running record. It holds about 64,000 cells, five SRAM macros (a 64x64 star table and
four 512x32 window banks) and an L-shaped outline whose north-east quarter is left to the
frame-store memory controller.

![Placed block, run 01](runs/img/run01_place.png)

The figures below come from the commits and runs named in the table. The records are in `runs/`.

The block is **not signed off**. The RTL, bench, model, constraints and the flow through placement
are complete and checked, and the design has been routed once without router violations. Routed
timing, the GDS and a whole sign-off run are still open.

## Targets and results

| Target (requirements) | Measured | Run, commit |
|---|---|---|
| Bit-exact against the reference model | every record, register and star entry of 11 bench runs | bench, 7b294ed |
| Frame throughput at least 0.92 pixel per cycle | 0.9707 | bench `workload`, 7b294ed |
| Tile throughput 1.0 pixel per cycle | 1.0000 | bench `workload`, 7b294ed |
| Warp-and-stack latency at most 19 cycles | 11 | bench, 7b294ed |
| Solve within 2,000 cycles of the last pixel | 1,106 at most | bench `solve_r4`, 7b294ed |
| Mutants caught (85% of 30, 70% of 20) | 30 of 30, 18 of 20 | `signoff --only mutants` in CI, 7b294ed |
| Coverage 90% of lines and branches | 100% and 100% | `signoff --only coverage`, 1633f8b |
| Core clock 120 MHz at the slow corner | placed WNS -0.103 ns, TNS -0.17 ns (ideal clocks) | run 01, d492527 with the constraints of e4fd62a |
| Scan shift 25 MHz | placed WNS +5.258 ns | run 01 |
| Setup and hold after the clock tree (placement parasitics) | slow: setup -0.033 ns, hold +0.058 ns; fast: setup +2.974 ns, hold +0.049 ns | run 02, e4fd62a |
| The same with the scan enable tree buffered | slow: setup 0.00 ns (functional paths, re-read with the constraints of a29e3a7), hold +0.057 ns; fast: hold +0.049 ns | run 03, 7679a32 |
| Setup and hold at slow and fast, extracted, 5% OCV | routed and extracted by the flow: slow setup -11.871 ns, hold -0.193 ns; fast setup +1.095 ns, hold -0.083 ns (not diagnosed, not sign-off) | run 03, open |
| Detailed route without violations | 0 router violations, 0 antenna violations | run 03 |
| Global route without overflow | 0 overflow, Metal2 55.8% used; setup -0.738 ns slow (scan enable paths), hold -0.029 ns fast | run 03 |
| Stage balance within 1.2 ns after routing | 0.609 ns at synthesis, 1.204 ns at placement, 0.855 ns after the tree; not routed yet | runs 01, 02 |
| Register fanout in the pipeline at most 24 | 21 at synthesis, 22 at placement | run 01 |
| Outline 2:1 with the north-east quarter notched, 53% start | 2,903.04 x 1,451.52 um die, L core 3.062 mm2, 52.68% | run 01 |
| Layers Metal1 to TopMetal1, nothing on TopMetal2 | held by `scripts/check_floorplan.tcl` | run 01 |
| Static IR drop 3% per rail | not yet measured | open |
| Cell count (planned size 62,000, named the ceiling) | 64,141 logic cells at synthesis, 3.5% over; the size check allows 1.5 times | run 01 |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design review table
(`doc/design_review.rst`), the bit-exact model and its vectors, the full RTL with `SLOTS` = 6, the
self-checking bench with its mutants and coverage, the constraints of both modes, and the flow
from synthesis through scan stitching and detailed placement.

Open:

- Routed timing. Run 03 routed the design with no router or antenna violation, but its extracted
  slow-corner setup slack is -11.871 ns against -0.738 ns at global route, which has not been
  diagnosed yet. Fill, GDS and views of the real design have not been built.
- The clock skew after the tree is 0.88 ns at the slow corner, which costs setup margin and
  hold buffers.
- Run 02 left the scan enable net unbuffered, because its constraints held the test controls
  in the flow too. Run 03 corrected this and buffered the tree.
- The LEF abstract of `flow/views.tcl` obstructs the whole bounding rectangle, notch included,
  so a chip tool reading only the LEF cannot place the memory controller in the notch.
- A whole `signoff run signoff/rse.toml`, and with it timing at both corners with extracted
  parasitics, hold, electrical checks, equivalence, crossings, DRC, LVS, antennas, power and IR
  drop. These are listed in `signoff/pending`.
- The stage balance after placement (1.204 ns) is just over the limit. It has to be read again
  after timing repair and routing.
- The scripted ECO stage (`flow/eco.tcl`) crashed on a small routed test database and has not run
  on this design.
- The cell count at synthesis, 64,141, is 3.5% over the planned 62,000.
- The RTL is not frozen yet.

The block is flat, so there is no flat-timing script across a hierarchy.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys (with
`read_slang`), OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Building and testing

The test command is `bash .ci/run`. It checks the model, runs
`signoff run signoff/rse.toml --only lock,design,bench,mutants` and the four-state simulation, the flow through global placement
(`make ci-flow`), the early sign-off on the placed database (`make ci-early`) and the floorplan
check (`make ci-floorplan`), and ends with a line of passed and failed steps.

Flow stages run by make, each from the checkpoint of the one before, and a stage runs again only
when the content of its inputs changes:

```
make synth floorplan scan pdn global_place scan_stitch place   # through placement
make cts global_route detail_route fill final gds views       # back end and hand-off views
```

The project's own checks are make targets: `check-balance` and `check-fanout` (the
warp-and-stack ranks and register fanout, on the netlist or with `DB=` on a database),
`check-xprop` (four-state Icarus simulation of the RTL through reset), `check-scan` (a flush
through every scan chain of the final netlist) and `ci-floorplan` (utilization of the L, keep-outs,
pin sides, macro orientation, layers and scan flip-flops).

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
| `scripts/` | the project's own checks (floorplan, stage balance, fanout, scan shift, four-state) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each |
