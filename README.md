# RSB: two-reader read-retry sample buffer

The RSB holds both readers' samples of the latest sectors of a TDMR read channel, realigns reader B to reader A with
a 6-tap fractional-delay filter, and lets the detector reread a failed sector once per iteration while later sectors
keep landing. It is one flat block in ASAP7 at 1.0 GHz, with about 57,000 standard cells after synthesis (60,685
routed after scan, the clock tree, repair and the ECO, release 1.0 run), twelve fakeram7_2048x39 sample macros and two
fakeram_256x64 timing macros, staggered-shift scan in 24 chains and three groups, and a March C- memory BIST. The
specification is doc/plan.rst (with the floorplan and clocking) and doc/interface.rst (ports, registers and every
ordering rule); doc/design_review.rst and doc/test_plan.rst say what covers what.

![routed RSB](runs/pictures/release_1_0.png)

The picture is the final database of the release 1.0 run (runs/release_1_0.rst: `make signoff` from a clean
checkout, RTL of commit 2d38d63, flow scripts of commit d7b18d6), drawn by scripts/layout_picture.tcl: the macro row along the
north edge labelled by slot, bank and pair, the cells coloured by unit, the bank ports in rows below the pin
channels, realign and the coefficient bank in the middle of the band, and the central gap above it.
runs/pictures/release_1_0_clock.png shows the clock sinks by arrival at SS.

**Release 1.0** is commit d7b18d6 (figures from its clean-checkout `make signoff`, runs/release_1_0.rst). Its whole
`signoff run signoff/rsb.toml` reads **SIGNOFF PASS**: 28 checks passed, nothing open or failed. Every setup and hold
item passes in func, bist, shift and capture at SS, TT and FF; electrical, clocks, drc, lvs, routing, ir, gatesim,
coverage and mutants pass. **Status: not signed off** in full, because one own check misses its limit: core_clk
insertion at SS is 394.6 ps against 350 ps (skew 68.8 ps meets 80 ps; FF 285.3 / 64.8 ps meets both). It has had
three clock designs and stands in signoff/pending with its figure and cause, as the requirements allow.

**Since release 1.0** (main, not yet released): a fourth clock design and an ECO stage that cannot pass a broken
database. The whole sign-off run of the fourth tree's first build (runs/clock_fourth.rst, flow scripts of commit
dcfa58d) read **SIGNOFF FAIL**: 26 checks passed, with every one of the 72 slack items, electrical, drc, lvs and
routing among them; ir failed (VDD 2.45% against 2.4%, 15.4 mV in the mux cluster, where 40 BUFx24 region pads stood
beside the region drivers), clocks failed (71.1 ps of clock slew at TT at 6 pins of one 16-flop clock-gate copy,
limit 60 ps) and record failed (runs/signoff.csv is release 1.0's). Its shift simulation lost the first bit of the
longest chains, a testbench race. On that build, core_clk insertion and skew read 342.8 / 61.2 ps at SS and
240.6 / 42.2 ps at FF after the ECO. Commit b3bd954 fixes all three (review rows TR14 to TR16): region pads are
BUFx4 ahead of the region drivers, the drivers stand on every fourth row, a gate copy takes at most 12 flops, and
the testbench settles the first bit before the first edge. Its tree stage reads 337.1 / 42.7 ps at SS and
237.4 / 36.3 ps at FF (scripts/clock_report.tcl before routing). No routed, signed-off database of b3bd954 exists
yet: its clean-checkout release run reached ECO check 1 and stopped with the session. So release 1.0's figures
stand in the table below and release 1.1 is not marked.

**RTL freeze** is declared at commit 2d38d63 (runs/rtl_freeze.rst): 57,336 cells and 49,049.7 um2 after synthesis
as ORFS's Yosys report counts them, and the outline from 53% utilization at an aspect ratio of 1.5: core
377.082 x 251.370 um, die 381.402 x 255.690 um, die area 97,520.7 um2.

## Targets and results

The figures are those of the release 1.0 run (runs/release_1_0.rst) on the RTL of commit 2d38d63 and the flow
scripts of commit d7b18d6; each row names the tool that counted the figure. Own checks ran with `make own-checks`, the
rest is the whole `signoff run signoff/rsb.toml` of that run.

| target | limit | result | counted by |
|---|---|---|---|
| cells | 48,000 planned (locked bar 96,000) | 57,336 after synthesis; 60,685 standard cells routed, taps and fill left out | Yosys report; scripts/cell_shares.tcl |
| TAPS | 6 to 10, nearest 48,000 cells | 6 (8 taps gave 66,875 cells, run synth_taps) | Yosys |
| align after the last ingest beat | 64 cycles | 37 | sign-off bench |
| detector iteration | 9,216 cycles | 9,216 | sign-off bench |
| first sample after redetect | 7 cycles | 2 | sign-off bench |
| bench runs, gate-level runs | all pass | 16 of 16 bench items, 24 of 24 gatesim items (BIST with planted stuck cells among them) | sign-off bench, gatesim |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass (coverage 5 of 5 items, mutants 2 of 2) | sign-off coverage, mutants |
| utilization | 53% | 53.7% routed | scripts/cell_shares.tcl |
| outline, aspect 1.5 | from 53% | core 377.082 x 251.370 um, die 381.402 x 255.690 um, 97,520.7 um2 | rtl_freeze |
| SLVT share | 28% of cells | 7.8% (4,727 cells) | scripts/cell_shares.tcl |
| hold cells | 10% of cell area | 2.1% (2,001 cells, 189.5 um2), every stage's hold cells counted | scripts/cell_shares.tcl |
| insertion delay, skew (SS) | 350 ps, 80 ps | 394.6 ps (not met), 68.8 ps | scripts/clock_report.tcl |
| insertion delay, skew (FF) | 350 ps, 80 ps | 285.3 ps, 64.8 ps | scripts/clock_report.tcl |
| scan groups, chains | a third each within 5%, 24 chains | -0.46%, +0.47%, -0.01%; 24 chains of 385 to 391 flops; 0 links cross groups | scripts/scan_groups.tcl, scripts/shift_links.tcl |
| shift hold on chain links | met | worst link +24.0 ps at SS, +6.5 ps at FF | scripts/shift_links.tcl |
| shift simulation, final netlist | every chain | 24 chains, 9,286 flops, 0 mismatches; broken protocol fails as it must | tests/scan/run.sh |
| setup and hold, every mode and corner | 0 ps | all 72 items pass; worst setup +5.4 ps (func SS), worst hold +2.5 ps (capture FF) | sign-off slack |
| routing, DRC, LVS | clean | 0 router violations after the ECO round, 634,039 um of wire; 0 opens, 0 shorts; drc and lvs pass | route log; sign-off routing, drc, lvs |
| static IR drop, workload | 2.4% per rail | VDD 1.60% (10.1 mV), VSS 1.37% (8.61 mV); 89.12 mW | sign-off ir, power |
| static IR drop, shift | 3% at 1.25 times | VDD 0.63%, VSS 0.67% (21.14 mW) | scripts/ir_shift.tcl |
| slew, capacitance | 320 ps | 25 of 25 electrical items pass in every mode and corner | sign-off electrical |
| clock slew, port skew | 60 ps, 50 ps | 55.2 ps (TT); 12.6 ps (SS), 9.8 ps (TT), 8.4 ps (FF) | sign-off clocks |
| hand-off views | all modes and corners | check_views: PASS, 4 modes at 3 corners | scripts/check_views.py |

IR maps (CSV and PNG, generated by scripts/ir_map.py) of both workloads are in runs/ir_maps.

## What is closed and what is open

Closed:
- Specification, interface, design review (DR1 to DR12, SR1 to SR5, TR1 to TR12 and CR1 to CR8, each with its test
  or run), the
  reference model with its tests, and the generated sector cases.
- The full RTL with unit benches and the self-checking top-level bench, coverage in CI, RTL freeze at 2d38d63.
- Every stage as a restartable make target that saves its database, from synthesis through scan, the clock tree
  and its balance, hold repair per mode, routing, ECO rounds on sign-off's parasitics, final, GDS and the hand-off
  views (GDS, LEF, netlists, SPEF, SDC and Liberty per mode and corner, chain description, bump map) with their
  checker, and `make signoff` run from a clean checkout (runs/release_1_0.rst): SIGNOFF PASS.
- Electrical slew and capacitance (scan_en leaves and the ECO load split), clock skew at SS and FF, clock slew, port skew, hold-cell share, SLVT share, scan groups, shift links, shift
  simulation, shift IR, four-state, every setup and hold item of sign-off, IR drop in both workloads.

Open (each in signoff/pending with its figure, or listed here):
- Clock insertion at SS in release 1.0, 394.6 ps against 350 ps (pending list, own check). The fourth design reads
  342.8 ps and 61.2 ps of skew at SS after its ECO round in run clock_fourth; the pending row stays until a release
  run confirms it. The design's own targets of 320 ps and 60 ps of skew are not met.
- The fourth tree's first build failed sign-off ir and clocks (see above); the fixes of commit b3bd954 have no
  routed database or sign-off run yet. The estimate that chose the IR fix (8.9 mV at the cluster) was made outside
  the flow, on the first build's final database.
- The ends of the logic band stay sparsely filled: placement regions for ingest and the detector port stop the
  global placer (GPL-0301), so only the bank-port registers are held, by a FIRM seed.
- The ECO stops on any failed routing, lvs or parasitics item and fails on any routing marker. Its routing step
  (review row TR13, runs/clock_fourth.rst) gives the changed nets guides from a global route of them alone around
  the kept wires, then tries the changed nets, the nets within 3 um of each failing pin or marker, and last the whole
  block, each attempt in a session of its own. On the fourth tree, round 1's first route stopped with DRT-1231 (a pin
  without access) near the crowded mux cluster, and the local reroute of 399 nets in its own session routed clean
  (runs/clock_fourth.rst); reroutes run in the same session as a failed route had kept 43 markers. A round that needs
  the whole reroute is not metal-only.
- The own checks ran in a second make invocation beside the sign-off run, in the same clone and build folder, with
  every flow stage unchanged (runs/release_1_0.rst).
- Mutant 11 survives: it inverts scan_en at group 0's clock mux, whose two test inputs are both scan_clk_0, so no
  test can tell it apart. It is equivalent, but the tool's proof did not decide it in time.
- In shift mode the setup check from the ring inputs to the functional D pins is removed (constraints/rsb_shift.sdc
  gives the reason: scan_en disables D there).
- The bist mode session of our own flow leaves the registers behind held clock gates untimed (OpenSTA passes no
  edge through them); func times the same paths, and the sign-off command times them.
- Estimates: SRAM timing and power rest on typical-only views; the workload IR map carries the highest
  per-instance macro rate on every macro of a type.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It runs the model tests,
the unit benches, the four-state check, `signoff run signoff/rsb.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement with its checks and mode reports, `signoff run --early` on the placed database,
the floorplan check, the hold-share check, the views checker and the ECO stage's tests (make test-eco), each with
its failing-input test.

`make -k signoff SIGNOFF_FLAGS=--record` rebuilds everything from a clean checkout to GDS and the views, runs the
whole sign-off command, the own checks and the pictures, and draws the IR maps. It takes between about 2.5 and 5.5
hours at NUM_CORES=8: the release 1.0 run took about 70 minutes of flow and 70 of sign-off, and the same commit
rebuilt on another machine of this kind took 19,223 s (about 3 h of flow, 2 h of sign-off and 20 min of own checks).
Start it early in a session. It runs outside CI; its failures are the next work.

The project needs these installed tools: `signoff`, the sign-off command (only SIGNOFF PASS is signed off);
OpenROAD-flow-scripts with OpenROAD and Yosys; the ASAP7 platform with its fakeram macros; Verilator; Icarus
Verilog; KLayout; Python 3 with pytest and NumPy. build/ is not committed; each stage is redone only when the
content of its inputs changes.
