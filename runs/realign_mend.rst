Run realign_mend: the realign, slot manager and ring node mends, and the first layout of the mended RTL
=======================================================================================================

Four faults were seen at the ports of the RTL of commit 2d38d63, each against a rule of the RSB interface:

- Sectors cut short in consecutive cycles after a complete sector gave the next complete sector wrong aligned B
  data, an early land in the wrong pair, or no land. Realign lost an abandon that arrived in the cycle in which the
  queue moved up, matched sectors to ingest's fill by a one-bit sequence number that a stale fill of an abandoned
  sector could carry, and the slot manager's queue of four sectors wrapped when one-beat sectors followed a
  complete sector still waiting to land.
- Behind ingest in the same pair, realign settled at 2/3 of a word a cycle, exactly the ingest rate, so every
  commit added about 18 cycles to its lag for good (716 cycles after 40 sectors).
- With d of 4 or more, the last B word of a record is written before the sector's last beat, and realign landed
  the sector then. A sector abandoned after that point had already landed.
- The ring node cleared its output register on the unregistered reset, one edge early, so a ring reset dropped
  the frame sampled at r + 2.

The mends are in commits 8757984 (realign and ingest: the abandon applies to the newest sector realign holds,
3-bit sequence numbers, a sector_end mark from ingest before the last word is written, and a read and write select
that may take the word after the oldest one first), 3b6a4da (an abandoning first beat takes the abandoned
sector's queue entry) and 6ad7700 (the ring output register cleared on the unit's registered reset). The RSB
specification, section Realignment, describes the result. The reset window of every other unit was
compared with the tables of the RSB interface, section Resets, by a simulation of the whole block and by reading
the RTL, and no other mismatch was found.

Bench
-----

Commit 7d07e7b adds a test for each fault to the top-level bench, folded into existing runs so that the bench keeps
twelve runs: test=abandon (the patterns FFF, F_FF, TFF, FF_FF, FF__FF and FFFF after a complete sector, and sectors
of 2, 3 and 29 beats 65 cycles after two complete ones), test=zone (twelve sectors back to back into pair 1 with
pair 0 held, a commit about 2,000 cycles into each of the first nine, then three sectors into pair 0 with zone
changes while pair 1 is held), test=offsets (a 9,212-beat sector at d = +63 cut by a first beat, and sectors that
pause after beat 9,200 with a hold presented at every edge) and test=reset_ring (a three-edge ring reset with a
frame for another node in every ring cycle). The ring monitor had required ring_out_valid low at r + 3 as well,
which the interface does not allow, and now checks the window r + 4 to s + 4.

==================  ================================================  ================================================
run                 RTL of commit 35edb28                             RTL of commit 7d07e7b
==================  ================================================  ================================================
test=abandon        fails: det_data 02f00e01b005 at beat 0 after      passes, align_cycles 30
                    FFF, expected eaf44e51b5c5 (B lanes 0)
test=zone           fails: sector lag2 has not landed 64 cycles       passes, align_cycles 46
                    after its last beat (32, 50, 68, ... 172)
test=offsets        fails: land_valid for pair 0 with no complete     passes, align_cycles 42
                    sector waiting (9212 beats taken)
test=reset_ring     fails: the frame sampled at r + 2 did not go      passes
                    out at r + 3
other eight runs    pass                                              pass, workload align_cycles 32
==================  ================================================  ================================================

The 35edb28 column is the bench of 7d07e7b on the unmended RTL (four runs stop at their first failure). The
7d07e7b column is `signoff run signoff/rsb.toml --only lock,design,bench,mutants,coverage` on that commit: lock,
design, bench (16 of 16 items, 12.97 s of simulation against 9.45 s before the new tests), coverage and mutants
pass. Coverage reads 99.9% of lines (1,518 of 1,520) and 99.8% of branches (562 of 563); the step of realign's
switch count as a queued sector moves up after its fill has switched (rtl/rsb_realign.sv, SECTOR QUEUE) is not
reached. Mutants: 29 of 30 caught and 20 of 20 in control logic; the survivor is mutant 11 at group 0's clock mux,
as before. The bench figures are bench_align_cycles 32 (workload) and bench_max_align_cycles 46 (test=zone).

Not tested at the ports: some 500 sectors back to back (the 64-cycle bound checked on every sector of test=zone
rules out the growing lag that led there), a response put out exactly at r + 2 (the busy case, nack retry at
r + 3, is covered), and the early land at offsets other than +63.

Layout
------

Synthesis of the mended RTL counts 57,860 cells and 49,121.0 um2 (57,336 and 49,049.7 um2 before), in the outline
fixed at RTL freeze. The flow scripts are those of commit 5f2a486, with placement routing clocks on M5 to M7 as
every later stage does.

The first build (flow scripts of commit 7d07e7b) read 350.3 ps of core_clk insertion at SS on the global route
after the clock tree, against 337.1 ps for the RTL of 2d38d63. The balance had put a leaf pad ahead of a tree
buffer of region 10 of group 1 whose leaf was early, and the same net fed 11 gate copies of u_tbank_p0 at 334 ps,
which the pad moved to 351.5 ps:

::

    u_tbank_p0.wdata_q\[41\]$_SDFF_PP0_ arrival 351.5
      net u_tbank_p0.gated_clk_part308 (13 pins) driven by u_tbank_p0.u_clock_gate.u_icg_part308 ICGx4_ASAP7_75t_SL
      net clknet_1_0__leaf_core_clk_g1_region_net_10 (11 pins) driven by clkbuf_1_0__f_core_clk_g1_region_net_10
      net leaf_pad_net_1813602 (2 pins) driven by leaf_pad_1813602 BUFx4_ASAP7_75t_SL

Commit 5f2a486 judges a leaf pad on the latest leaf below its driver. The first build was stopped after routing
(0 router violations, 645,699 um of wire), and the second starts again at the balance stage:

==============================  ==========================  ==========================
balance (tree stage, SS)        before (7d07e7b)            after (5f2a486)
==============================  ==========================  ==========================
arrival after balance           298.2 to 349.7 ps           294.6 to 337.6 ps
pads                            44 region, 91 leaf          44 region, 90 leaf
==============================  ==========================  ==========================

scripts/clock_report.tcl on the global route after the clock tree (clock_cts.txt) of each build:

==========================  ===================================  ===================================
figure                      first build (7d07e7b)                second build (5f2a486)
==========================  ===================================  ===================================
SS insertion / skew         350.3 / 51.1 ps                      337.2 / 43.1 ps
FF insertion / skew         245.2 / 42.8 ps                      239.7 / 37.7 ps
SS group g0 min/mean/max    299.2 / 320.4 / 338.8 ps             297.8 / 320.1 / 337.2 ps
SS group g1 min/mean/max    299.8 / 317.9 / 350.3 ps             294.2 / 317.1 / 333.7 ps
SS group g2 min/mean/max    299.3 / 319.3 / 336.3 ps             299.4 / 319.3 / 336.3 ps
SS root to mux              116.5 / 117.2 / 117.0 ps             116.5 / 117.2 / 117.0 ps
SS mux to leaf mean         203.9 / 200.7 / 202.4 ps             203.6 / 199.9 / 202.4 ps
SS macro clock pins         299.2 to 319.7 ps                    297.8 to 319.2 ps
==========================  ===================================  ===================================

Both reports also count 151 ring_clk sinks without a core_clk arrival, as in run clock_fourth. The figures are
before routing; the routed database of the fourth tree read about 6 ps later in run clock_fourth.

Second build
------------

The second build (flow scripts of commit 44fbf8a, `make NUM_CORES=8 -k signoff SIGNOFF_FLAGS=--record` in the
development build folder) routed with one M2 spacing marker at pin rdata[27] of pair 0's timing macro, as the first
build had. The new stage after the route rerouted the 126 nets within 3 um of it in a session of its own and left
no marker (route markers: build/flow/5_route_clean.odb written with no marker). ECO check 1 then read:

::

    PASS  lvs          7 of 7 items passed, 284 s
    PASS  parasitics   3 of 3 items passed, 1903 s
    FAIL  slack        66 of 72 items passed, 1904 s
            fail hold/func/FF: -0.000895 ns (at least 0), ring_in_frame[2] to u_ring_node.ring_out_frame[2]$_SDFF_PP0_/D; 2 of 20082 endpoints miss
            fail hold/bist/FF: -0.000895 ns (at least 0), ring_in_frame[2] to u_ring_node.ring_out_frame[2]$_SDFF_PP0_/D; 2 of 19811 endpoints miss
            fail hold/shift/FF: -0.000537 ns (at least 0), u_bank_s1_b0.wdata_q[33]$_SDFF_PP0_/QN to u_bank_s1_b0.g_sample.u_sram.u_macro/wd_in[33]; 2 of 20112 endpoints miss
            fail hold/capture/SS: -0.078163 ns (at least 0), scan_en to u_realign.u_filter.s6_group[3][29]$_DFF_P_/SE; 214 of 30170 endpoints miss
            fail hold/capture/TT: -0.081077 ns (at least 0), scan_en to u_realign.u_filter.s6_group[3][29]$_DFF_P_/SE; 383 of 30170 endpoints miss
            fail hold/capture/FF: -0.083672 ns (at least 0), scan_en to u_realign.u_filter.s6_group[3][29]$_DFF_P_/SE; 818 of 30170 endpoints miss
    PASS  routing      6 of 6 items passed, 2210 s

Every setup item passes. The capture misses at the scan_en leaves are wider than in run clean_fourth (818
endpoints and -83.7 ps at FF, against 13 and -54.2 ps). Run mended_signoff (runs/mended_signoff.rst) gives their
cause, carries this build through the ECO and the whole sign-off, and reads SIGNOFF PASS.
