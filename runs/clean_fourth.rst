Run clean_fourth: make signoff of the fourth clock design from a clean checkout
===============================================================================

The fourth clock design's first build failed sign-off on IR drop and clock slew, and its shift simulation lost the
first bit of the longest chains (runs/clock_fourth.rst, review rows TR14 to TR16). Commit b3bd954 mends all three.
This run is `make NUM_CORES=8 -k signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 35edb28 (flow scripts of
b3bd954, RTL of commit 2d38d63) with an empty build folder and an empty HOME. It started at 23:11 and ended at
03:58 UTC with exit status 0, about 4 h 47 min: 55 min to the routed database, one ECO round, 90 min of sign-off and
about 20 min of own checks.

.. image:: pictures/clean_fourth.png

.. image:: pictures/clean_fourth_clock.png

The pictures are of the final database (scripts/layout_picture.tcl and scripts/clock_picture.tcl).

Verdict
-------

::

    eco check 1: 8 items miss
    setup/func/SS: -0.016366 ns (at least 0), u_ingest.b2_q[67]$_SDFF_PP0_/QN to u_bank_s3_b0.addr_q[8]$_SDFF_PP0_/D; 7 of 20097 endpoints miss
    hold/capture/FF: -0.054247 ns (at least 0), scan_en to u_realign.u_filter.out_samples[33]$_SDFF_PN1_/SE; 13 of 30183 endpoints miss
    ...
    ECO routing: build/flow/5_eco_1.odb written
    eco check 2: 0 items miss
    ...
    PASS  slack        72 of 72 items passed, 3905 s
    PASS  clocks       32 of 32 items passed, 4907 s
    PASS  routing      6 of 6 items passed, 5217 s
    PASS  ir           2 of 2 items passed, 5392 s
    SIGNOFF PASS rsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, size, structure, design, equiv, lvs, bench (16 of 16), coverage, gatesim (24 of 24),
crossings, grid, placement, mutants, drc, rtl, macros, parasitics, electrical (25 of 25), slack (72 of 72), corners,
power, constrained, clocks (32 of 32), exceptions, sdc, routing, ir and goals. Record was not applicable, since the
run wrote runs/signoff.csv, which this commit carries.

Figures
-------

================================  ==========================================================================
figure                            run clean_fourth
================================  ==========================================================================
worst setup slack                 +14.9 ps func and bist SS; +159.5 ps TT; +217.8 ps FF; shift +564.7 ps SS;
                                  capture +854.3 ps SS; TNS 0 in every mode and corner
worst hold slack                  +26.5 ps SS, +13.5 ps TT in every mode; FF +4.1 ps func, bist and shift,
                                  +1.7 ps capture
IR drop, workload (90.89 mW)      VDD 2.08% (13.1 mV) at a leaf pad at (127.8, 88.8) um, VSS 1.74% (11.0 mV)
                                  at a region pad at (199.4, 43.7) um; limit 2.4%
IR drop, shift (21.77 mW)         VDD 0.79%, VSS 0.77% at 1.25 times; limit 3%
clock slew                        38.9 ps at TT (limit 60), 0 of 9,286 pins over
port skew                         core_clk 16.5 ps SS, 13.4 ps TT, 12.2 ps FF (limit 50)
core_clk insertion / skew, SS     326.1 / 48.1 ps (limit 350 / 80)
core_clk insertion / skew, FF     227.4 / 31.7 ps
cells, area, utilization          60,235 placed (52,155 logic), 8,843.1 um2, 53.7% (scripts/cell_shares.tcl)
SLVT share, hold cells            7.9% (4,756 cells); 1,380 hold buffers, 130.3 um2, 1.5% of cell area
routing                           0 router violations; 0 opens, 0 shorts
scan                              24 chains of 377 to 397 flops; groups +2.48%, -2.40%, -0.08%; 0 links cross
                                  groups, worst link hold +29.3 ps SS, +6.2 ps FF
shift simulation                  24 chains, 9,286 flops, 0 mismatches; the broken protocol fails with 2,823
four-state                        PASS, and the run without resets fails as it must
================================  ==========================================================================

scripts/clock_report.tcl on the final database, by group (insertion min / mean / max, root to mux, mux to leaf
mean):

=======  ======================  ===========  ============  ======================  ===========  ============
group    SS insertion (ps)       SS to mux    SS mux to     FF insertion (ps)       FF to mux    FF mux to
         min / mean / max        (ps)         leaf (ps)     min / mean / max        (ps)         leaf (ps)
=======  ======================  ===========  ============  ======================  ===========  ============
g0       278.0 / 299.8 / 323.9   112.2        187.6         195.8 / 207.8 / 227.4   79.8         128.0
g1       290.7 / 306.4 / 326.1   112.0        194.4         197.4 / 211.4 / 226.3   79.7         131.7
g2       278.5 / 301.7 / 323.3   112.4        189.3         198.0 / 208.2 / 221.3   79.8         128.3
=======  ======================  ===========  ============  ======================  ===========  ============

The macro clock pins read 278.0 to 306.8 ps at SS (mean 289.7) and 198.0 to 212.4 ps at FF. The routed insertion is
11 ps below the tree stage's 337.1 ps on the global route.

Against the first build (runs/clock_fourth.rst):

=============================  ===================================  ===================================
item                           first build (dcfa58d)                this run (b3bd954)
=============================  ===================================  ===================================
IR drop VDD, workload          2.45% (15.4 mV) in the mux cluster   2.08% (13.1 mV) at a pin channel mouth
worst clock slew at TT         71.1 ps (16-flop gate copy)          38.9 ps
shift simulation               1 mismatch (first bit lost)          0 mismatches
SS insertion / skew            342.8 / 61.2 ps                      326.1 / 48.1 ps
sign-off                       SIGNOFF FAIL (ir, clocks, record)    SIGNOFF PASS
=============================  ===================================  ===================================

Not checked here
----------------

The RTL of this run is that of commit 2d38d63, which has the four faults that run realign_mend records and mends.
So this run is not a release, and no release 1.1 is marked. The IR drop of 2.08% stands closer to its limit than
the 1.70% that the estimate outside the flow gave for the worst point away from the cluster.
