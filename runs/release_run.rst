Release run: make signoff from a clean checkout
===============================================

``make NUM_CORES=8 -k signoff SIGNOFF_FLAGS=--record`` was started at 01:17 UTC on 2026-12-23 on a fresh clone of
commit 7b0d04d with an empty build folder. Every stage, synthesis included, ran at NUM_CORES=8 from the frozen RTL
of commit 2d38d63. The run was not one unbroken make invocation; what happened, in order:

1. The first ECO round's detailed route stopped with DRT-1231. The fallback was added (commit 28d7d8d) and pulled
   into the clone before the round's routing step ran.
2. That fallback (every wire off, routing again on the kept guides) was found, in the trial run route_fifth, to
   stall at 189 markers while the release run's own round 1 was in it; the full global route was added to it (commit
   d588de5). make was stopped, the clone pulled, and make run again in the same build folder, which redid ECO round
   1 only (every earlier stage: "inputs unchanged"). Round 1 with that fallback also stalled at 189 markers (a
   short, spacing and end-of-line cluster around the mux cluster, 64 iterations) and wrote its database with them.
3. Round 2's first detailed route stopped with DRT-0229 ("genGuides_split split_indices is empty on M2"). The
   fallback was extended to it (commit f6f2665), make was stopped, the clone pulled, and make run again with ``-o
   build/flow/stamps/eco-1``, so that round 1's database (kept, through the hard link that ECO check 2 holds) was
   not made again. Round 1 had met DRT-1231, not DRT-0229, so the later script would have taken the same path. A
   make invocation before that one, given the -o path in another spelling, began round 1 again and removed
   5_eco_1.odb before it was stopped; the file was restored from that hard link and the round's stamp file was
   rewritten by hand, so that ECO check 2 ran again on the same database (with the same result, 4 items). Round 2's
   full global and detailed route ended with 0 markers, round 3's incremental route too.
4. Commit 14b19f4, between d588de5 and f6f2665, changed only the pending list (the clock-slew row taken off and the
   electrical row rewritten); the list is no flow input.

The sign-off command ran on the clone at commit f6f2665. A rebuild of commit f6f2665 from a clean checkout at 8
threads takes the same stages with the same inputs; it was not run a second time.

The pictures of this run are no longer kept: runs/pictures now holds those of the release 1.0 run
(runs/release_1_0.rst).

The clock picture (scripts/clock_picture.tcl) now takes its sinks from scripts/clock_sinks.tcl, as the clock report
does, and shows the same 9,149 sinks and the same spread (61.8 ps at SS).

Stages
------

==========================  ==========================================================================================
stage                       result
==========================  ==========================================================================================
synthesis                   57,336 cells, 49,049.7 um2 (Yosys report)
balance                     517 pad buffers; func arrival at SS 371.0 to 405.0 ps (placement estimate)
func repair                 func at SS -1,306.7 ps before repair_design (80 slew violations, 161 buffers), +5.0 ps
                            after; 1,348 hold cells
shift, capture hold         29 and 165 hold cells; 5 scan_en delay cells, worst SE hold +19.2 ps
global route                0 overflow, 734,913 um; func at SS -141.1 ps, +3.1 ps after repair; 380 hold cells
detailed route              0 violations, 629,355 um
ECO check 1 (sign-off)      10 slack items miss: func SS setup -61.1 ps (20 endpoints), capture FF hold -56.7 ps
ECO round 1                 slew session 69 buffers; 81 threshold swaps and 13 hold cells (func), 62 hold cells at 54
                            endpoints (capture), 24 scan_out port buffers (shift); DRT-1231, full global and detailed
                            route: 189 markers left
ECO check 2 (sign-off)      4 items miss: FF hold -3.8 ps (func, bist, shift), -4.9 ps (capture)
ECO round 2                 slew session 31 buffers; 10 hold cells (func), 62 (capture); DRT-0229, full global route
                            (0 overflow) and detailed route: 0 markers
ECO check 3 (sign-off)      4 items miss: FF hold -4.8 ps in each mode (3 endpoints)
ECO round 3                 slew session 26 buffers; 8 threshold swaps and 10 hold cells (func), 7 (capture);
                            incremental route of 85 nets: 0 markers, 630,025 um
==========================  ==========================================================================================

The make target runs no check after the last round; the sign-off run below is the judge of the final database.

Own checks (make own-checks, run beside the sign-off run at NUM_CORES=4)
-------------------------------------------------------------------------

======================================  ============================================================================
check                                   result
======================================  ============================================================================
cell shares (scripts/cell_shares.tcl)   60,371 cells routed, SLVT 7.8% (4,727), hold cells 2.2% of cell area (2,092
                                        cells, 194.7 um2), cell area 8,797.1 um2, utilization 53.6%: PASS
clock (scripts/clock_report.tcl)        SS: 392.8 ps insertion (limit 350, not met), 61.8 ps skew (met); FF: 283.2
                                        ps, 58.9 ps (met). FAIL on the SS insertion
shift simulation (tests/scan/run.sh)    24 chains, 9,286 flops, 27,858 bits, 0 mismatches; the broken-protocol run
                                        fails with 2,454 mismatches, as it must
shift IR (scripts/ir_shift.tcl)         21.15 mW; VDD 0.50% (3.17 mV), VSS 0.54% (3.39 mV); at 1.25 times 0.63% and
                                        0.67% (limit 3%): PASS
scan groups                             -0.46%, +0.47%, -0.01% from a third; chains of 385 to 391: PASS
shift links                             9,262 links, 0 across groups; worst link hold +27.6 ps at SS, +5.9 ps at FF:
                                        PASS
four-state                              no control output unknown from reset on; the run without resets fails: PASS
======================================  ============================================================================

Clock insertion by group at SS (final extraction)::

    core_clk_g0: 3087 sinks, 332.5 / 348.5 / 377.7 ps, skew 45.3 ps; root to mux 123.7 ps, mux to leaf 208.7 / 224.8 / 254.0 ps
    core_clk_g1: 2961 sinks, 337.1 / 358.4 / 392.8 ps, skew 55.8 ps; root to mux 124.5 ps, mux to leaf 212.5 / 233.9 / 268.3 ps
    core_clk_g2: 3101 sinks, 331.1 / 343.3 / 371.0 ps, skew 39.9 ps; root to mux 123.7 ps, mux to leaf 207.3 / 219.6 / 247.3 ps

and at FF::

    core_clk_g0: 3087 sinks, 225.5 / 240.4 / 268.8 ps, skew 43.2 ps; root to mux 85.0 ps, mux to leaf 140.5 / 155.4 / 183.7 ps
    core_clk_g1: 2961 sinks, 230.6 / 244.3 / 283.2 ps, skew 52.6 ps; root to mux 85.4 ps, mux to leaf 145.3 / 159.0 / 197.9 ps
    core_clk_g2: 3101 sinks, 224.3 / 236.8 / 265.8 ps, skew 41.5 ps; root to mux 84.9 ps, mux to leaf 139.4 / 151.9 / 180.9 ps

Macro clock pins arrive from 351.4 to 366.8 ps at SS. Against route_fourth (404.8 ps, 86.3 ps at SS) the balance on
func arrivals took the skew under its limit; the insertion stays about 43 ps over, in the trunk and mux (about 124
ps) and the spine and tree below the mux (about 225 ps on average).

Sign-off
--------

``signoff run signoff/rsb.toml -D build=build/flow --out build/flow/signoff_full -j 8 --record`` ran whole, every
check in all four modes, from 05:14 to 06:35 UTC (about 81 minutes), as the signoff-run step of make. The verdict is
SIGNOFF OPEN: 26 checks passed, electrical is open on its pending row, and nothing failed. The lock check read N/A,
because the clone stood in a folder with no locked limits beside it; the locked limits themselves are the
project's signoff/rsb.limits.toml, which the other checks read. runs/signoff.csv is generated by this run's
--record.

Verdict lines as printed (item text cut at 230 characters, notes left out; the lock line names the folder that it
looked for, given here in brackets)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no [locked folder beside the clone], so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  design       14 of 14 items passed, 69 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 315 s
    PASS  lvs          7 of 7 items passed, 653 s
    PASS  bench        16 of 16 items passed, 885 s
    PASS  placement    4 of 4 items passed, 1067 s
    PASS  coverage     5 of 5 items passed, 1124 s
    PASS  gatesim      24 of 24 items passed, 1453 s
    PASS  grid         7 of 7 items passed, 1612 s
    PASS  crossings    13 of 13 items passed, 1659 s
    PASS  power        4 of 4 items passed, 1883 s
    PASS  mutants      2 of 2 items passed, 2013 s
    PASS  drc          3 of 3 items passed, 2082 s
    PASS  rtl          6 of 6 items passed, 2771 s
    PASS  ir           2 of 2 items passed, 2832 s
    PASS  macros       11 of 11 items passed, 3426 s
    PASS  parasitics   3 of 3 items passed, 3857 s
    OPEN  electrical   13 of 25 items passed, 3857 s
            fail slew/func/SS: 147 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/SE 0.4676 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/SE 0.4663 ns (at most 0.32) [open: 122 pins over at SS (121 at
            fail slew/func/TT: 148 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/SE 0.4692 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/SE 0.4678 ns (at most 0.32) [open: 122 pins over at SS (121 at
            fail slew/func/FF: 194 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/SE 0.482 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/SE 0.4805 ns (at most 0.32) [open: 122 pins over at SS (121 at T
            fail slew/bist/SS: 147 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/SE 0.4676 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/SE 0.4663 ns (at most 0.32) [open: 122 pins over at SS (121 at
            fail slew/bist/TT: 148 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/SE 0.4692 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/SE 0.4678 ns (at most 0.32) [open: 122 pins over at SS (121 at
            fail slew/bist/FF: 194 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/SE 0.482 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/SE 0.4805 ns (at most 0.32) [open: 122 pins over at SS (121 at T
            fail slew/shift/SS: 147 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/SE 0.4676 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/SE 0.4663 ns (at most 0.32) [open: 122 pins over at SS (121 at
            fail slew/shift/TT: 148 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/SE 0.4692 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/SE 0.4678 ns (at most 0.32) [open: 122 pins over at SS (121 at
            fail slew/shift/FF: 194 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/SE 0.482 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/SE 0.4805 ns (at most 0.32) [open: 122 pins over at SS (121 at
            fail slew/capture/SS: 147 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/SE 0.4676 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/SE 0.4663 ns (at most 0.32) [open: 122 pins over at SS (121
            fail slew/capture/TT: 148 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/SE 0.4692 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/SE 0.4678 ns (at most 0.32) [open: 122 pins over at SS (121
            fail slew/capture/FF: 194 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/SE 0.482 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/SE 0.4805 ns (at most 0.32) [open: 122 pins over at SS (121 a
    PASS  slack        72 of 72 items passed, 3860 s
    PASS  corners      17 of 17 items passed, 3860 s
    PASS  routing      6 of 6 items passed, 4609 s
    PASS  clocks       32 of 32 items passed, 4837 s
    PASS  constrained  33 of 33 items passed, 4837 s
    PASS  exceptions   3 of 3 items passed, 4837 s
    PASS  sdc          39 of 39 items passed, 4838 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rsb (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

What the run shows
------------------

- Timing. All 72 slack items pass. Worst setup at SS +18.8 ps (func, bist), shift +531.0 ps, capture +893.0 ps;
  worst hold +15.3 ps at SS, +13.1 ps at TT and +4.3 ps (func, bist) and +3.4 ps (shift, capture) at FF.
- Clocks. All 32 items pass: clock slew worst 55.2 ps at TT (limit 60 ps; route_fourth 67.5 ps), port skew 13.4 ps
  at SS, 10.6 ps at TT and 11.0 ps at FF (limit 50 ps), means at the 178 core port registers 323.6, 257.1 and
  223.1 ps.
- Electrical. Slew misses at 147 pins at SS (148 at TT, 194 at FF), worst 468 ps at SS and 482 ps at FF against
  320 ps, and every one is an SE pin on the scan_en nets (37 clock-gate copies of realign's gate pipe, 36 detector
  port buffer flops, 25 realign output entries and smaller groups). route_fourth had 310 pins with ECO HB cells
  and logic pins among them; those are gone.
- IR and power. 89.12 mW at the workload (leakage 2.73 mW, macros 64.16 mW, clock 10.14 mW); VDD 1.60% (10.1 mV),
  VSS 1.36% (8.56 mV), limit 2.4%.
- Figures from --record: 57,322 synthesized cells (sign-off's count; the Yosys report gives 57,336), 60,371 placed
  cells, 8,797.1 um2 of cell area, 630,025 um of wire, 0 router violations.
