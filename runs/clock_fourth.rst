Run clock_fourth: the fourth clock design
=========================================

The third clock design gave 394.6 ps of core_clk insertion at SS in the release 1.0 run, against 350 ps. Its
latest sinks sat about 40 um from the mux cluster behind a 104 um spine of three BUFx12f, a tree builder's root
stacked at the spine's end, three to four tree levels and the gate copy one gate delay behind the free flops. We
planned a fourth design (RSB specification, section Clock tree and insertion delay), had the plan reviewed on its
own (CR1 to CR8 in the design review) and built it from the frozen RTL of commit 2d38d63 in one build folder, which
was empty at the start. The flow scripts are those of the commit that adds this record. Each tree was judged with
scripts/clock_report.tcl on a global route before any detailed routing.

.. image:: pictures/clock_fourth.png

.. image:: pictures/clock_fourth_clock.png

The pictures are of the routed database before the ECO (scripts/layout_picture.tcl, and scripts/clock_picture.tcl on
the sign-off command's SS parasitics of ECO check 1). The SRAM clock pins (blue squares) are the earliest sinks, and
the latest are a few coefficient-bank flops of group 1 (343.0 ps) and the bank-port registers of s1b1 and s1b2 in
group 0 (up to 339.3 ps), at the top of the band west of the central gap.

Design
------

- Trunk of two BUFx24 instead of three BUFx16f; each mux drives one BUFx24 group driver.
- 30 regions of at most 600 sinks within 60 um (8 to 11 a core group, 2 for the ring), each with a BUFx24 driver in
  the cluster and its own tree; 11 region wires over 120 um got a BUFx24 halfway.
- Gate copies are leaf drivers: 578 copies went back onto the nets that feed the leaves that held their flops, 223
  leaf buffers were left empty and removed, and 34 feed nets over 16 loads were cut, each part on a copy of its driver
  (the busiest had 39 loads before the cut).
- Every core flop in the central gap is in group 1 (1,251 flops); the scan groups read +2.48%, -2.40% and -0.08%.
- The balance works on the global route: 5 leaf drivers strengthened, 40 region pads (BUFx24) and 52 leaf pads
  (BUFx4), against 517 pads in the release 1.0 run.

Trees judged on the global route
--------------------------------

=====================================================  =============================  ===========================
tree                                                   SS arrival before balance      kept
=====================================================  =============================  ===========================
regions, clock nets on M6 and M7 only                  235.1 to 346.5 ps              no: the global route had
                                                                                      not converged after three
                                                                                      rounds of 50 iterations
regions, clock nets on M4 to M7                        264.7 to 391.2 ps              no: long runs on M4
regions, clock nets on M5 to M7                        241.3 to 349.8 ps              yes
as kept, far regions on copies of the mux gate, and    250.4 to 364.5 ps              no
BUFx24 tree roots
as kept, leaves within 15 ps of the latest raised one  307.1 to 355.3 ps after        no: the raised leaves load
level (20 leaves)                                      balance (kept: 303.0 to        the upper nets
                                                       350.3 ps)
=====================================================  =============================  ===========================

The first build, with the macro clock buffers at the depth of the flops, had the SRAM clock pins latest (344.4 ps
on the global route): the pin's 25 fF makes that stage slower than a leaf's, so they went one level up. The first
balance padded a region whose latest leaf was already near the top and raised the insertion from 346.5 to 366.1 ps;
a region pad now needs room below the latest leaf.

Kept tree after the balance, global route (``make`` stage clock-balance, scripts/clock_report.tcl with
GLOBAL_ROUTE=1): func arrival at SS 303.0 to 350.3 ps, skew 47.3 ps.

Routed database
---------------

The route stage finished with 0 violations and 0 antenna violations. Hold cells added by stage: func 898, shift
29, scan_en 4, capture 113, func again 3, global route 355 (release 1.0: func alone 1,348).

Clock report on the routed database before the ECO, on the sign-off command's SS and FF parasitics of ECO check 1
(a scratch extraction with the final stage's commands gave the same figures):

=====  =======  =========  ==============  ==============  ==============  ========  ==========
corner group    sinks      min (ps)        mean (ps)       max (ps)        skew      root to
                                                                           (ps)      mux (ps)
=====  =======  =========  ==============  ==============  ==============  ========  ==========
SS     0        3,178      281.6           310.7           339.3           57.7      113.3
SS     1        2,872      296.7           315.1           343.0           46.3      113.5
SS     2        3,099      286.9           307.9           328.9           42.0      113.6
SS     all      9,149      281.6                           343.0           61.4
FF     0        3,178      198.5           217.2           240.7           42.2      80.8
FF     1        2,872      204.5           219.7           237.7           33.2      80.8
FF     2        3,099      201.5           214.3           226.4           24.9      80.9
FF     all      9,149      198.5                           240.7           42.2
=====  =======  =========  ==============  ==============  ==============  ========  ==========

::

    slow insertion 343.0 ps (limit 350) at u_coeff_bank.g_word[22].active_word[26]$_SDFF_PP0_/CLK
    slow earliest 281.6 ps at u_bank_s0_b1.g_sample.u_sram.u_macro/clk
    slow skew 61.4 ps (limit 80)
    slow macro clock pins 281.6 to 310.9 ps
    fast insertion 240.7 ps (limit 350) at u_bank_s1_b2.wdata_q[12]$_SDFF_PP0_/CLK
    fast skew 42.2 ps (limit 80)
    PASS

Both limits are met at both corners, 7.0 ps inside the insertion limit at SS. The plan's own targets, 320 ps and
60 ps of skew, are not: the extraction gives 343.0 ps and 61.4 ps. The global route read the latest leaf 7.3 ps
later than the extraction, and the macro clock pins, which the balance brought to the flops on the global route,
come out 30 ps early on the extraction, where they set the earliest sink.

ECO
---

ECO check 1 ran the sign-off command's routing, lvs, parasitics and slack checks on the routed database (41 min at
-j 8, of which the routing check took 2,176 s): routing 6 of 6, lvs 7 of 7 and parasitics 3 of 3 passed, so the ECO
went on; slack passed 64 of 72 items::

    fail setup/func/SS: -0.051249 ns, u_ingest.b_wr_bank[0] to u_bank_s3_b2.addr_q[7]; 14 of 19898 endpoints miss
    fail hold/func/FF: -0.004001 ns, ring_in_frame[33] to u_ring_node.ring_addr[1]; 3 of 19875 endpoints miss
    fail setup/bist/SS: -0.006844 ns, u_realign.flush_count[0] to u_realign.u_filter.u_gate_pipe.u_icg_part385/ENA
    fail hold/shift/FF: -0.002933 ns, scan_in[21] to u_detector_port.buffer_b[7][15]/SI; 1 endpoint
    fail hold/capture/FF: -0.060243 ns, scan_en to u_realign.u_filter.s4_coeff[5][13]/SE; 11 of 29785 endpoints miss

Round 1: the slew session added 60 cells on 119 nets (6 buffers on 2 nets by the load split), func made 9 threshold
swaps and 13 hold cells, bist nothing.
Capture made 28 hold cells at 20 endpoints and shift 24 scan_out port buffers; 231 nets went to the routing step.

The routing step did not end. Its detailed route reached 56 violations after the 2nd optimization iteration and then
stopped with an exception from the router at the start of the next iteration, so the stage failed and wrote no
database, as it now must. The router's lines from 5_eco_1_route.log::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 100% with 56 violations.
    [INFO DRT-0199]   Number of violations = 56.
    Total wire length = 643251 um.
    [INFO DRT-0195] Start 3rd guides tiles iteration.
    Error: eco_route.tcl, 329 vector<bool>::_M_fill_insert

The exception is neither DRT-1231 nor DRT-0229, so the local reroute did not apply.

ECO routing: the cause
~~~~~~~~~~~~~~~~~~~~~~

The next session took the routing step apart on the same databases, each try in a scratch folder (4 to 8 threads):

=====================================================  ==========================================================
try                                                    result
=====================================================  ==========================================================
detailed route of 5_route.odb, nothing changed         0 violations after the 0th iteration: the routed wires read
                                                       back clean, so the tree's rules and layers are not the cause
the same after an empty incremental global route       0 violations
the routing step's own steps on round 1's database,    125 of the 231 changed nets, every one made by an ECO
counting the nets without guides                       session (wire and load_slew buffers of the slew session, the
                                                       load split, hold cells, port buffers), had no guide before
                                                       or after the incremental global route; some were 100 um
                                                       long, one had 82 pins
the same, with the iteration-0 DRC report              1,788 markers, every one on a changed net, 666 nets in all,
                                                       on M2 to M6, most around the mux cluster (x 140 to 220 um,
                                                       y 40 to 80 um)
=====================================================  ==========================================================

The incremental global route routes again only the nets that it marks as changed while it runs, and it marked none of
the nets that an earlier session had made; the step then drew guides over each such net's pins from M1 to its top
pin layer, which sent nets up to 104 um long across the mux cluster on M1 to M3 alone. The release 1.0 round had
fewer new nets and none through the cluster.

The fix (flow/eco_guides.tcl): the nets to route lose their wires and guides and a global route of them alone, in a
session of its own, routes them around every other net's wires (the router takes those off each tile's capacity);
the routing step takes those guides. With it, round 1's 231 nets got 4,108 guides and the route read 1,788
violations after the 0th iteration and 71 after the 1st, then stopped with DRT-1231 on
u_detector_port.det_rd_addr[5]/SI in the 2nd. The router's code keeps every net that still has wires fixed through
its first three iterations when it starts from a routed block (RipUpMode::INCR), so the changed nets are routed into
whatever room is left, and in the mux cluster there is little. The local reroute of the 399 nets within 3 um of that
pin then stalled at 43 markers from the 3rd iteration to the 60th (21 shorts on M2 to M5, 16 cut spacing on V5, all
on changed nets, most within 20 um of the cluster). Routing also every net that met one of the 130 cells that the
sessions had added or moved (1,229 nets) did worse: 13,674 violations after the 0th iteration and 648 after the 1st,
then DRT-1231 again, and 15,376 / 1,302 on the reroute; it was not kept.

A whole reroute of round 1's database in a fresh session (every signal and clock wire off, a full global route with
the func constraints, a detailed route, 6 threads) reached 0 violations after 8 iterations (21,949, 3,178, 2,276,
89, 5, 4, 4, 0; 643,640 um; 38 min), as the route stage does. The routing step was then made to try the changed
nets first, then the local reroute around the failing pins and markers, each capped at 24 iterations, and the whole
block only when both fail, all in one session. In ECO round 1 of the build folder (make, 14 threads) it did so: the
first route stopped with DRT-1231 as before, the local reroute ended on 43 markers, and the whole reroute, with
22,175, 3,279, 2,498 and 131 violations after its first four iterations, ended on the same 43 markers (the same nets
and boxes) through its 64th iteration. The same whole reroute had ended on none in a fresh session, so the detailed
router carries its copy of the block from one run to the next within a session, and the 43 markers of the local
reroute are likely the same carry-over. Each attempt now runs in a session of its own from the step's input
(flow/eco_route.tcl starts them, flow/eco_attempt.tcl is one attempt); the markers, the failure message and the
router's log of a failed attempt are left in the reports folder for the next. The ECO is not metal-only in a round
that needs the whole reroute, and the next check judges the new wires.

With that, round 1 again (make, 10 threads, scripts of commit dcfa58d): the sessions made the same cells and 231
changed nets; the first attempt read 1,788 and 71 violations and stopped on DRT-1231 at
u_detector_port.det_rd_addr[5]/SI in its 2nd iteration; the local reroute, in its own session, routed the 399 nets
within 3 um of that pin with 3,070, 144, 73, 1, 1 and 0 violations (16 min, 642,655 um) and wrote 5_eco_1.odb. The
whole reroute was not needed, so round 1 is metal-only: every net outside those 399 keeps its wires.

ECO check 2 and the database after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO check 2 ran the sign-off command's routing, lvs, parasitics and slack checks on 5_eco_1.odb (-j 10, 40 min, of
which routing took 2,405 s): routing 6 of 6, lvs 7 of 7, parasitics 3 of 3 and slack 72 of 72 passed (the
command's verdict reads PARTIAL, since only those four checks ran), so rounds 2 and 3 changed nothing and checks 3
and 4 stand on check 2. 642,656 um of wire, 694,681 vias, 0 router violations. Worst slack by mode and corner
(ps; every item passes, so no endpoint misses and TNS is 0):

=======  ==============  ==============  ==============
mode     SS setup/hold   TT setup/hold   FF setup/hold
=======  ==============  ==============  ==============
func     +12.6 / +27.7   +149.3 / +14.7  +213.6 / +2.2
bist     +12.6 / +28.2   +149.3 / +16.2  +213.6 / +2.2
shift    +559.9 / +27.7  +819.7 / +14.7  +916.5 / +2.2
capture  +879.6 / +27.7  +909.4 / +14.7  +926.3 / +0.0
=======  ==============  ==============  ==============

The thinnest items: capture hold at FF, +0.005 ps, scan_en to u_realign.u_filter.s5_product[3][64]/SE; func and
shift hold at FF, +2.2 ps, into the SRAM write-data pin of u_bank_s3_b0; func and bist setup at SS, +12.6 ps,
inside realign's filter.

scripts/clock_report.tcl on check 2's filled copy with its SS and FF extraction, PASS::

    slow insertion 342.8 ps (limit 350) at u_coeff_bank.g_word[22].active_word[26]$_SDFF_PP0_/CLK
    slow skew 61.2 ps (limit 80); macro clock pins 281.6 to 310.9 ps
    slow group core_clk_g0: 3178 sinks, min / mean / max 281.6 / 310.6 / 339.2 ps; root to mux 113.3 ps, mux to leaf 168.3 / 197.3 / 225.9 ps
    slow group core_clk_g1: 2872 sinks, min / mean / max 296.7 / 315.1 / 342.8 ps; root to mux 113.5 ps, mux to leaf 183.2 / 201.6 / 229.3 ps
    slow group core_clk_g2: 3099 sinks, min / mean / max 287.0 / 307.9 / 328.7 ps; root to mux 113.6 ps, mux to leaf 173.4 / 194.3 / 215.1 ps
    fast insertion 240.6 ps (limit 350) at u_bank_s1_b2.wdata_q[12]$_SDFF_PP0_/CLK
    fast skew 42.2 ps (limit 80); macro clock pins 201.7 to 218.5 ps
    fast group core_clk_g0: 3178 sinks, min / mean / max 198.4 / 217.2 / 240.6 ps; root to mux 80.8 ps, mux to leaf 117.7 / 136.4 / 159.9 ps
    fast group core_clk_g1: 2872 sinks, min / mean / max 204.4 / 219.7 / 237.6 ps; root to mux 80.8 ps, mux to leaf 123.6 / 138.9 / 156.7 ps
    fast group core_clk_g2: 3099 sinks, min / mean / max 201.5 / 214.2 / 226.2 ps; root to mux 80.9 ps, mux to leaf 120.6 / 133.3 / 145.3 ps
    sinks without a core_clk arrival: 151

The 151 sinks that core_clk does not reach are on ring_clk: scripts/clock_picture.tcl on the final stage's database
and extraction counts 151 ring_clk sinks and 0 core_clk sinks without an arrival, with the same 281.6 / 311.1 /
342.8 ps at SS. The pictures below are of that final database (scripts/layout_picture.tcl, scripts/clock_picture.tcl).

.. image:: pictures/clock_fourth_eco.png

.. image:: pictures/clock_fourth_eco_clock.png
 scripts/cell_shares.tcl on the same copy, PASS: 59,997 cells, SLVT 4,439 (7.4%, limit 28%), hold cells 1,443
(134.5 um2, 1.5% of cell area, limit 10%: func 901, grt 355, capture 113, shift 29, eco_capture 28, eco_func 13,
scan_en 4), cell area 8,786.2 um2, utilization 53.6%.

The final stage and the GDS then ran from 5_eco.odb in the same build folder; the views and the whole sign-off run
had not ended when this record was written (the whole run, `signoff run signoff/rsb.toml` at -j 10 from make
signoff, had by then passed lock, size, structure, design, equiv, placement, bench, coverage, gatesim and mutants,
with frozen, rebuilt and antenna not applicable, and was still running), so IR drop, electrical, clocks (clock slew, port skew),
drc, the views and the other own checks of this tree are not measured here.

What limits the design: the path from the pin to the mux output takes 113.3 ps at SS, and below the mux five to six
stages (group driver, region driver, repeater, tree root, feed driver, leaf driver) take about 230 ps for the
latest sinks. The balance works on the global route, which read the latest leaf 7.3 ps later than the extraction
and the SRAM clock pins about 30 ps later, so the extraction's skew (61.4 ps at SS before the ECO, 61.2 ps after)
is over the 60 ps target.

Whole sign-off of the fourth tree
---------------------------------

``make NUM_CORES=6 -k signoff`` was started again on the same build folder at 08:27 UTC on 2026-12-24 (every stage
and view read "inputs unchanged"), so ``signoff run signoff/rsb.toml -D build=build/flow --out
build/flow/signoff_full -j 6`` ran whole on the final database of this tree. Its verdict is **SIGNOFF FAIL**: 26
checks passed; ir, clocks and record failed. Verdict lines as printed, with the failed items::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  placement    4 of 4 items passed, 889 s
    PASS  bench        16 of 16 items passed, 892 s
    PASS  coverage     5 of 5 items passed, 958 s
    PASS  grid         7 of 7 items passed, 1063 s
    PASS  gatesim      24 of 24 items passed, 1253 s
    PASS  mutants      2 of 2 items passed, 1335 s
    PASS  lvs          7 of 7 items passed, 1715 s
    PASS  crossings    13 of 13 items passed, 2084 s
    PASS  macros       11 of 11 items passed, 2115 s
    PASS  drc          3 of 3 items passed, 2895 s
    PASS  power        4 of 4 items passed, 3059 s
    PASS  parasitics   3 of 3 items passed, 3234 s
    PASS  electrical   25 of 25 items passed, 3235 s
    PASS  slack        72 of 72 items passed, 3237 s
    PASS  corners      17 of 17 items passed, 3237 s
    PASS  rtl          6 of 6 items passed, 3323 s
    FAIL  ir           1 of 2 items passed, 3825 s
            fail drop/VDD: 2.4503 % (at most 2.4), 15.4 mV at region_pad_2715207 (199.368, 44.55)
    PASS  constrained  33 of 33 items passed, 4627 s
    FAIL  clocks       28 of 32 items passed, 4627 s
            fail slew/func/TT: 71.094 ps (at most 60), u_coeff_bank.g_word[22].active_word[26]$_SDFF_PP0_/CLK; 6 of 9286 pins over
            (the same item fails in bist, shift and capture)
    PASS  exceptions   3 of 3 items passed, 4628 s
    PASS  sdc          39 of 39 items passed, 4628 s
    PASS  routing      6 of 6 items passed, 4740 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       31 of 32 items passed, 0 s
            fail excepted_endpoints: 502, recorded as 478 (within 0.02)
    SIGNOFF FAIL rsb (not signed off): 26 passed; failed: ir, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

The power check gave 90.6 mW. The record item compares with runs/signoff.csv of release 1.0, which a --record run
renews. The own checks of the same make: cell shares PASS (as above); the shift simulation FAILED with 1 mismatch
(chain 1, load, position 396), so the shift IR check and the maps, which need its VCD, did not run.

IR: the worst VDD node is in the mux cluster. sign-off's power per instance (its power/instances.tsv) puts about
1.5 mW in the 12 x 4 um around (192 to 204, 43 to 47) um: 3 group drivers, about 30 region drivers and 40 region
pads, all BUFx24 (SLVT) at about 20 uW each. An estimate outside the flow, with OpenROAD's grid solver on this final
database, the instance powers of that file and the locked bump sources, gave 14.7 mV here (sign-off 15.4 mV); with
the pads' power at a BUFx4's (4 uW) it gave 10.6 mV at the cluster and 10.7 mV at the worst node elsewhere
(a leaf pad at (128.2, 88.8) um, below the macro row), and with the region drivers also on every fourth row, 8.9 mV
at the cluster. This is the fix of review row TR14 (commit b3bd954).

Clock slew: all six pins over the limit are on u_coeff_bank.g_word[22].active_clk, the net of one clock-gate copy
(ICGx5 after the late-tail step) with 16 flops over 22.6 x 23.2 um and 17.8 fF of wire. Over all 578 gate copies,
timed at TT on the same database, the next worst is 42.3 ps; no other copy drives more than 13 flops. The fix is
review row TR15: a copy takes at most 12 flops.

Shift simulation: with seeds 1 and 7 the mismatches were always at position 396, the last flop, of group 0's
397-flop chains, the longest of the block, and always in the first bit shifted in. The testbench drove that bit in
the same time step as group 0's first edge, and the zero-delay scan_in buffers let the edge win. With the bit
driven 1 ns before the first edge (review row TR16), tests/scan/run.sh on this final netlist reads 0 mismatches at
seeds 1 and 7, and the broken-protocol run still fails (2,762 and 2,450 mismatches).

The tree with the fixes of TR14 to TR16 (commit b3bd954)
--------------------------------------------------------

Built in this build folder from the tree stage on (``make NUM_CORES=6 -k cts grt``, 11:10 UTC on 2026-12-24). The
tree stage made 704 gate copies by cluster (12 flops at most) and 30 regions; the balance placed 37 region pads
(BUFx4 ahead of the region drivers) and 130 leaf pads, with func arrival at SS of 297.6 to 337.3 ps (skew 39.7 ps)
on the global route, against 303.0 to 350.3 ps before. func after repair at global route: fast setup WNS +206.5 ps,
hold WNS +10.0 ps. scripts/clock_report.tcl on the tree stage's database (clock_cts.txt), PASS::

    slow insertion 337.1 ps (limit 350) at u_ingest.s1_timing[14]$_DFF_P_/CLK
    slow skew 42.7 ps (limit 80); macro clock pins 299.2 to 320.1 ps
    slow group core_clk_g0: 294.5 / 316.6 / 337.1 ps; root to mux 117.3 ps, mux to leaf 177.1 / 199.2 / 219.8 ps
    slow group core_clk_g1: 300.2 / 315.9 / 332.8 ps; root to mux 116.9 ps, mux to leaf 183.3 / 199.0 / 215.9 ps
    slow group core_clk_g2: 298.3 / 316.3 / 334.4 ps; root to mux 117.5 ps, mux to leaf 180.7 / 198.8 / 216.9 ps
    fast insertion 237.4 ps, skew 36.3 ps; macro clock pins 208.1 to 223.7 ps

These are tree-stage figures, not those of a routed database; the earlier design read 7 ps later on the extraction
than on the global route.

A clean-checkout ``make NUM_CORES=8 -k signoff SIGNOFF_FLAGS=--record`` of commit b3bd954 was started at 11:10 UTC
in a fresh clone with an empty build folder. It reached the routed database at 12:05 and ECO check 1 ended by 12:45;
the session stopped during its ECO round 1, so it has no verdict and is not a release run. ECO check 1's misses
(sign-off slack on the routed database, before any ECO)::

    setup/func/SS: -16.4 ps, u_ingest.b2_q[67] to u_bank_s3_b0.addr_q[8]/D; 7 endpoints
    setup/bist/SS: -1.6 ps, det_ready to u_detector_port.det_valid/D; 1 endpoint
    hold/func/FF and hold/bist/FF: -1.8 ps, into u_bank_s1_b1's SRAM wd_in[5]; 2 endpoints
    hold/shift/FF: -2.1 ps, scan_in[21] to u_detector_port.buffer_b[7][15]/SI; 5 endpoints
    hold/capture/SS, TT, FF: -15.1, -39.8, -54.2 ps, scan_en to SE pins; 3, 8 and 13 endpoints

These are the kinds of miss that ECO round 1 mended on the earlier tree (func SS -51.2 ps and capture FF -60.2 ps
there).
