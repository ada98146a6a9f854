# RSB: two-reader read-retry sample buffer

The RSB holds both readers' samples of the latest sectors of a TDMR read channel, realigns reader B to reader A
with a 6-tap fractional-delay filter, and lets the detector reread a failed sector once per iteration while later
sectors keep landing. It is one flat block in ASAP7 at 1.0 GHz, with about 57,000 standard cells, twelve
fakeram7_2048x39 sample macros and two fakeram_256x64 timing macros, staggered-shift scan in three groups and a
March C- memory BIST. The specification is doc/plan.rst (with the floorplan and clocking) and doc/interface.rst
(ports, registers and every ordering rule); doc/design_review.rst and doc/test_plan.rst say what covers what.

![routed RSB](runs/pictures/route_second.png)

The picture is the routed database of run route_second (RTL of commit 2d38d63): the macro row along the north
edge, realign and control in the centre, and the bank ports below the pin channels.

**Status: not signed off.** The block is placed at full size and meets the placement targets. A first routed
database exists, clean of routing violations, but the clock tree misses its insertion and skew limits by about a
factor of two, hold and setup are not closed after routing, and the whole sign-off run has not been made.

## Targets and results

Figures come from the runs recorded in runs/; the commit is that of the RTL the run used.

| target | limit | result | run, commit |
|---|---|---|---|
| cells | 48,000 planned (locked bar 96,000) | 57,336 after synthesis, flat; planned size corrected to about 57,000 | place_second; 2d38d63 |
| TAPS | 6 to 10, nearest 48,000 cells | 6 (8 taps gave 66,875 cells) | synth_taps; 854d284 |
| align after the last ingest beat | 64 cycles | 37 | bench test=workload; 2d38d63 |
| detector iteration | 9,216 cycles | 9,216 | bench test=workload; 2d38d63 |
| first sample after redetect | 7 cycles | 2 | bench test=workload; 2d38d63 |
| bench runs | all pass, under 40 s together | 12 of 12, 6.5 s | signoff --only bench; 2d38d63 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff --only mutants; 2d38d63 |
| placed setup WNS, SS, ideal clocks | at least -50 ps (func, bist) | func +6.4 ps, bist +6.4 ps, shift +122.6 ps, capture +855.9 ps; TNS 0 | place_second; 2d38d63 |
| paths between group clocks at placement | +75 ps | worst +85.9 ps | place_second; 2d38d63 |
| utilization | 53% | 52.9% after placement | place_second; 2d38d63 |
| outline, aspect 1.5 | from 53% | core 377.082 x 251.370 um, die 381.402 x 255.690 um | place_second; 2d38d63 |
| SLVT share | 28% of cells | 5.5% after placement | place_second; 2d38d63 |
| hold buffers | 10% of cell area | 11.1% after routing, not met | route_second; 2d38d63 |
| insertion delay, skew (SS) | 350 ps, 80 ps | 716.7 ps, 215.1 ps, not met | route_second; 2d38d63 |
| insertion delay, skew (FF) | 350 ps, 80 ps | 447.2 ps, 141.5 ps, not met | route_second; 2d38d63 |
| scan groups | a third of the flops each within 5%, 24 chains | -1.14%, +1.15%, -0.01%; 24 chains | route_second; 2d38d63 |
| routed setup WNS, SS | 0 ps | func -16.9, bist -16.9, shift -260.4, capture +915.0 ps | route_second; 2d38d63 |
| routed hold WNS, FF | 0 ps | func -37.7, bist -15.5, shift +3.4, capture -45.3 ps | route_second; 2d38d63 |
| routing | no overflow, no DRC | 0 overflow, 0 router violations, 0 antenna | route_second; 2d38d63 |
| static IR drop | 2.4% at workload power | not measured yet | |

## What is closed and what is open

Closed:
- Specification, interface, design review (DR1 to DR12 and the second review's SR1 to SR5), the reference model
  with its tests, and the generated sector cases.
- The full RTL of every unit, with unit benches, and the self-checking top-level bench of twelve runs; the
  mutant check passes its bars, and the one survivor is listed below.
- A four-state reset check in Icarus (tests/fourstate), seen to fail with the resets left out.
- Constraints for func, bist, shift and capture, and the flow through global placement, with checks that fail on an
  unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply
  (tests/flow/test_flow_faults.py shows each one failing), the floorplan check, the cell-share check and the
  group-slack check (each shown failing on a bad input).

Open:
- The clock tree (insertion and skew about twice their limits), hold and setup after routing, the hold-buffer share,
  an ECO stage, the whole sign-off run in every mode, IR maps, the shift simulation and BIST on the final netlist,
  coverage, and RTL freeze. The bank-port registers are not yet held at the channel mouths (second review, case 4).
- A partial sign-off run on the routed database (runs/signoff_partial.rst) fails drc (M6.W.2 at the grid's via
  stacks), ir (4.07% on VDD against 2.4%), electrical (scan_en slew) and slack; each miss stands in
  signoff/pending with its figure.
- Shift setup fails on the ring outputs: the locked 4.5 ns ring budget, counted from the scan_clk_1 pin in a 5 ns
  shift period, leaves less than the clock latency. The limit applies the functional ring budget in shift.
- Mutant 11 survives: it inverts scan_en at group 0's clock mux, whose two test inputs are both scan_clk_0, so no
  test can tell it apart. It is equivalent, but the tool's proof did not decide it in time.
- In shift mode the setup check from the ring inputs to the functional D pins is removed (constraints/rsb_shift.sdc
  gives the reason: scan_en disables D there); the locked 4.5 ns budget applies to them in the other modes.
- The bist mode session of our own flow leaves the registers behind held clock gates untimed (OpenSTA passes no
  edge through them); func times the same paths. The sign-off command times them.
- Estimates: SRAM timing and power rest on typical-only views.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It runs the model tests,
the unit benches, the four-state check, `signoff run signoff/rsb.toml --only lock,design,bench,mutants`, the flow
through global placement with its checks and mode reports, `signoff run --early` on the placed database, and the
floorplan check with its failing-input test.

The project needs these installed tools: `signoff`, the sign-off command (only SIGNOFF PASS is signed off);
OpenROAD-flow-scripts with OpenROAD and Yosys; the ASAP7 platform with its fakeram macros; Verilator; Icarus
Verilog; Python 3 with pytest. `make place` rebuilds the placed database from a clean checkout into build/, which
is not committed; each stage is redone only when the content of its inputs changes.
