Release 1.0 run: make signoff from a clean checkout of commit d7b18d6
======================================================================

``make NUM_CORES=8 -k signoff SIGNOFF_FLAGS=--record`` was started at 09:27 UTC on 2026-12-23 on a fresh clone of
commit d7b18d6 with an empty build folder, from the frozen RTL of commit 2d38d63. It ran as one unbroken make
invocation; no file of the clone changed during the run. Because make runs the own checks after the sign-off run,
``make NUM_CORES=8 -k own-checks`` was started in the same clone at 11:38 UTC, once the final database existed, beside
the sign-off run; every flow stage read "inputs unchanged" in it. Against the second release run (commit 465c876,
runs/release_second.rst), this commit adds the ECO slew session's load split (commit 9ec0c6d) and the footprint in
the ECO's net snapshot (commit d7b18d6); every stage before the ECO took the same inputs and gave the same results.

.. image:: pictures/release_1_0.png

.. image:: pictures/release_1_0_clock.png

Stages
------

==========================  ==========================================================================================
stage                       result
==========================  ==========================================================================================
synthesis                   57,336 cells, 49,049.7 um2 (Yosys report)
balance                     9,149 sinks on 796 leaves; func arrival at SS 329.9 to 405.0 ps after round 2 (placement
                            estimate), target leaf mean 388.2 ps
func repair                 func at SS -1,306.7 ps before repair_design (80 slew violations, 161 buffers), +5.0 ps
                            after; 1,348 hold cells
shift, capture              29 and 165 hold cells; 5 scan_en delay cells (worst SE hold +19.2 ps); scan_en leaves:
                            476 BUFx4f on 138 of 148 scan_en nets
global route                0 overflow, 740,364 um; func at SS +3.2 ps after repair; 393 hold cells
detailed route              0 violations, 634,061 um
ECO check 1 (sign-off)      8 slack items miss: func SS setup -68.9 ps (29 endpoints), capture FF hold -55.1 ps (28
                            endpoints, scan_en to SE pins)
ECO round 1                 slew session: repair_design 37 buffers in 29 nets, load split of net15717 (51 loads, 5
                            groups) and net11682 (32 loads, 3 groups), 8 BUFx4f; func: 105 threshold swaps, 3 hold
                            cells; capture: 57 hold cells at 49 endpoints; shift: 24 scan_out port buffers;
                            incremental route of 237 nets, 0 violations, 634,039 um, no fallback
ECO check 2 (sign-off)      no item misses; rounds 2 and 3 skipped
==========================  ==========================================================================================

Own checks (make own-checks)
----------------------------

======================================  ============================================================================
check                                   result
======================================  ============================================================================
cell shares (scripts/cell_shares.tcl)   60,685 cells routed, SLVT 7.8% (4,727), hold cells 2.1% of cell area (2,001
                                        cells, 189.5 um2, by stage tag), cell area 8,818.1 um2, utilization 53.7%:
                                        PASS
clock (scripts/clock_report.tcl)        SS: 394.6 ps insertion (limit 350, not met), 68.8 ps skew (met); FF: 285.3
                                        ps, 64.8 ps (met). FAIL on the SS insertion
shift simulation (tests/scan/run.sh)    24 chains, 9,286 flops, 27,858 bits, 0 mismatches; the broken-protocol run
                                        fails with 2,977 mismatches, as it must
shift IR (scripts/ir_shift.tcl)         21.14 mW; VDD 0.50% (3.17 mV), VSS 0.54% (3.38 mV); at 1.25 times 0.63% and
                                        0.67% (limit 3%): PASS
scan groups                             -0.46%, +0.47%, -0.01% from a third; 24 chains: PASS
shift links                             9,262 links, 0 across groups; worst link hold +24.0 ps at SS, +6.5 ps at FF:
                                        PASS
four-state                              no control output unknown from reset on; the run without resets fails: PASS
======================================  ============================================================================

Clock insertion by group at SS (final extraction)::

    core_clk_g0: 3087 sinks, 328.7 / 346.8 / 369.5 ps, skew 40.8 ps; root to mux 123.6 ps, mux to leaf 205.1 / 223.1 / 245.9 ps
    core_clk_g1: 2961 sinks, 332.2 / 358.0 / 394.6 ps, skew 62.4 ps; root to mux 124.2 ps, mux to leaf 208.0 / 233.7 / 270.4 ps
    core_clk_g2: 3101 sinks, 325.8 / 338.0 / 364.3 ps, skew 38.5 ps; root to mux 123.9 ps, mux to leaf 201.9 / 214.0 / 240.3 ps

and at FF::

    core_clk_g0: 3087 sinks, 225.6 / 238.9 / 267.0 ps, skew 41.4 ps; root to mux 85.0 ps, mux to leaf 140.6 / 153.8 / 182.0 ps
    core_clk_g1: 2961 sinks, 227.6 / 244.0 / 285.3 ps, skew 57.6 ps; root to mux 85.2 ps, mux to leaf 142.4 / 158.8 / 200.0 ps
    core_clk_g2: 3101 sinks, 220.5 / 232.8 / 260.5 ps, skew 40.0 ps; root to mux 85.1 ps, mux to leaf 135.4 / 147.8 / 175.4 ps

The latest sink at both corners is u_regs.access_rdata[13]; the scan_en leaves and ECO cells moved the spread from
61.8 to 68.8 ps at SS against the first release run, still within 80 ps. The SS insertion stays about 45 ps over its
limit after three clock designs and is listed as pending.

Sign-off
--------

``signoff run signoff/rsb.toml -D build=build/flow --out build/flow/signoff_full -j 8 --record`` ran whole, every
check in all four modes, from about 10:52 to 12:01 UTC, as the signoff-run step of make. The verdict is **SIGNOFF
PASS**: 28 checks passed, nothing open or failed; frozen, antenna, rebuilt, levels, faults and record are not
applicable. The lock check compared the locked limits (2 of 2 items). runs/signoff.csv is generated by this run's
--record.

Slack (worst setup / worst hold, ps): func SS +5.4 / +14.2, TT +135.1 / +11.3, FF +198.3 / +3.5; bist SS +9.4 /
+14.2, TT +135.1 / +11.3, FF +198.3 / +3.5; shift SS +526.9 / +14.2, TT +823.4 / +11.3, FF +919.4 / +3.2; capture SS
+892.4 / +14.2, TT +923.6 / +11.3, FF +940.7 / +2.5. IR: VDD 1.60% (10.1 mV), VSS 1.37% (8.61 mV) at 89.12 mW.
Clocks: clock slew 55.2 ps (TT); core_clk port skew 12.6 / 9.8 / 8.4 ps at SS / TT / FF, port register means 321.1 /
255.0 / 221.2 ps. Routing: 0 opens, 0 shorts, 0 violations. Electrical: 25 of 25.

Verdict lines as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  design       14 of 14 items passed, 53 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  bench        16 of 16 items passed, 323 s
    PASS  coverage     5 of 5 items passed, 818 s
    PASS  gatesim      24 of 24 items passed, 1020 s
    PASS  mutants      2 of 2 items passed, 1051 s
    PASS  grid         7 of 7 items passed, 1255 s
    PASS  lvs          7 of 7 items passed, 1539 s
    PASS  placement    4 of 4 items passed, 1872 s
    PASS  crossings    13 of 13 items passed, 2085 s
    PASS  macros       11 of 11 items passed, 2197 s
    PASS  drc          3 of 3 items passed, 2248 s
    PASS  power        4 of 4 items passed, 2515 s
    PASS  rtl          6 of 6 items passed, 2655 s
    PASS  electrical   25 of 25 items passed, 2736 s
    PASS  parasitics   3 of 3 items passed, 2738 s
    PASS  slack        72 of 72 items passed, 2740 s
    PASS  corners      17 of 17 items passed, 2740 s
    PASS  ir           2 of 2 items passed, 3506 s
    PASS  clocks       32 of 32 items passed, 3921 s
    PASS  constrained  33 of 33 items passed, 3921 s
    PASS  exceptions   3 of 3 items passed, 3921 s
    PASS  sdc          39 of 39 items passed, 3922 s
    PASS  routing      6 of 6 items passed, 4118 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
