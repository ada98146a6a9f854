=================
RSB integration
=================

The RSB is one flat hard block in ASAP7, with twelve fakeram7_2048x39 and two fakeram_256x64 macros along its
north edge and the logic in a band below them. It runs on core_clk at 1.0 GHz and ring_clk at 100 MHz, and in
test on three staggered shift clocks. These notes give what the SoC needs to place, feed, clock and test it.
Ports, registers and cycle rules are in the RSB interface, and the floorplan and clocking in the RSB
specification.

The figures are those of release 1.1 (run release_1_1, runs/release_1_1.rst: `make signoff` of commit 0a37da5 from
a clean checkout, SIGNOFF PASS), except where a sentence names another run.

Outline and pins
================

===========  =====================  ===================================
item         size (um)              note
===========  =====================  ===================================
die          381.402 x 255.690      97,520.7 um2, fixed at RTL freeze
core         377.082 x 251.370      2.16 um from each die edge
===========  =====================  ===================================

Signals use M1 to M7, and M8 and M9 belong to the grid. Pins on the west and east edges are on M4 and pins on the
north and south edges on M5. The coordinates are pin centres from the die's lower-left corner, as the pin stage
places them.

=====  ==========================================================  =====  =====  ===================================
side   ports                                                       count  layer  position (um)
=====  ==========================================================  =====  =====  ===================================
west   core_clk                                                    1      M4     y = 45.5, middle of the logic band
west   core_rst_n, ing_valid, ing_first, ing_a, ing_b, ing_timing  67     M4     y = 80.6 to 86.9
east   det_*, cmd_*, land_valid, land_pair                         60     M4     y = 81.2 to 86.9
north  ring_clk, ring_rst_n, ring_in_*, ring_out_*, ring_node_id   106    M5     x = 184.1 to 194.2, over the ring
                                                                                 channel between the timing macros
south  scan_in[0..7], scan_out[0..7] (group 0)                     16     M5     x = 125.7 to 127.1
south  scan_in[8..15], scan_out[8..15] (group 1)                   16     M5     x = 190.0 to 191.4
south  scan_in[16..23], scan_out[16..23] (group 2)                 16     M5     x = 254.3 to 255.8
south  scan_clk_0, scan_clk_1, scan_clk_2, scan_en, test_mode      5      M5     x = 189.7 to 191.6
=====  ==========================================================  =====  =====  ===================================

The pin stage keeps each side's pins in its region and packs them at the pitch of their layer. West and east
pins stay within the logic band, which ends at y = 86.9 um below the macros, and each chain's ports within its
group's third of the south edge.

Power and bumps
===============

The block has one supply pair, VDD and VSS, at 0.63 V in the SS corner. The grid ends in M9 straps, fed from bumps
on a 50 um pitch over the whole block.

- Bump centres are at (25 + 50i, 25 + 50j) um from the die's lower-left corner. A bump is VDD where i + j is
  even and VSS where it is odd.
- Each bump is a 20 um pad that lands on its own net's M9 strap. Every bump column carries a VSS strap 3.2 um west
  of the bump centre and a VDD strap 3.2 um east of it, so the first column's straps run at x = 21.8 and 28.2 um.
  A second M9 pair runs midway between bump columns.
- M8 pairs run east-west every 12.5 um, one under each bump row and three between, and M7 straps join them to the
  M6 and M5 straps below.
- The bump rows are j = 0 to 4 (y = 25 to 225 um). The sign-off power sources use columns i = 0 to 7 (x = 25 to
  375 um), 40 bumps with 20 of each net. The pads of the column at x = 375 um reach 3.6 um past the east die edge
  (see Open items).

Clocks
======

=============  =====  ========================================  ===================================================
port           side   frequency                                 modes
=============  =====  ========================================  ===================================================
core_clk       west   1.0 GHz                                   func, bist
ring_clk       north  100 MHz, asynchronous to core_clk         func, bist
scan_clk_0     south  200 MHz rising at 0 ns, capture 100 MHz   shift, capture
scan_clk_1     south  200 MHz rising at 1.667 ns                shift
scan_clk_2     south  200 MHz rising at 3.333 ns                shift
=============  =====  ========================================  ===================================================

Every clock port is timed with a BUFx4_ASAP7_75t_R driver. The core ports are timed against the mean core_clk
arrival at their registers, so the front end and the detector balance their own trees to that arrival. The ring and
scan ports are timed against the clock pin.

The target is at most 350 ps of core_clk insertion delay and 80 ps of skew. The figures below are those of release
1.1 on its final extraction: min and max over every core_clk sink (flops and macro clock pins) from
scripts/clock_report.tcl, and the mean over the 178 core port registers from the sign-off command's clocks check. TT
has no own-check figure, since the report runs at SS and FF only.

======  ===================  =================  =================  ==================  ==============================
corner  mean at port         min (ps)           max (ps)           skew (ps)           run
        registers (ps)
======  ===================  =================  =================  ==================  ==============================
SS      286.2                276.0              334.2              58.2                release_1_1
TT      228.9                not measured       not measured       not measured        release_1_1 (mean)
FF      199.3                197.8              231.6              33.8                release_1_1
======  ===================  =================  =================  ==================  ==============================

By group, with the part from the core_clk pin to the group mux output (root to mux) and the rest (mux to leaf),
min / mean / max in ps (mux to leaf as mean only):

======  ===========  =======================  ===========  ===========
corner  group        insertion                root to mux  mux to leaf
======  ===========  =======================  ===========  ===========
SS      core_clk_g0  276.0 / 308.8 / 333.1    115.7        193.1
SS      core_clk_g1  285.7 / 310.8 / 334.2    115.8        195.0
SS      core_clk_g2  282.0 / 307.8 / 328.3    115.9        191.9
FF      core_clk_g0  197.8 / 214.5 / 228.9    83.3         131.2
FF      core_clk_g1  199.0 / 215.6 / 231.6    83.4         132.2
FF      core_clk_g2  199.9 / 213.4 / 229.0    83.5         130.0
======  ===========  =======================  ===========  ===========

The port registers lie within 20.0 ps of their mean at SS, 14.1 ps at TT and 10.7 ps at FF (limit 50 ps). The
sign-off command's arrivals and those of scripts/clock_report.tcl were not compared for this run, and the front end
should take the sign-off command's means.

Port budgets
============

Delays are minimum and maximum, in ns, outside the block, as the constraints of each mode set them. The port
timing table of the RSB interface gives the maxima with their clocks; this table adds the minima, what each delay
counts from, and the driver. Every output drives 10 fF.

==========================  ====================  ==============  ==============  =============  ====================
ports                       modes                 input (ns)      output (ns)     counted from   driver
==========================  ====================  ==============  ==============  =============  ====================
core_clk, ring_clk,         all                   clock           -               -              BUFx4_ASAP7_75t_R
scan_clk_0..2
core_rst_n                  all                   asynchronous;   -               -              BUFx2_ASAP7_75t_R
                                                  at most 1.0 to
                                                  its
                                                  synchronizer
ing_*                       all                   0.0 / 0.4       -               mean arrival   BUFx2_ASAP7_75t_R
det_*, cmd_*, land_*        all                   0.0 / 0.5       0.0 / 0.5       mean arrival   BUFx2_ASAP7_75t_R
ring_*, ring_rst_n          func, bist, capture   0.0 / 4.5       0.0 / 4.5       clock pin      BUFx2_ASAP7_75t_R
ring_*, ring_rst_n          shift                 0.0 / 2.0       0.0 / 2.0       clock pin      BUFx2_ASAP7_75t_R
scan_in, scan_out           shift, capture        0.0 / 2.0       0.0 / 2.0       clock pin      BUFx2_ASAP7_75t_R
scan_en                     capture               0.0 / 2.0       -               clock pin      BUFx2_ASAP7_75t_R
scan_en, test_mode          shift                 held at 1       -               -              BUFx2_ASAP7_75t_R
test_mode                   capture               held at 1       -               -              BUFx2_ASAP7_75t_R
scan_en, test_mode          func, bist            held at 0       -               -              -
scan_in, scan_out           func, bist            not timed       not timed       -              BUFx2_ASAP7_75t_R
==========================  ====================  ==============  ==============  =============  ====================

"Mean arrival" is the mean clock arrival at the port registers (section Clocks), and "clock pin" the edge at the
clock port. In func and bist, test_mode = 0 gates scan_in and holds scan_out at 0. In shift the ingest ports count
from scan_clk_0, the detector and command ports from scan_clk_2, the ring ports from scan_clk_1, and each chain's
scan_in and scan_out from its group's clock. In capture every port counts from scan_clk_0. In shift no ring word
is sampled, so the setup check from ring_in_valid, ring_in_frame and ring_node_id to the flops' D pins is left out
there; their hold check stays.

Resets and the ring
===================

core_rst_n and ring_rst_n are active low and asynchronous, and the clock of each domain must run during its reset.
At power-up both resets are asserted together, with both clocks running. A ring node that has not been reset can
hold a request with random register and data. The core answers a request that starts within 48 core cycles after
the end of its reset with nack 2 and does not execute it, but it executes one that starts later. The ring node's
reset takes effect three ring edges after the first edge at which ring_rst_n is sampled low, at most about 40 ns
after it is asserted, so with both resets asserted together such a request starts during the core's reset or
within that window.

The cycle-exact rules of each reset, and what each one leaves running, are in the RSB interface, section Resets.
The register ring's frame layout, nack codes and request rules, and the ring_node_id strap, are in its sections
Ports and Ring.

Memory BIST
===========

BIST runs March C- on all 14 macros in parallel at core speed, in 20,480 core cycles, under control of the ring.
Its rules are in the RSB interface, section BIST, and its registers in section Registers. The SoC test follows
these steps:

1. Optionally write BIST_INJECT (0x07) with the macros whose comparators are to be seen failing.
2. Write COMMAND (0x02) with bist_start (bit 1) set, and read STATUS (0x03). bist_refused (bit 3) means that the
   start was refused, and bist_running (bit 1) that BIST runs. While it runs, cmd_ready is low and ingest beats
   are dropped, and every stored record is lost.
3. Read STATUS until bist_done (bit 2) is set. bist_pass (bit 4) is then valid, and BIST_FAIL (0x06) has bit m
   set for each failing macro index m: 3 x slot + bank for the sample macros, 12 and 13 for the timing macros of
   pair 0 and pair 1 (RSB interface, section Registers). The instance of each index is in the RSB specification,
   section Data organization.
4. Write BIST_INJECT back to 0 before a run that must pass.

BIST passes on the final netlist of release 1.1: the sign-off gatesim check runs test=bist on it from four
initial states (three random and all ones), and each passes. That test runs BIST clean, with injection at every
comparator, and with two planted stuck macro cells, each named by its BIST_FAIL bit alone.

Scan test
=========

The block has 24 chains in three scan groups. Chain c runs from scan_in[c] to scan_out[c] and belongs to group
c / 8, which shifts on scan_clk_(c / 8); no chain crosses groups. In release 1.1 the chains hold 9,311 scan
flops, 3,111, 3,099 and 3,101 in groups 0, 1 and 2, and 387 to 390 flops each.

The scan stage writes the chain and group description (scan_chains.json; rsb_scan.json among the hand-off views).
For each group it gives the shift clock, the flop count, the chains and the clock roots. For each chain it gives
the group, the clock, the scan_in and scan_out ports, the length, and every flop in shift order from scan_in, each
with the parity of the inversions from scan_in to the flop and from the flop to scan_out (0 or 1; a link from QN
inverts once, and once more at each inverter on it). It also repeats the test protocol.

The test controller follows the protocol of the RSB specification, section Clocks, scan and clock gating: test_mode
set with core_clk and ring_clk stopped, shift at 200 MHz on the three staggered clocks, scan_en changed only while
all three are stopped low, and capture pulses on scan_clk_0 at 100 MHz. A group's scan_in may change once its clock
has risen, and its scan_out is valid before its next rising edge. One load takes about 2 us. The SRAM chip enables
are held low while scan_en = 1, so shift makes no macro access.

The staggered shift simulation (tests/scan/run.sh) passes through every chain on the final netlist of release
1.1: 24 chains, 9,311 flops, 27,933 bits compared, 0 mismatches. It also runs one load with scan_en falling while
scan_clk_0 and scan_clk_1 are high, which must fail and does (2,633 mismatches), because group 2's
root then switches from the low scan_clk_2 to the high scan_clk_0 and takes one edge too many.

Power and IR drop
=================

All figures are at SS, 0.63 V, 100 C. The macro figures are estimates (see below).

================================  ==========================================  ====================  =================
case                              figure                                      run                   limit
================================  ==========================================  ====================  =================
workload power                    91.72 mW                                    release_1_1
shift power, random chain data    21.35 mW, no SRAM access                    release_1_1
leakage (in the workload figure)  2.83 mW                                     release_1_1
workload IR drop                  VDD 2.01% (12.7 mV), VSS 1.85% (11.7 mV)    release_1_1           2.4%
shift IR drop at 1.25 x power     VDD 0.77%, VSS 0.74%                        release_1_1           3%
shift IR drop at its own power    VDD 0.62% (3.88 mV), VSS 0.59% (3.75 mV)    release_1_1
================================  ==========================================  ====================  =================

The drop limit is 3% per rail at 1.25 times the larger of the workload and shift power, which is 2.4% at the
workload's own power. It is the block's share, and the drop of the SoC grid above the M9 straps adds to it. The
workload's worst drop, on both rails, lies at region driver core_clk_g1_region_3 in the clock mux cluster (199.4,
44.6 um on VDD and 199.4, 44.8 um on VSS). BIST is
not an IR case of the targets. It accesses all 14 macros every cycle, about 38 mW in the macros alone, so its
drop is larger than the workload's.

Estimates
=========

- The fakeram macros have a typical view only, which serves at every corner. Their own delays carry a 10% derate
  instead of the cells' 5%, and timing through them is an estimate.
- SRAM power for IR is taken as 3.0 mW per fakeram7_2048x39 and 1.0 mW per fakeram_256x64 at one access a cycle,
  scaled by the access rate. Sign-off gives every macro of a type the highest rate that the workload measures:
  2.0 mW for each sample macro (0.666 accesses a cycle) and 0.062 mW for each timing macro.
- The workload IR map therefore carries the highest rate on every macro of a type, and no map with each instance's
  own rate is made.

Open items
==========

- The bump array: the locked bump sources have 8 columns and 40 bumps, and the pads of the column at x = 375 um
  reach 3.6 um past the east die edge. The SoC bump plan and the block must agree on that column.