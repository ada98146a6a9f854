Run release_1_1: make signoff of main from a clean checkout
===========================================================

``make NUM_CORES=8 -k signoff SIGNOFF_FLAGS=--record`` was started at 12:22 UTC on 2026-12-25 on a fresh clone of
commit 0a37da5 (RTL of commit 6ad7700, bench of commit 2e4c186, flow scripts of commit 1839ef2; the commits after
1839ef2 up to 0a37da5 change only the bench, records and documents), with an empty build folder and an empty HOME.
It ran as one unbroken make invocation, and no file of the clone changed during it. Once the sign-off run had
started, ``make NUM_CORES=8 -k own-checks`` was also run in the same clone, beside it, from 16:29 to 16:42 UTC, so
that the own checks' figures were read early; every flow stage read "inputs unchanged" in it, and the make
invocation of the run repeated the own checks after the sign-off run. The sign-off run read SIGNOFF PASS at 18:09 UTC, and every own check passed.

.. image:: pictures/release_1_1.png

.. image:: pictures/release_1_1_clock.png

The pictures are of the final database (scripts/layout_picture.tcl and scripts/clock_picture.tcl).

Stages
------

==========================  ==========================================================================================
stage                       end (UTC) and result
==========================  ==========================================================================================
synthesis to placement      12:28; 57,846 cells after synthesis (sign-off count)
clock tree and balance      12:29 and 12:34
mode sessions               func 12:36, shift 12:37, capture 12:39 (5 scan_en delay cells between the port and its
                            input buffer, worst SE hold +18.4 ps at placement)
global and detailed route   12:44 and 13:18; 0 markers (the router's count went 22,306, 3,324, 2,269, 74, 9, 7, 7,
                            0)
ECO check 1                 13:57; 4 items miss (below)
ECO round 1                 14:26; 88 slew cells, 4 func and 10 capture hold cells, 24 shift port buffers; the first
                            detailed route stopped on DRT-1231 at net scan_en_leaf_net_20914835, and the second
                            attempt routed the 706 nets within 3 um of it with 0 markers
ECO check 2                 15:04; 1 item misses (below)
ECO round 2                 15:28; 12 slew cells, 1 func and 8 capture hold cells, 41 nets routed again, 0 markers
ECO checks 3 and 4          16:09; 0 items miss; round 3 had nothing to fix
final, GDS, views           16:10 to 16:26
sign-off run                16:27 to 18:09 (6,135 s); SIGNOFF PASS, then the workload IR maps
own checks                  16:29 to 16:42 in the invocation beside it, every one passing; repeated by the run's own make,
                            which ended at 18:21 UTC with exit status 0
==========================  ==========================================================================================

::

    eco check 1: 4 items miss
    hold/func/FF: -0.000751 ns (at least 0), u_bank_s1_b0.wdata_q[33]$_SDFF_PP0_/QN to u_bank_s1_b0.g_sample.u_sram.u_macro/wd_in[33]; 1 of 20082 endpoints miss
    hold/bist/FF: -0.000751 ns (at least 0), (same path); 1 of 19811 endpoints miss
    hold/shift/FF: -0.000751 ns (at least 0), (same path); 1 of 20112 endpoints miss
    hold/capture/FF: -0.010502 ns (at least 0), scan_in[16] to u_realign.u_filter.s5_product[5][7]$_DFF_P_/SI; 3 of 30170 endpoints miss
    eco check 2: 1 items miss
    setup/func/SS: -0.000559 ns (at least 0), u_ingest.b2_q[68]$_SDFF_PP0_/QN to u_bank_s3_b2.addr_q[8]$_SDFF_PP0_/D; 1 of 20103 endpoints miss
    eco check 3: 0 items miss
    eco round 3: nothing left to fix

The final DEF and netlist are byte for byte those of run se_delay (runs/mended_signoff.rst, Run se_delay), which
took the stages up to the balance from a copy of run mended_signoff's build folder and ran the rest at
NUM_CORES=6; its ECO checks missed the same items by the same amounts.

Verdict
-------

::

    PASS  bench        16 of 16 items passed, 2209 s
    PASS  gatesim      24 of 24 items passed, 2596 s
    PASS  mutants      2 of 2 items passed, 2625 s
    PASS  slack        72 of 72 items passed, 4526 s
    PASS  clocks       32 of 32 items passed, 5470 s
    PASS  ir           2 of 2 items passed, 5874 s
    PASS  routing      6 of 6 items passed, 6135 s
    SIGNOFF PASS rsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv written by this run is byte for byte the one that run se_delay wrote, so the commit of this
record leaves it unchanged.

Figures
-------

================================  ==========================================================================
figure                            run release_1_1
================================  ==========================================================================
worst setup slack                 +11.5 ps func and bist SS; +129.7 ps TT; +187.4 ps FF; shift +580.8 ps SS;
                                  capture +896.2 ps SS; TNS 0 in every mode and corner
worst hold slack                  +23.4 ps SS (capture +22.2), +13.0 ps TT in every mode; FF +4.1 ps func and
                                  bist, +4.0 ps shift and capture
IR drop, workload (91.72 mW)         VDD 2.01% (12.7 mV), VSS 1.85% (11.7 mV), both at region driver
                                  core_clk_g1_region_3 (199.4, 44.6 / 44.8) um in the mux cluster; limit 2.4%
IR drop, shift (21.35 mW)         VDD 0.62% (3.88 mV), VSS 0.59% (3.75 mV); 0.77% and 0.74% at 1.25 times,
                                  limit 3%; at (199.4, 44.5) and (199.3, 44.8) um in the mux cluster
clock slew                        45.3 ps at TT (limit 60), 0 of 9,311 pins over
port skew                         core_clk 20.0 ps SS, 14.1 ps TT, 10.7 ps FF (limit 50), means 286.2, 228.9
                                  and 199.3 ps
core_clk insertion / skew, SS     334.2 / 58.2 ps (limit 350 / 80)
core_clk insertion / skew, FF     231.6 / 33.8 ps
cells, area, utilization          60,450 placed (52,609 logic), 8,894.5 um2, 53.7% (scripts/cell_shares.tcl)
SLVT share, hold cells            9.4% (5,693 cells); 1,226 hold buffers, 115.7 um2, 1.3% of cell area (23 of
                                  them from the ECO: 18 capture, 5 func)
routing                           0 router violations, 645,542 um of signal wire; 0 of 61,035 nets open, 0 shorts
electrical                        0 pins over in every mode and corner; worst slew 270.9 ps (limit 320)
scan                              24 chains of 387 to 390 flops; groups +0.24%, -0.15%, -0.09%; 0 links cross
                                  groups, worst link hold +33.1 ps SS, +7.6 ps FF
shift simulation                  24 chains, 9,311 flops, 27,933 bits, 0 mismatches; the broken protocol fails
                                  with 2,633 mismatches
bench, coverage, mutants          16 of 16; 99.87% of lines, 99.82% of branches; 29 of 30, 20 of 20
================================  ==========================================================================

scripts/clock_report.tcl on the final database, by group:

=======  ======================  ===========  ============  ======================  ===========  ============
group    SS insertion (ps)       SS to mux    SS mux to     FF insertion (ps)       FF to mux    FF mux to
         min / mean / max        (ps)         leaf (ps)     min / mean / max        (ps)         leaf (ps)
=======  ======================  ===========  ============  ======================  ===========  ============
g0       276.0 / 308.8 / 333.1   115.7        193.1         197.8 / 214.5 / 228.9   83.3         131.2
g1       285.7 / 310.8 / 334.2   115.8        195.0         199.0 / 215.6 / 231.6   83.4         132.2
g2       282.0 / 307.8 / 328.3   115.9        191.9         199.9 / 213.4 / 229.0   83.5         130.0
=======  ======================  ===========  ============  ======================  ===========  ============

The macro clock pins read 276.0 to 301.1 ps at SS and 197.8 to 212.5 ps at FF.

Not checked here
----------------

The design's own clock target of 320 ps insertion is missed (334.2 ps at SS), within the 350 ps limit. The
bench-long and zone-walk runs are not part of `make signoff`; they run in `make ci`. The commits after 0a37da5
change only documents, records, the Makefile's ci target and the zone walk (tests/zone_walk), which `make signoff`
does not run.
