# Naktong-RSE

Naktong-RSE is the star-matched registration and stacking engine of a space-debris survey camera,
built as one flat hard block, `rse`, on IHP SG13G2 at 120 MHz, with a 140 MHz speed grade on the
same layout. It measures up to 64 reference stars
in the raw pixel stream, fits an affine transform to them exactly, warps the frame store's source
windows through that transform with bilinear interpolation, and stacks every output pixel into a
sigma-clipped running record. It holds about 61,000 cells at synthesis, five SRAM macros (a 64x64
star table and four 512x32 window banks) and an L-shaped outline whose north-east quarter is left to
the frame-store memory controller.

![Routed block of release 1.6 (run 42)](runs/img/run42_final.png)

## Release 1.6

Release 1.6 is release 1.5's RTL, ports, outline, pins and grades, laid out again with an antenna
diode beside every SRAM input and every gate that an SRAM output drives, and a tie cell of its own
beside every constant SRAM input. The SRAM abstracts carry each pin's gate area but not the
macro's own wire up to that gate, so the router's antenna check and sign-off's, which read the
same abstracts, passed a net of release 1.5's GDS that the kit's antenna deck, read with the
macros' metal and gates and with a diode or driver counted only from the metal that joins it,
marks at 220 on Metal2 against 200 (`u_warp_stack.bank_write_address[4]` at the bank
`g_row[1].g_column[0]`'s `A_ADDR[4]`). `make check-antenna-strict` now runs that reading on the
GDS as part of `make signoff`.

Release 1.6 is **signed off** at both clocks. Run 42 ran `make signoff THREADS=8
SIGNOFF_ARGS=--record` at commit cd0617c (`runs/42_release_1_6.rst`): both configurations gave
**SIGNOFF PASS** (29 checks passed each; frozen, rebuilt, levels, faults and record not applicable
in a recording run), with an empty `signoff/pending`, and every project script passed (`signoff:
the configuration and every script passed`). The stricter antenna reading found no marker on run
42's GDS (`antenna_strict: 31 rules read, 0 markers over the limit, 0 at most 220`). The DRC ran
the kit's deck with its extra rules.

What changed:

- `flow/diodes.tcl` places an `sg13g2_antennanp` just outside the SRAM's halo across each input
  pin's edge, and beside each gate that an SRAM output drives, before global routing and after
  each repair that buffers those nets; a diode or tie within 20 um counts as covering a pin. In run
  42: 575 SRAM diodes, 1,023 antenna cells in all.
- 1,164 of the 1,526 SRAM inputs are constant. Each gets a tie cell of its own beside the pin,
  shared with pins of its net within 10 um (738 such ties in run 42), since a diode on a tie net
  shared by up to 8 registers would break the tie limit of 8 pins (run 39: up to 15).
- The ECO judges a clock gate's clock pin slew at typical, where `make check-clocks` reads it,
  against 124 ps (`flow/gate_slews.tcl`). With the slow-corner aim of 1.5 the diodes' placement
  gave one more gate a buffer, whose branch then set the latest arrival, and the mean insertion
  delay rose to 2.231 ns (run 39).
- `tests/cases/antenna/long_metal2.py` writes a one-gate layout that the stricter reading fails
  (309.0 on Metal2) and passes with a diode.

| Figure | 1.5 (run 38) | 1.6 target (every 1.5 figure kept) | 1.6 at 120 MHz (`rse`, run 42) | 1.6 at 140 MHz (`rse_140`, run 42) |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS at both, every script passing | the same, and no marker under the stricter antenna reading | SIGNOFF PASS | SIGNOFF PASS; every script passing |
| Stricter antenna reading of the GDS | not run; one net at 220 against 200 reported on 1.5's GDS (commit 1e6db8f) | no marker over 200 (up to 220 may stand) | 0 markers | same GDS |
| Setup func, slow / typical / fast | +1.363 / +2.926 / +3.253 ns (120); +0.173 / +1.886 / +2.159 ns (140) | met at every corner | +1.383 / +2.817 / +3.218 ns | +0.193 / +1.864 / +2.169 ns |
| Hold, every corner, both modes | +0.072 ns fast | met | +0.071 ns fast | +0.071 ns fast |
| Workload power `power_mw` | 35.25 / 40.40 mW | 36.7 mW at 120 MHz, 42.5 mW at 140 MHz | 35.22 mW | 40.36 mW |
| Clock network power | 8.44 / 9.78 mW | 10.2 mW at 140 MHz | 8.42 mW | 9.76 mW |
| Cell area `cell_area_um2` | 1,122,130 um2 | 1,150,000 um2 | 1,130,190 um2 | same build |
| Die, 2:1 with the notch | 4,040,074 um2 | within 4,214,000 um2 | 4,040,074 um2 (2,842.56 x 1,421.28 um) | same |
| Clock tree at slow (`make check-clocks`) | mean 2.189, skew 0.364, below split 1.661 ns, slew 102.9 ps | 2.2, 0.40, 1.8 ns, 130 ps | mean 2.192, skew 0.365, below split 1.657 ns, slew 118.5 ps | same |
| SRAM lead at slow | banks 1.143 to 1.207 ns, star table 1.096 ns | banks 1.0 to 1.3 ns, star table 0.8 to 1.3 ns | banks 1.110 to 1.164 ns, star table 1.069 ns | same |
| Stage balance, synthesis / placement / routed | 0.414 / 0.376 / 0.288 ns | 1.0 / 1.0 / 1.2 ns | 0.414 / 0.376 / 0.533 ns at 7.143 ns | same |
| Ties | at most 8 pins | at most 8 pins | 2,023 ties, at most 8 pins; 947 with one pin | same |
| IR drop, worse rail | 0.108% / 0.126% | 3% | 0.103% (1.23 mV) | 0.120% (1.44 mV) |
| Latencies, solve, mutants, coverage, fanout, scan flush, four-state run, floorplan, equivalence | as in the 1.5 table below | kept | unchanged: 11 cycles; 1,250 cycles; 30 of 30, 19 of 20; 100% / 100%; 23 loads; pass | 1,251 cycles; pass |

The way there is in runs 39 to 42 (`runs/README.rst`): run 39 put diodes on every SRAM pin, which
joined shared tie nets up to 15 pins and, through the ECO's slow-corner slew aim, moved the mean
insertion delay to 2.231 ns; run 40 built ties of their own and was lost to a machine shutdown in
the ECO; run 41 tried the gate slews at typical; run 42 is the record.

## Release 1.5

Release 1.5 mends five faults of release 1.4's RTL that broke rules of the interface and the
specification with legal input, each with a test of the bench that fails on 1.4's RTL and passes
on 1.5's, and three more that the design review of the mends found (H6 to H8 in
`doc/design_review.rst`). The block is laid out again and run through sign-off at both clocks on
one build, `signoff/rse.toml` at 120 MHz and `signoff/rse_140.toml` at 140 MHz. The ports, clocks, modes,
limits, latencies in cycles and the speed grade are those of release 1.4.

Release 1.5 is **signed off** at both clocks. Run 38 ran `make signoff THREADS=8
SIGNOFF_ARGS=--record` at commit 79b521e on run 36's build up to detailed routing (run 36 built
022fab0 from a clean checkout and an empty build folder; every stage before the ECO has the same
inputs at 79b521e), and built the ECO, fill, the final stage, the GDS and the views again. Both
configurations gave **SIGNOFF PASS** (29 checks passed each; frozen, rebuilt, levels,
faults and record not applicable in a recording run), with an empty `signoff/pending`, and every
project script passed (`signoff: the configuration and every script passed`). The figures below
come from run 38 (`runs/38_slow_edge_eco_1_5.rst`). The DRC ran the kit's deck with its extra
rules.

What changed:

- The solve's write-back takes the transform once, in the cycle after the solve loads or keeps
  COEF, with the frame size, and holds it for the whole write-back. A host COEF write during a
  write-back reaches COEF and the warp, but not the predicted windows (test `writeback_coef`).
- A host write to a star table entry that the write-back has read and not yet written waits for
  that write, up to 18 cycles, so every host write lands in one of the two orders that the
  interface's Conflicts allow (`writeback_host`).
- Clearing and setting CENT_EN during the row-0 scan after a write-back restarts the scan and keeps
  SOLVE_DONE pending; it is set once, when the restarted scan ends (`solve_done_restart`).
- The register port drops its request to the core as soon as it sees the core's acknowledge, and a
  ready and echo handshake across the two clocks keeps the core from taking a request after its own
  reset until the port has seen that reset. A transfer whose acknowledge had entered the port's
  synchronizer is never performed again (`reset_after_ack`).
- The star table port's registers take a reset that asserts and releases at `clk` edges (and the
  reset port's clear in test mode), and a write-back write follows the datapath clock gate and the
  frame size copy, so a core reset at any time moves the macro's pins only after a `clk` edge and
  keeps the table (`table_reset`; H6 to H8).
- The bench holds every host transfer to the register port's bounds (8 `cfg_clk` cycles, 30 for a
  star table entry, 3 for the fall, 13 after a core reset's release), and its star table model
  records the macro's pin timing and accesses. The bench is no longer a locked file; every test of
  1.4 is kept.
- The floorplan sizes the L for 53% starting utilization from the netlist, so the die grows by two
  rows to 2,842.56 x 1,421.28 um, and pins, straps and feed points move (`doc/integration.rst`,
  "Release 1.5").
- The interface, specification and integration notes state rules that a reader had to guess:
  when `WARP_FRAME` is set, the bounds of `FRAME_SIZE` and when it may be written, when
  `BACKGROUND` and `CLIP_K2` writes apply, the register port's latency bounds, a request held
  through a port reset, "between warp frames", records taken while `WARP_EN` is 0, row-0 windows
  and later table changes, what sizes the sensor frame, when the row-0 scan runs, free slots,
  `CENT_EN` after a frame has ended, and outputs that fall at a reset's assertion.
- The ECO leaves an SRAM output's load violation to the SRAM output buffers (run 35), and gives a
  clock gate whose clock pin slews more than 0.16 ns at slow a buffer beside it (runs 36 to 38).

| Figure | 1.4 (run 31) | 1.5 target (every 1.4 figure kept) | 1.5 at 120 MHz (`rse`, run 38) | 1.5 at 140 MHz (`rse_140`, run 38) |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS, every script passing | both PASS on one build, every script passing | SIGNOFF PASS | SIGNOFF PASS; every script passing |
| Setup func, slow / typical / fast | +1.271 / +2.882 / +3.250 ns (120); +0.081 / +1.848 / +2.139 ns (140) | met at every corner | +1.363 / +2.926 / +3.253 ns | +0.173 / +1.886 / +2.159 ns |
| Hold, every corner, both modes | +0.075 ns fast | met | +0.072 ns fast | +0.072 ns fast |
| Workload power `power_mw` | 34.64 / 39.69 mW | 36.7 mW at 120 MHz, 42.5 mW at 140 MHz | 35.25 mW | 40.40 mW |
| Clock network power `clock_power_mw` | 7.97 / 9.23 mW | 10.2 mW at 140 MHz | 8.44 mW | 9.78 mW |
| Cell area `cell_area_um2` | 1,109,233 um2 | 1,150,000 um2 | 1,122,130 um2 | same build |
| Die, 2:1 with the notch | 3,997,208 um2 | within 4,214,000 um2 | 4,040,074 um2 (2,842.56 x 1,421.28 um) | same |
| Warp-and-stack latency; solve | 11; 1,106 / 1,108 cycles (workload cases) | 19; 2,000 | 11; 1,250 cycles in the longer of `writeback_coef`'s two solve-time frames (32 lines of 80 pixels at the minimum line period, 64 `VALID` entries, 12 of them `ACTIVE`), 784 in the workload | 11; 1,251 cycles in the same frames, 789 in the workload |
| Stage balance, synthesis / placement / routed | 0.414 / 0.199 / 0.323 ns | 1.0 / 1.0 / 1.2 ns | 0.414 / 0.376 / 0.288 ns at 7.143 ns | same |
| Clock tree at slow (`make check-clocks`) | mean 2.174, skew 0.358, below split 1.507 ns, slew 85.6 ps | 2.2, 0.40, 1.8 ns, 130 ps | mean 2.189, skew 0.364, below split 1.661 ns, slew 102.9 ps | same |
| SRAM lead at slow | banks 1.107 to 1.111 ns, star table 0.954 ns | banks 1.0 to 1.3 ns, star table 0.8 to 1.3 ns | banks 1.143 to 1.207 ns, star table 1.096 ns | same |
| IR drop, worse rail | 0.107% / 0.124% | 3% | 0.108% (1.29 mV) | 0.126% (1.51 mV) |
| Mutants, coverage | 30 of 30, 19 of 20; 100% / 100% | 85%, 70%; 90% | 30 of 30, 19 of 20; 100% / 100% | same |
| Fanout, scan flush, four-state run, floorplan, ties, feed points, equivalence | pass | pass | pass (23 loads; SCAN PASS; XPROP PASS; every compare point proved) | pass |

The way there is in runs 33 to 38 (`runs/README.rst`): run 33 laid out the first mends and showed
a tree 0.58 ns wide on estimates, run 34 tried six changes of the tree stage, run 35 built the
estimate-based tap balance that the routed extraction did not bear out, run 36 built the release
from an empty build folder with one clock pin over the slew target, run 37 tried slow-edge buffers
on gates and stand-ins, and run 38, on gates only, is the record.

Releases: 1.0 is commit ddc16e9 (signed off on run 12), 1.1 is commit 9147ab6 with its records up
to 0d762cb (run 16), 1.2 is commit 8f6adf6 (run 20), 1.3 is commit 4e72ec5 (run 27; its layout was
first released at 9a5f744, run 26), 1.4 is commit da1fc21 (run 32), 1.5 is built from commit 79b521e (run 38), and 1.6 is built from commit cd0617c (run 42), with run
42's record in `runs/signoff.csv` and its documents in the commits after it. Each builds from its own commit; 1.2's checkout builds 1.1's database and applies its ECO
to it, and the scripts in `eco/` are that ECO's comparisons, which run at commit 8f6adf6 and are
not part of this layout's build or of CI.

## Targets and results

| Target (requirements) | Measured (release 1.6, run 42; at 120 MHz unless marked) | Check |
|---|---|---|
| Bit-exact against the reference model | every record, register and star entry of the bench runs, on the RTL and on the final netlist | `bench`, `gatesim` |
| Frame throughput at least 0.92 pixel per cycle | 0.9707 | `goals` |
| Tile throughput 1.0 pixel per cycle | 1.0000 | `goals` |
| Warp-and-stack latency at most 19 cycles | 11 | `goals` |
| Solve within 2,000 cycles of the last pixel | 1,250 (1,251 at 140 MHz) in the longer of the two solve-time frames of `writeback_coef`: 32 lines of 80 pixels at the minimum line period, 64 `VALID` entries, 12 of them `ACTIVE`; measured on those frames only. 784 in the workload (789 at 140 MHz) | `goals` |
| Mutants caught (85% of 30, 70% of 20) | 30 of 30, 19 of 20 | `mutants` |
| Coverage 90% of lines and branches | 100% and 100% | `coverage`, also in CI |
| Core clock 120 MHz and 25 MHz scan shift, setup | func +1.383 ns (slow), +2.817 ns (typical), +3.218 ns (fast); at 140 MHz +0.193, +1.864 and +2.169 ns; shift +2.710 ns (slow) | `slack` |
| Hold at every corner | func +0.295 ns (slow), +0.163 ns (typical), +0.071 ns (fast); shift +0.071 ns (fast); the same at 140 MHz | `slack` |
| Slew, capacitance and fanout; a buffer at each port | pass at every corner in both modes | `electrical` |
| Port registers within 0.5 ns of the mean clock arrival; clock-pin slew 150 ps at typical | port-register skew 0.169 ns; clock-pin slew 60.9 ps at most at the registers | `clocks` |
| Clock skew and insertion delay | clk at slow: mean 2.192 ns, skew 0.365 ns; at fast: mean 0.975 ns; clock power 8.42 of 35.22 mW (9.76 of 40.36 mW at 140 MHz); clock pin slew 118.5 ps at typical, gates included | `clocks`, `power`, `make check-clocks` |
| SRAM clocks ahead of the registers (banks 1.0 to 1.3 ns, star table 0.8 to 1.3 ns at slow) | banks 1.110 to 1.164 ns and star table 1.069 ns at slow; 0.494 to 0.507 ns at fast | `make check-clocks` |
| Detailed route without violations | 0 router violations and 0 antenna violations; under the stricter antenna reading of the GDS (macros' metal and gates, a diode or driver counted from the metal that joins it), 0 markers | `routing`, `antenna`, `make check-antenna-strict` |
| DRC (kit's KLayout deck, no waiver) and LVS | DRC: no marker with the kit's KLayout deck, 862 rules with its extra rules (density not checked). LVS: clean, SRAMs as black boxes | `drc`, `lvs` |
| Static IR drop 3% per rail | 0.103% (1.23 mV) on the worse rail at 35.22 mW, 0.120% (1.44 mV) at 40.36 mW and 140 MHz, fed at 220 points on `VDD` and 228 on `VSS` | `ir` |
| Stage balance within 1.2 ns after routing | 0.533 ns, extracted, slow, at 7.143 ns (0.414 ns at synthesis, 0.376 ns at placement, each within 1.0 ns) | `make check-balance`, `check-placed-balance`, `check-routed-balance` |
| Register fanout in the pipeline at most 24 | 23 loads at most | `make check-routed-fanout` |
| Outline 2:1 with the north-east quarter notched, at most 4,214,000 um2 | die 2,842.56 x 1,421.28 um (4,040,074 um2, aspect 2.0), core 2,819.52 x 1,398.60 um | `goals`, `make check-routed-floorplan` |
| Layers Metal1 to TopMetal1, nothing on TopMetal2 | held | `make check-routed-floorplan` |
| Cell count (planned 31,000; the locked ceiling 62,000) | 61,312 cells in the synthesized netlist by sign-off's count (1.4: 61,210); under the ceiling, over the planned size | `size` |

## What is closed and what is open

Closed: every target of release 1.6 and the requirements' targets above at both clocks, the
antennas of the SRAM pins under the stricter reading of the kit's deck (run 42), release 1.5's
five mends with their tests and findings H6 to H8, the specification (`doc/spec.rst`) and interface
(`doc/interface.rst`) with the rules that a reader had to guess before, the design review
(`doc/design_review.rst`, "After release 1.4"), the bit-exact model and its vectors, the
self-checking bench with its mutants and coverage, the constraints of both modes at both grades,
the flow from synthesis to GDS and views at 140 MHz, and the integration notes with run 42's port
timing and clock figures. Nothing is listed in `signoff/pending`, and no target of 1.1 to 1.6 is
open.

What the sign-off runs do not prove, and what was noticed and left as it is:

- Setup at 140 MHz is met with +0.193 ns at slow (run 42). The worst path is the bank read into W3,
  which depends on the SRAM clock lead (1.110 to 1.164 ns); repair cannot shorten the banks'
  clock-to-output, and a longer lead would cost insertion delay against the 2.2 ns target.
- The clock tree builder matches stages, not delays, and groups its gates and taps by count. With
  release 1.5's netlist a tap north of the upper banks also drives three loads in the channel, so
  its wire runs round a bank (run 36). The tree stage's balance on placement estimates was tried
  and taken out (runs 34 and 35), and the ECO evens the routed tree with a buffer beside each clock
  gate whose clock pin slews more than 124 ps at typical and a buffer ahead of each early branch.
  In run 42 the buffer beside the slow gate made its branch the latest, and the early-branch step
  then delayed 79 branches in the second round, which left the setup at 140 MHz to the ECO's last
  round (-0.232 ns before it, +0.159 ns after it on the flow's extraction). The mean insertion
  delay ends at 2.192 ns against the 2.2 ns target, 8 ps inside it.
- Findings H6 and H7 of the design review (a test-mode reset pulse with `clk` stopped) are mended
  and covered only by reasoning and by the `resets` run with seed 2 passing; no test aims at them.
  H8 (a core reset that reaches the solve's phase before a clock edge and `write_pending` after it)
  is mended, and a zero-delay simulation cannot show it. Like every asynchronously asserted reset,
  the core reset can still meet a register at the first `clk` edge after its assertion while that
  register's input is being cleared (the specification's "Resets").
- `table_reset` sees item 3's fault only through the star table model's pin timing, since a zero-delay
  simulation never corrupts the table, and its write-back rewrites identical values, so a lost or
  repeated write-back write would not show. The data tests place their host writes by the register
  port's nominal latency, about two cycles either way.
- The bench's twelve runs take 35 to 39 s together, near the 40 s that gate-level runs and mutants
  repeat, so the sign-off configurations give the tools twice their time-outs (`patience = 2`).
- The mutant draw leaves one survivor in control logic (19 of 20 caught): mutant 105 removes the
  reset of `u_warp_stack.u_loader.column`. No bench can see it at the ports, since the first beat
  after a reset is always a header and every header clears `column` (the specification's
  "Mutants"). A second draw (`--seed 2`, run as a probe on release 1.4, not by sign-off) left the
  loader's `WARP_E` select held at 0, which the bench misses because it never reads the `WARP`
  registers while a frame's first header waits; release 1.5 adds no test for it.
- The register port's ready and echo handshake relies on the 8.333 ns bound of its crossings being
  shorter than one `cfg_clk` period, which holds for the specification's 30 MHz; the bound is
  timed, the period is the chip's.
- In a build with the register read's sample stage (run 30's RTL), OpenROAD stopped twice with
  signal 11 in the ECO's second round of timing repair (`UnbufferMove`). The release builds do not
  reach that move, but the ECO's `repair_timing` keeps buffer removal on.
- The stricter antenna reading (`make check-antenna-strict`) runs the kit's deck with the macros'
  metal and gates from the SRAMs' own GDS, which the block's GDS takes in, and took 28 minutes at
  8 threads in run 42. Its copy of
  the deck is made by text edits that the script checks took; a later kit whose deck reads
  differently makes the script fail, not pass. Run 42's GDS has no marker, and the one-gate case of
  `tests/cases/antenna` fails it. The script was not run on release 1.5's GDS, so 1.5's marked net
  (220 on Metal2) is not reproduced by it.
- The nets that the ECO's clock buffers drive take the same name as their buffer, so the ECO's
  second and third rounds, reading their own extraction, time those nets with part of their
  parasitics (3,081 STA-1652 warnings in run 42's ECO log, all on such nets). Each such buffer
  stands beside the gate it drives; `make check-clocks` read the views' SPEF without that warning.
- The sample gate of the window loader (`u_loader.u_sample_gate`, 156 flip-flops) is open in
  almost every cycle of the workload and saves only the flip-flops' feedback gates. `k2_copy`
  (80 flip-flops) reloads in every cycle and stays ungated.
- Shared tie nets reach 614.8 um (`u_solve.u_mac.result_RESET_B_tie_9`, run 42), since a register
  bus spreads over its unit; 947 ties keep one pin: 738 beside constant SRAM inputs, and the reset
  synchronizers' data pins, the scan outputs, inverters with a tied input and pins of no bus.
- Power recovery after the tree resized about 300 cells and saved about 1,600 um2 in release 1.3;
  it was not measured again at 140 MHz.
- No wider routing rule is applied to the tree's top edges. The scan chains hop over the bank row.
  The block carries no spare cells, so a change that needs a gate is a base-layer change.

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
insertion delay, skew, clock-pin slew at typical, delay below the first split and the SRAM lead),
`check-power-sources` (the committed IR feed points on the built straps) and
`check-antenna-strict` (the kit's antenna deck on the GDS, macros included, with a diode or driver
counted only from the metal that joins it; a ratio up to 220 against the limit of 200 is printed
and stands, any other marker fails). It fails if any part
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
| `tb/` | self-checking testbench and the star table's simulation model with its pin monitor |
| `model/` | bit-exact reference model, vector generator, model checks |
| `tests/cases/` | generated vectors, and the one-gate antenna case (`antenna/long_metal2.py`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the tie sharing of synthesis and the abstract's antenna figures |
| `scripts/` | the project's own checks (floorplan, stage balance, fanout, tie cells, clock tree, scan shift, four-state), the stricter antenna reading of the GDS, the clock report and picture, the area and power split, and the IR feed points and their check |
| `signoff/` | the sign-off configurations (`rse.toml` at 120 MHz, `rse_140.toml` at the grade), the block file they share, the locked limits and the pending list |
| `eco/` | release 1.2's ECO comparisons of DEF, GDS and views between two builds; they run at commit 8f6adf6 and are not part of this layout's build or of CI |
| `tests/faults/` | the deliberate faults of the GDS comparison and of the tie check |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each |
