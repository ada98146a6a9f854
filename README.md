# RSB: two-reader read-retry sample buffer

The RSB holds both readers' samples of the latest sectors of a TDMR read channel, realigns reader B to reader A with
a 6-tap fractional-delay filter, and lets the detector reread a failed sector once per iteration while later sectors
keep landing. It is one flat block in ASAP7 at 1.0 GHz, with about 57,000 standard cells after synthesis (60,235
routed after scan, the clock tree, repair and the ECO, run clean_fourth), twelve fakeram7_2048x39 sample macros and
two fakeram_256x64 timing macros, staggered-shift scan in 24 chains and three groups, and a March C- memory BIST. The
specification is doc/plan.rst (with the floorplan and clocking) and doc/interface.rst (ports, registers and every
ordering rule); doc/design_review.rst and doc/test_plan.rst say what covers what.

![routed RSB](runs/pictures/clean_fourth.png)

The picture is the final database of run clean_fourth (runs/clean_fourth.rst: `make signoff` from a clean checkout
of commit 35edb28, RTL of commit 2d38d63, flow scripts of commit b3bd954), drawn by scripts/layout_picture.tcl: the
macro row along the north edge labelled by slot, bank and pair, the cells coloured by unit, the bank ports in rows
below the pin channels, realign and the coefficient bank in the middle of the band, and the central gap above it.
runs/pictures/clean_fourth_clock.png shows the clock sinks by arrival at SS.

**Release 1.0** is commit d7b18d6 (runs/release_1_0.rst). Its sign-off read SIGNOFF PASS, but it was not signed
off in full: its core_clk insertion at SS was 394.6 ps against 350 ps.

**Run clean_fourth** is the latest whole run: `make NUM_CORES=8 -k signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit 35edb28, which holds the fourth clock design with the fixes of commit b3bd954 (review rows TR14 to
TR16). It reads **SIGNOFF PASS** (28 checks passed, nothing open or failed) and every own check passes, the clock
check among them: 326.1 / 48.1 ps of insertion and skew at SS and 227.4 / 31.7 ps at FF. Its figures fill the table
below. It is not marked as a release, because its RTL is that of commit 2d38d63, which has the four faults below.

**Since run clean_fourth** (main, not signed off): four faults seen at the ports are mended in the RTL (run
realign_mend): sectors cut short in consecutive cycles gave wrong aligned data and false lands, realign never caught
up a lag behind ingest in the same pair (716 cycles after 40 sectors with a commit in each), a sector could land
before its last beat, and a ring reset dropped the frame sampled at r + 2. The top-level bench has a test for each,
which fails on the old RTL and passes on the new; bench, coverage and mutants pass on commit 7d07e7b. The layout of
the mended RTL is **not yet signed off**. Its tree stage reads 337.2 / 43.1 ps at SS after a change to the balance
(commit 5f2a486, leaf pads judged on the latest leaf below their driver), and its first route left one marker, which
a new stage after the route mends (commit 44fbf8a). Its first ECO check passes routing, lvs, parasitics and every
setup item, and misses hold at FF in func, bist and shift by at most 0.9 ps and capture hold at the scan_en leaves
by up to 83.7 ps at 818 endpoints (runs/realign_mend.rst). ECO round 1 was running when this was written.

**RTL freeze** was declared at commit 2d38d63 (runs/rtl_freeze.rst): 57,336 cells and 49,049.7 um2 after synthesis
as ORFS's Yosys report counts them, and the outline from 53% utilization at an aspect ratio of 1.5: core
377.082 x 251.370 um, die 381.402 x 255.690 um, die area 97,520.7 um2. The mends change the RTL after the freeze
(57,860 cells and 49,121.0 um2 after synthesis, commit 7d07e7b) within the same outline, and the layout is built
again from synthesis.

## Targets and results

The figures are those of run clean_fourth (runs/clean_fourth.rst), RTL of commit 2d38d63 and flow scripts of commit
b3bd954, except where a row names another run; each row names the tool that counted the figure. Own checks ran in
its `make signoff`, the rest is its whole `signoff run signoff/rsb.toml`.

| target | limit | result | counted by |
|---|---|---|---|
| cells | 48,000 planned (locked bar 96,000) | 57,336 after synthesis (57,860 for the mended RTL, run realign_mend); 60,235 standard cells routed, taps and fill left out | Yosys report; scripts/cell_shares.tcl |
| TAPS | 6 to 10, nearest 48,000 cells | 6 (8 taps gave 66,875 cells, run synth_taps) | Yosys |
| align after the last ingest beat | 64 cycles | mended RTL (run realign_mend): 32 in the workload, 46 at worst over all bench runs (test=zone, zone changes while the other pair is held); the RTL of clean_fourth exceeds 64 with a commit in consecutive sectors | sign-off bench |
| detector iteration | 9,216 cycles | 9,216 | sign-off bench |
| first sample after redetect | 7 cycles | 2 | sign-off bench |
| bench runs, gate-level runs | all pass | 16 of 16 bench items, 24 of 24 gatesim items (BIST with planted stuck cells among them); the mended RTL's bench 16 of 16 (run realign_mend) | sign-off bench, gatesim |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass (coverage 5 of 5 items, mutants 2 of 2); mended RTL 99.9% lines, 99.8% branches, 29 of 30 and 20 of 20 | sign-off coverage, mutants |
| utilization | 53% | 53.7% routed | scripts/cell_shares.tcl |
| outline, aspect 1.5 | from 53% | core 377.082 x 251.370 um, die 381.402 x 255.690 um, 97,520.7 um2 | rtl_freeze |
| SLVT share | 28% of cells | 7.9% (4,756 cells) | scripts/cell_shares.tcl |
| hold cells | 10% of cell area | 1.5% (1,380 cells, 130.3 um2), every stage's hold cells counted | scripts/cell_shares.tcl |
| insertion delay, skew (SS) | 350 ps, 80 ps | 326.1 ps, 48.1 ps | scripts/clock_report.tcl |
| insertion delay, skew (FF) | 350 ps, 80 ps | 227.4 ps, 31.7 ps | scripts/clock_report.tcl |
| scan groups, chains | a third each within 5%, 24 chains | +2.48%, -2.40%, -0.08%; 24 chains of 377 to 397 flops; 0 links cross groups | scripts/scan_groups.tcl, scripts/shift_links.tcl |
| shift hold on chain links | met | worst link +29.3 ps at SS, +6.2 ps at FF | scripts/shift_links.tcl |
| shift simulation, final netlist | every chain | 24 chains, 9,286 flops, 0 mismatches; broken protocol fails as it must (2,823 mismatches) | tests/scan/run.sh |
| setup and hold, every mode and corner | 0 ps | all 72 items pass; worst setup +14.9 ps (func and bist SS), worst hold +1.7 ps (capture FF); TNS 0 | sign-off slack |
| routing, DRC, LVS | clean | 0 router violations after one ECO round, 643,327 um of signal wire; 0 opens, 0 shorts; drc and lvs pass | sign-off routing, drc, lvs |
| static IR drop, workload | 2.4% per rail | VDD 2.08% (13.1 mV), VSS 1.74% (11.0 mV); 90.89 mW | sign-off ir, power |
| static IR drop, shift | 3% at 1.25 times | VDD 0.79%, VSS 0.77% (21.77 mW) | scripts/ir_shift.tcl |
| slew, capacitance | 320 ps | 25 of 25 electrical items pass in every mode and corner | sign-off electrical |
| clock slew, port skew | 60 ps, 50 ps | 38.9 ps (TT); 16.5 ps (SS), 13.4 ps (TT), 12.2 ps (FF) | sign-off clocks |
| hand-off views | all modes and corners | check_views: PASS, 4 modes at 3 corners | scripts/check_views.py |

IR maps (CSV and PNG, generated by scripts/ir_map.py) of both workloads are in runs/ir_maps.

## What is closed and what is open

Closed:
- Specification, interface, design review (DR1 to DR12, SR1 to SR5, TR1 to TR16 and CR1 to CR8, each with its test
  or run), the reference model with its tests, and the generated sector cases.
- The full RTL with unit benches and the self-checking top-level bench, coverage in CI; the four port faults of run
  realign_mend mended, each with a bench test that fails on the old RTL.
- Every stage as a restartable make target that saves its database, from synthesis through scan, the clock tree
  and its balance, hold repair per mode, routing and its marker repair, ECO rounds on sign-off's parasitics, final,
  GDS and the hand-off views (GDS, LEF, netlists, SPEF, SDC and Liberty per mode and corner, chain description, bump
  map) with their checker, and `make signoff` run from a clean checkout (run clean_fourth): SIGNOFF PASS with every
  own check passing.
- On run clean_fourth: insertion and skew at SS and FF, electrical slew and capacitance, clock slew, port skew,
  hold-cell share, SLVT share, scan groups, shift links, shift simulation, shift IR, four-state, every setup and hold
  item of sign-off, IR drop in both workloads. signoff/pending is empty.

Open:
- The layout of the mended RTL (main) is not signed off: its build from synthesis passed its first ECO check on
  routing, lvs, parasitics and setup and missed hold (capture at the scan_en leaves up to 83.7 ps at 818 endpoints,
  a wider miss than in run clean_fourth, not yet looked into), so every layout figure above belongs to the RTL
  before the mends. No release 1.1 is
  marked; it waits for a clean-checkout `make signoff` of the mended RTL.
- The design's own clock targets of 320 ps insertion and 60 ps skew: run clean_fourth reads 326.1 ps at SS.
- The IR drop of run clean_fourth, 2.08% on VDD, stands nearer its 2.4% limit than the 1.70% that the estimate
  outside the flow gave before the run.
- The ends of the logic band stay sparsely filled: placement regions for ingest and the detector port stop the
  global placer (GPL-0301), so only the bank-port registers are held, by a FIRM seed.
- The ECO stops on any failed routing, lvs or parasitics item and fails on any routing marker. Its routing step
  (review row TR13, runs/clock_fourth.rst) gives the changed nets guides from a global route of them alone around
  the kept wires, then tries the changed nets, the nets within 3 um of each failing pin or marker, and last the whole
  block, each attempt in a session of its own. A round that needs the whole reroute is not metal-only.
- Mutant 11 survives: it inverts scan_en at group 0's clock mux, whose two test inputs are both scan_clk_0, so no
  test can tell it apart. It is equivalent, but the tool's proof did not decide it in time.
- In shift mode the setup check from the ring inputs to the functional D pins is removed (constraints/rsb_shift.sdc
  gives the reason: scan_en disables D there).
- The bist mode session of our own flow leaves the registers behind held clock gates untimed (OpenSTA passes no
  edge through them); func times the same paths, and the sign-off command times them.
- Not tested at the ports: 500 sectors back to back, a ring response put out exactly at r + 2, and the early land at
  offsets other than +63 (runs/realign_mend.rst).
- Estimates: SRAM timing and power rest on typical-only views; the workload IR map carries the highest
  per-instance macro rate on every macro of a type.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It runs the model tests,
the unit benches, the four-state check, `signoff run signoff/rsb.toml --only lock,design,bench,mutants,coverage`,
the long sector stream (test=long, 500 sectors back to back),
the flow through global placement with its checks and mode reports, `signoff run --early` on the placed database,
the floorplan check, the hold-share check, the views checker and the ECO stage's tests (make test-eco), each with
its failing-input test.

`make -k signoff SIGNOFF_FLAGS=--record` rebuilds everything from a clean checkout to GDS and the views, runs the
whole sign-off command, the own checks and the pictures, and draws the IR maps. It takes between about 2.5 and 5.5
hours at NUM_CORES=8: run clean_fourth took about 4 h 47 min (55 min to the routed database, one ECO round, 90 min
of sign-off and 20 min of own checks), and release 1.0 rebuilt on another machine of this kind took 19,223 s.
Start it early in a session. It runs outside CI; its failures are the next work.

The project needs these installed tools: `signoff`, the sign-off command (only SIGNOFF PASS is signed off);
OpenROAD-flow-scripts with OpenROAD and Yosys; the ASAP7 platform with its fakeram macros; Verilator; Icarus
Verilog; KLayout; Python 3 with pytest and NumPy. build/ is not committed; each stage is redone only when the
content of its inputs changes.
