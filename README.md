# RSB: two-reader read-retry sample buffer

The RSB holds both readers' samples of the latest sectors of a TDMR read channel, realigns reader B to reader A with
a 6-tap fractional-delay filter, and lets the detector reread a failed sector once per iteration while later sectors
keep landing. It is one flat block in ASAP7 at 1.0 GHz, with about 58,000 standard cells after synthesis (60,450
routed after scan, the clock tree, repair and the ECO, release 1.1), twelve fakeram7_2048x39 sample macros and
two fakeram_256x64 timing macros, staggered-shift scan in 24 chains and three groups, and a March C- memory BIST. The
specification is doc/plan.rst (with the floorplan and clocking) and doc/interface.rst (ports, registers and every
ordering rule); doc/design_review.rst and doc/test_plan.rst say what covers what, and doc/integration.rst what the
SoC needs to place, feed, clock and test the block.

![routed RSB](runs/pictures/release_1_1.png)

The picture is the final database of release 1.1 (runs/release_1_1.rst), drawn by scripts/layout_picture.tcl: the
macro row along the north edge labelled by slot, bank and pair, the cells coloured by unit, the bank ports in rows
below the pin channels, realign and the coefficient bank in the middle of the band, and the central gap above it.
runs/pictures/release_1_1_clock.png shows the clock sinks by arrival at SS.

**Release 1.1** is commit 0a37da5 (runs/release_1_1.rst): RTL of commit 6ad7700, bench of commit 2e4c186, flow
scripts of commit 1839ef2. `make NUM_CORES=8 -k signoff SIGNOFF_FLAGS=--record` on a clean clone of it, with an
empty build folder and an empty HOME, reads **SIGNOFF PASS** (28 checks passed, nothing open or failed), and every
own check passes. Its figures fill the table below, the integration notes and the IR maps, and runs/signoff.csv is
its record. The commits after 0a37da5 change only documents, records, the Makefile's ci target and the zone walk
(tests/zone_walk), none of which `make signoff` runs.

**Release 1.0** is commit d7b18d6 (runs/release_1_0.rst), of the RTL before the mends of run realign_mend. Its
sign-off read SIGNOFF PASS, but its core_clk insertion at SS was 394.6 ps against 350 ps.

The ECO is a stage of `make signoff` (flow/eco.mk and the scripts it calls) and runs on every build; the tree holds
no ECO script or metal patch of a single run outside it.

**RTL freeze** was declared at commit 2d38d63 (runs/rtl_freeze.rst): 57,336 cells and 49,049.7 um2 after synthesis
as ORFS's Yosys report counts them, and the outline from 53% utilization at an aspect ratio of 1.5: core
377.082 x 251.370 um, die 381.402 x 255.690 um, die area 97,520.7 um2. The mends change the RTL after the freeze
(57,860 cells and 49,121.0 um2 after synthesis, commit 7d07e7b) within the same outline, and the layout was built
again from synthesis.

## Targets and results

The figures are those of release 1.1 (runs/release_1_1.rst), commit 0a37da5, except where a row names another run
or command; each row names the tool that counted the figure. Own checks ran in its `make signoff`, the rest is its
whole `signoff run signoff/rsb.toml`.

| target | limit | result | counted by |
|---|---|---|---|
| cells | 48,000 planned (locked bar 96,000) | 57,846 after synthesis (sign-off count); 60,450 standard cells routed, taps and fill left out | sign-off size; scripts/cell_shares.tcl |
| TAPS | 6 to 10, nearest 48,000 cells | 6 (8 taps gave 66,875 cells, run synth_taps) | Yosys |
| align after the last ingest beat | 64 cycles | at most 64, the limit, checked on every sector of every run; measured, not derived (run zone_latency): 48 at worst, in a sector at d = -64 or -63 ingested at nine beats in ten or three in four, with a zone change during it and the other pair held (mixed seeds 9, 177 and 219 of 1 to 280); 47 at one beat a cycle (seeds 36, 70 and 80 of 1 to 80); a sector alone at one beat a cycle 16 to 42 (42 at d = -64, 30 at 0, 16 from 40 on); 46 over the sign-off bench runs (test=zone) and in test=long; 32 in the workload | make bench-zone-walk; sign-off bench; make bench-long |
| detector iteration | 9,216 cycles | 9,216 | sign-off bench |
| first sample after redetect | 7 cycles | 2 | sign-off bench |
| bench runs, gate-level runs | all pass | 16 of 16 bench items, 24 of 24 gatesim items (BIST with planted stuck cells among them) | sign-off bench, gatesim |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.87% of lines, 99.82% of branches; 29 of 30 and 20 of 20 | sign-off coverage, mutants |
| utilization | 53% | 53.7% routed | scripts/cell_shares.tcl |
| outline, aspect 1.5 | from 53% | core 377.082 x 251.370 um, die 381.402 x 255.690 um, 97,520.7 um2 | rtl_freeze |
| SLVT share | 28% of cells | 9.4% (5,693 cells) | scripts/cell_shares.tcl |
| hold cells | 10% of cell area | 1.3% (1,226 cells, 115.7 um2), every stage's hold cells counted | scripts/cell_shares.tcl |
| insertion delay, skew (SS) | 350 ps, 80 ps | 334.2 ps, 58.2 ps | scripts/clock_report.tcl |
| insertion delay, skew (FF) | 350 ps, 80 ps | 231.6 ps, 33.8 ps | scripts/clock_report.tcl |
| scan groups, chains | a third each within 5%, 24 chains | +0.24%, -0.15%, -0.09%; 24 chains of 387 to 390 flops; 0 links cross groups | scripts/scan_groups.tcl, scripts/shift_links.tcl |
| shift hold on chain links | met | worst link +33.1 ps at SS, +7.6 ps at FF | scripts/shift_links.tcl |
| shift simulation, final netlist | every chain | 24 chains, 9,311 flops, 0 mismatches; broken protocol fails as it must (2,633 mismatches) | tests/scan/run.sh |
| setup and hold, every mode and corner | 0 ps | all 72 items pass after two ECO rounds; worst setup +11.5 ps (func and bist SS), worst hold +4.0 ps (shift and capture FF); TNS 0 | sign-off slack |
| routing, DRC, LVS | clean | 0 router violations, 645,542 um of signal wire; 0 opens, 0 shorts; drc and lvs pass | sign-off routing, drc, lvs |
| static IR drop, workload | 2.4% per rail | VDD 2.01% (12.7 mV), VSS 1.85% (11.7 mV); 91.72 mW | sign-off ir, power |
| static IR drop, shift | 3% at 1.25 times | VDD 0.77%, VSS 0.74% (21.35 mW) | scripts/ir_shift.tcl |
| slew, capacitance | 320 ps | 25 of 25 electrical items pass in every mode and corner | sign-off electrical |
| clock slew, port skew | 60 ps, 50 ps | 45.3 ps (TT); 20.0 ps (SS), 14.1 ps (TT), 10.7 ps (FF) | sign-off clocks |
| hand-off views | all modes and corners | check_views: PASS, 4 modes at 3 corners | scripts/check_views.py |

IR maps (CSV and PNG, generated by scripts/ir_map.py) of both workloads are in runs/ir_maps.

## What is closed and what is open

Closed:
- Specification, interface, design review (DR1 to DR12, SR1 to SR5, TR1 to TR16 and CR1 to CR8, each with its test
  or run), the reference model with its tests, and the generated sector cases.
- The full RTL with unit benches and the self-checking top-level bench, coverage in CI; the four port faults of run
  realign_mend mended, each with a bench test that fails on the old RTL, and checks of the early land at several
  offsets, a ring response at the edges of a ring reset and 500 sectors back to back (test=long).
- Every stage as a restartable make target that saves its database, from synthesis through scan, the clock tree
  and its balance, hold repair per mode, routing and its marker repair, ECO rounds on sign-off's parasitics, final,
  GDS and the hand-off views (GDS, LEF, netlists, SPEF, SDC and Liberty per mode and corner, chain description, bump
  map) with their checker.
- Release 1.1: `make signoff` of commit 0a37da5 from a clean checkout reads SIGNOFF PASS with every own check
  passing, so insertion and skew at SS and FF, electrical slew and capacitance, clock slew, port skew, hold-cell
  share, SLVT share, scan groups, shift links, shift simulation, shift IR, four-state, every setup and hold item of
  sign-off and IR drop in both workloads. signoff/pending is empty.

Open:
- The design's own clock target of 320 ps insertion is missed: release 1.1 reads 334.2 ps at SS (limit 350 ps);
  its skew, 58.2 ps, meets the own target of 60 ps.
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
- Realign's read and write select that catches up a lag is a rule found by simulation: no lock at the ingest rate
  was seen in any bench run, in test=long or in the zone walk, but none is proven.
- Estimates: SRAM timing and power rest on typical-only views; the workload IR map carries the highest
  per-instance macro rate on every macro of a type.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It runs the model tests, the
unit benches, the four-state check, `signoff run signoff/rsb.toml --only lock,design,bench,mutants,coverage`, the
long sector stream (make bench-long, 500 sectors back to back), the zone walk and zone alone runs (make
bench-zone-walk: 40 sectors with a zone change in each, at one beat a cycle and at mixed ingest patterns, and a
sector alone at each of 16 offsets), the flow through global placement with its checks and mode reports, `signoff run --early` on
the placed database, the floorplan check, the hold-share check, the views checker and the ECO stage's tests (make
test-eco), each with its failing-input test.

`make -k signoff SIGNOFF_FLAGS=--record` rebuilds everything from a clean checkout to GDS and the views, runs the
whole sign-off command, the own checks and the pictures, and draws the IR maps. At NUM_CORES=8 release 1.1 took
56 min to the routed database, 2 h 51 min of ECO rounds and checks, and 1 h 42 min of sign-off, about 6 h with the
own checks; run clean_fourth took about 4 h 47 min with one ECO round.
Start it early in a session. It runs outside CI; its failures are the next work.

The project needs these installed tools: `signoff`, the sign-off command (only SIGNOFF PASS is signed off);
OpenROAD-flow-scripts with OpenROAD and Yosys; the ASAP7 platform with its fakeram macros; Verilator; Icarus
Verilog; KLayout; Python 3 with pytest and NumPy. build/ is not committed; each stage is redone only when the
content of its inputs changes.
