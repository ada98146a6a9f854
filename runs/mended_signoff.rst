Run mended_signoff: make signoff of the mended RTL
==================================================

This run is the second build of run realign_mend carried to the end: `make NUM_CORES=8 -k signoff
SIGNOFF_FLAGS=--record` in the development build folder on commit 2148e0d (RTL of commit 6ad7700, bench of commit
7d07e7b, flow scripts of commit 44fbf8a; 2148e0d changes only documents after them). Synthesis through the first
ECO check ran before a session stop (runs/realign_mend.rst, Second build); make then took up the build from the
stages whose inputs were unchanged. The part after the stop ran from 05:19 to 09:13 UTC and ended with exit status
0: two ECO rounds with their checks, final, GDS, views, the whole sign-off command (about 82 min) and the own
checks. It was not run from a clean checkout.

.. image:: pictures/mended_signoff.png

.. image:: pictures/mended_signoff_clock.png

The pictures are of the final database (scripts/layout_picture.tcl and scripts/clock_picture.tcl).

ECO
---

::

    eco check 1: 6 items miss   (runs/realign_mend.rst; capture hold -83.7 ps at FF, 818 endpoints)
    hold cells added by eco_func: 6
    hold cells added by eco_capture: 1215
    ECO routing: build/flow/5_eco_1.odb written
    eco check 2: 1 items miss
    hold/capture/FF: -0.001771 ns (at least 0), scan_en to u_realign.u_filter.s4_coeff[3][4]$_DFF_P_/SE; 28 of 30170 endpoints miss
    hold cells added by eco_capture: 188
    ECO routing: build/flow/5_eco_2.odb written
    PASS  slack        72 of 72 items passed, 1712 s
    eco check 3: 0 items miss

The capture misses at the scan_en leaves came from the scan_en delay of the capture session. It inserted one
HB4xp67 behind the scan_en input buffer, where it drove the root of the whole scan_en tree, and the func session's
repair_design then swapped it for a BUFx2 to mend its output slew (its log: 1 slew violation, 1 instance resized).
Every SE pin lost some 50 ps of the delay that the capture session had measured. The ECO mended it with 1,403 delay
cells at the leaves, in two rounds. Commit 1839ef2 moves the delay cells between the port and its input buffer,
where each drives one input; its build is run se_delay below.

Verdict
-------

::

    PASS  bench        16 of 16 items passed, 618 s
    PASS  gatesim      24 of 24 items passed, 2118 s
    PASS  mutants      2 of 2 items passed, 2559 s
    PASS  slack        72 of 72 items passed, 3653 s
    PASS  ir           2 of 2 items passed, 4414 s
    PASS  clocks       32 of 32 items passed, 4748 s
    PASS  routing      6 of 6 items passed, 4892 s
    SIGNOFF PASS rsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, and every own check passed: cell shares, shift simulation, shift IR, clock, scan groups,
four-state, shift links and the pictures. Record was not applicable, since the run wrote runs/signoff.csv, which
the commit of this record carries.

Figures
-------

================================  ==========================================================================
figure                            run mended_signoff
================================  ==========================================================================
worst setup slack                 +17.9 ps func and bist SS; +129.4 ps TT; +185.8 ps FF; shift +582.5 ps SS;
                                  capture +895.1 ps SS; TNS 0 in every mode and corner
worst hold slack                  +24.7 ps SS (capture +20.2), +13.8 ps TT in every mode; FF +4.9 ps func and
                                  bist, +4.3 ps shift, +0.5 ps capture
IR drop, workload (91.71 mW)      VDD 1.98% (12.5 mV), VSS 1.85% (11.7 mV), both at region driver
                                  core_clk_g1_region_3 (199.4, 44.6) um in the mux cluster; limit 2.4%
IR drop, shift (21.34 mW)         VDD 0.61% (3.85 mV), VSS 0.59% (3.75 mV); 0.76% and 0.74% at 1.25 times,
                                  limit 3%
clock slew                        42.7 ps at TT (limit 60), 0 of 9,311 pins over
port skew                         core_clk 19.5 ps SS, 13.6 ps TT, 10.3 ps FF (limit 50), means 285.5, 228.2
                                  and 198.6 ps
core_clk insertion / skew, SS     331.9 / 56.0 ps (limit 350 / 80)
core_clk insertion / skew, FF     228.7 / 31.1 ps
cells, area, utilization          61,825 placed (52,609 logic), 8,997.7 um2, 53.9% (scripts/cell_shares.tcl)
SLVT share, hold cells            9.2% (5,693 cells); 2,609 hold buffers, 221.0 um2, 2.5% of cell area (1,403 of
                                  them from the ECO's capture sessions)
routing                           0 router violations, 645,792 um of signal wire; 0 opens, 0 shorts
electrical                        0 pins over in every mode and corner; worst slew 271.7 ps (limit 320)
scan                              24 chains of 387 to 390 flops; groups +0.24%, -0.15%, -0.09%; 0 links cross
                                  groups, worst link hold +33.8 ps SS, +8.3 ps FF
shift simulation                  24 chains, 9,311 flops, 0 mismatches; the broken protocol fails with 2,533
bench, coverage, mutants          16 of 16; 99.87% of lines, 99.82% of branches; 29 of 30, 20 of 20
power                             91.71 mW in the workload, 2.83 mW of it leakage
================================  ==========================================================================

scripts/clock_report.tcl on the final database, by group:

=======  ======================  ===========  ============  ======================  ===========  ============
group    SS insertion (ps)       SS to mux    SS mux to     FF insertion (ps)       FF to mux    FF mux to
         min / mean / max        (ps)         leaf (ps)     min / mean / max        (ps)         leaf (ps)
=======  ======================  ===========  ============  ======================  ===========  ============
g0       275.9 / 307.9 / 330.9   115.4        192.5         197.7 / 213.8 / 226.6   83.1         130.7
g1       283.1 / 309.7 / 331.9   115.6        194.1         199.0 / 214.3 / 228.7   83.2         131.1
g2       281.8 / 307.5 / 327.8   115.6        191.8         199.8 / 213.1 / 228.5   83.2         129.9
=======  ======================  ===========  ============  ======================  ===========  ============

The macro clock pins read 275.9 to 300.3 ps at SS and 197.7 to 211.9 ps at FF. The routed insertion is 5 ps below
the tree stage's 337.2 ps on the global route.

Against run clean_fourth (RTL before the mends):

=============================  ===================================  ===================================
item                           clean_fourth (2d38d63)               mended_signoff (6ad7700)
=============================  ===================================  ===================================
cells after synthesis          57,322 (sign-off count)              57,846
cells placed                   60,235                               61,825
worst setup / hold             +14.9 / +1.7 ps                      +17.9 / +0.5 ps
SS insertion / skew            326.1 / 48.1 ps                      331.9 / 56.0 ps
IR drop VDD / VSS, workload    2.08% / 1.74%                        1.98% / 1.85%
clock slew, port skew SS       38.9 ps, 16.5 ps                     42.7 ps, 19.5 ps
hold cells                     1,380 (1.5%)                         2,609 (2.5%)
bench_align_cycles             37                                   32
=============================  ===================================  ===================================

Not checked here
----------------

The run resumed a build folder across a session stop, so it is not a clean-checkout run. Its bench is that of
commit 7d07e7b; the checks added later to test=offsets and test=reset_ring, and test=long, did not run in it. The
design's own clock target of 320 ps insertion is missed (331.9 ps), within the 350 ps limit.

Run se_delay
------------

Run se_delay is the build of commit 1839ef2, in which the capture session puts the scan_en delay cells between the
port and its input buffer, merged with the bench checks of commit 2e4c186: `make NUM_CORES=6 -k signoff
SIGNOFF_FLAGS=--record` in a copy of this run's build folder, so synthesis through the balance are this run's,
and the mode sessions, routing and ECO are its own. The capture session added 5 delay cells (worst SE hold +18.4 ps
at placement), and the func session's repair_design found no slew violation and resized nothing. The route left no
marker.

=============================  ===================================  ===================================
ECO                            mended_signoff                       se_delay
=============================  ===================================  ===================================
check 1                        6 items miss; capture FF -83.7 ps    4 items miss; capture FF -10.5 ps
                               at 818 SE pins                       (scan_in[16], 3 endpoints); func,
                                                                    bist, shift FF -0.8 ps
check 2                        1 item: capture FF -1.8 ps           1 item: func SS setup -0.6 ps
check 3                        0 items miss                         0 items miss
ECO hold cells                 1,409                                23
=============================  ===================================  ===================================

Round 1 of run se_delay stopped in the detailed route on DRT-1231 at net scan_en_leaf_net_20914835, and the
routing step's second attempt routed the 706 nets within 3 um of it with no marker left.

The run ended with exit status 0 at 10:58 UTC: **SIGNOFF PASS** (28 checks passed, bench 16 of 16 with the new
checks, gatesim 24 of 24, mutants 29 of 30 and 20 of 20, coverage 99.87% / 99.82%), and every own check passed.
runs/signoff.csv is this run's. The picture is its final database (runs/pictures/se_delay.png).

================================  ===================================  ===================================
figure                            mended_signoff                       se_delay
================================  ===================================  ===================================
worst setup                       +17.9 ps func and bist SS            +11.5 ps func and bist SS
worst hold                        +0.5 ps capture FF                   +4.0 ps capture and shift FF
SS insertion / skew               331.9 / 56.0 ps                      334.2 / 58.2 ps
FF insertion / skew               228.7 / 31.1 ps                      231.6 / 33.8 ps
clock slew TT, port skew SS       42.7 ps, 19.5 ps                     45.3 ps, 20.0 ps
IR drop VDD / VSS, workload       1.98% / 1.85%                        2.01% / 1.85% (12.7 / 11.7 mV)
IR drop at 1.25 x shift power     0.76% / 0.74%                        0.77% / 0.74%
cells placed, cell area, util.    61,825; 8,997.7 um2; 53.9%           60,450; 8,894.5 um2; 53.7%
hold cells                        2,609, 221.0 um2 (2.5%)              1,226, 115.7 um2 (1.3%)
SLVT share                        9.2%                                 9.4%
worst link hold SS / FF           +33.8 / +8.3 ps                      +33.1 / +7.6 ps
shift simulation                  0 mismatches (broken: 2,533)         0 mismatches (broken: 2,633)
wire                              645,792 um                           645,542 um
================================  ===================================  ===================================

The README table keeps run mended_signoff's figures, since that record was written first; run se_delay is the
build of the flow and bench on main. Neither run is a clean-checkout run.
