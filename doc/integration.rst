=================
RSB integration
=================

The RSB is one flat hard block in ASAP7, with twelve fakeram7_2048x39 and two fakeram_256x64 macros along its
north edge and the logic in a band below them. It runs on core_clk at 1.0 GHz and ring_clk at 100 MHz, and in
test on three staggered shift clocks. These notes give what the SoC needs to place, feed, clock and test it.
Ports, registers and cycle rules are in the RSB interface, and the floorplan and clocking in the RSB
specification.

The block is not signed off yet. Figures marked with a run name are from that run and will be replaced by those
of the final run.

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

The target is at most 350 ps of core_clk insertion delay and 80 ps of skew. The figures below are those of the
release 1.0 run (runs/release_1_0.rst; RTL of commit 2d38d63, flow scripts of commit d7b18d6) on its final extraction:
min and max over every core_clk sink (flops and macro clock pins) from scripts/clock_report.tcl, and the mean over the
178 core port registers from the sign-off command's clocks check. TT has no own-check figure, since the report runs
at SS and FF only.

======  ===================  =================  =================  ==================  ==============================
corner  mean at port         min (ps)           max (ps)           skew (ps)           run
        registers (ps)
======  ===================  =================  =================  ==================  ==============================
SS      321.1                325.8              394.6              68.8                release 1.0 run
TT      255.0                not measured       not measured       not measured        release 1.0 run (mean)
FF      221.2                220.5              285.3              64.8                release 1.0 run
======  ===================  =================  =================  ==================  ==============================

By group, with the part from the core_clk pin to the group mux output (root to mux) and the rest (mux to leaf),
min / mean / max in ps:

======  ===========  =======================  ===========  =======================
corner  group        insertion                root to mux  mux to leaf
======  ===========  =======================  ===========  =======================
SS      core_clk_g0  328.7 / 346.8 / 369.5    123.6        205.1 / 223.1 / 245.9
SS      core_clk_g1  332.2 / 358.0 / 394.6    124.2        208.0 / 233.7 / 270.4
SS      core_clk_g2  325.8 / 338.0 / 364.3    123.9        201.9 / 214.0 / 240.3
FF      core_clk_g0  225.6 / 238.9 / 267.0    85.0         140.6 / 153.8 / 182.0
FF      core_clk_g1  227.6 / 244.0 / 285.3    85.2         142.4 / 158.8 / 200.0
FF      core_clk_g2  220.5 / 232.8 / 260.5    85.1         135.4 / 147.8 / 175.4
======  ===========  =======================  ===========  =======================

The port registers lie within 12.6 ps of their mean at SS, 9.8 ps at TT and 8.4 ps at FF (limit 50 ps). The
sign-off command's arrivals come out some 8 ps below those of scripts/clock_report.tcl at SS (its port mean lies
under the report's earliest sink); the reason was not looked into, and the front end should take the sign-off
command's means. At SS the insertion limit is not met (skew is), so the front end and the detector must balance to
these figures and not to the targets.

Port budgets
============

Delays are given as minimum and maximum, in ns, outside the block. Each port has the driver named, and outputs
drive 10 fF.

==========================  ====================  ==============  ==============  =============  ====================
ports                       modes                 input (ns)      output (ns)     counted from   driver
==========================  ====================  ==============  ==============  =============  ====================
core_clk, ring_clk,         all                   clock           clock           -              BUFx4_ASAP7_75t_R
scan_clk_0..2
core_rst_n, ring_rst_n      all                   asynchronous    -               -              BUFx2_ASAP7_75t_R
ing_*                       all                   0.0 / 0.4       -               mean arrival   BUFx2_ASAP7_75t_R
det_*, cmd_*, land_*        all                   0.0 / 0.5       0.0 / 0.5       mean arrival   BUFx2_ASAP7_75t_R
ring_*                      func, bist, capture   0.0 / 4.5       0.0 / 4.5       clock pin      BUFx2_ASAP7_75t_R
ring_*                      shift                 0.0 / 2.0       0.0 / 2.0       clock pin      BUFx2_ASAP7_75t_R
scan_*, test_mode           shift, capture        0.0 / 2.0       0.0 / 2.0       clock pin      BUFx2_ASAP7_75t_R
scan_*, test_mode           func, bist            held            held            -              BUFx2_ASAP7_75t_R
==========================  ====================  ==============  ==============  =============  ====================

In func and bist, test_mode = 0 gates scan_in and holds scan_out at 0, so the scan ports carry no timing there. In
shift the ingest ports count from scan_clk_0, the detector and command ports from scan_clk_2 and the ring ports
from scan_clk_1. In capture every port counts from scan_clk_0.

Resets and the ring
===================

core_rst_n and ring_rst_n are active low and asynchronous. The clock of the domain must run during its reset. At
power-up both resets are asserted together, with both clocks running. Each
reset passes two synchronizer flops and one more register in each unit, so the first normal edge is the fourth
after the reset pin is last sampled low. After a core reset, cmd_ready is first sampled high at the fifth edge. A
ring reset leaves the core ports alone, and a core reset leaves the ring forwarding frames and answering requests
for this node with nack 2. The cycle-exact rules are in the RSB interface, section Resets.

The register ring runs on ring_clk. Each frame is 48 bits, {op[1:0], node[5:0], register[7:0], data[31:0]}, with
op 0 read, 1 write, 2 ack and 3 nack. ring_node_id is a static strap at chip level. A frame for another node is
forwarded in the next cycle, and a request for this node is answered with ack, or with nack 1 (retry), 2 (core in
reset) or 3 (unknown register or illegal access). Firmware sends a request to this node only after the response to
the previous one.

Memory BIST
===========

BIST runs March C- on all 14 macros in parallel at core speed, in 20,480 core cycles, and is controlled through
the ring.

1. Write COMMAND (0x02) with bit 1 (bist_start) set. The start is refused while a pair is held, a command response
   is owed, an iteration runs, or BIST runs. STATUS bit 3 (bist_refused) then reads 1.
2. While BIST runs, STATUS bit 1 reads 1, cmd_ready is low and ingest beats are dropped. Every stored record is
   lost.
3. At the end, STATUS bit 2 (bist_done) is set, bit 4 (bist_pass) is valid, and BIST_FAIL (0x06) holds one bit per
   macro index m (3 x slot + bank for the sample macros, 12 and 13 for the timing macros of pair 0 and 1).

BIST_INJECT (0x07) corrupts the write data of the macros that it marks, so that the SoC test can see each
comparator fail. comparator fail. BIST passes on the final netlist of the release 1.0 run (its sign-off gatesim check, 24 of 24 items), with the planted stuck cells of the bench among its runs.

Scan test
=========

The block has 9,286 scan flops in three groups and 24 chains (385 to 391 flops in the release runs). Chain c runs
from scan_in[c] to scan_out[c] and belongs to group c / 8, which shifts on scan_clk_(c / 8). No chain crosses
groups. The chain and group description (scan_chains.json from the scan stage) lists every chain's flops in order,
each with the number of inversions from scan_in and to scan_out.

Each group's clock root selects core_clk, its own shift clock or scan_clk_0 with test_mode and scan_en, and
scan_en selects the root. scan_en must therefore change only while all three shift clocks are stopped low. The test
controller follows these steps:

1. With core_clk and ring_clk stopped low, set test_mode = 1.
2. Set scan_en = 1 and shift with the three clocks at 200 MHz, rising at 0, 1.667 and 3.333 ns of each 5 ns period,
   each high for 2.5 ns. A group's scan_in may change once its clock has risen, and its scan_out is valid before
   its next rising edge.
3. Stop all three clocks low. After at least 5 ns set scan_en = 0, and after at least 5 ns more apply the capture
   pulses on scan_clk_0 at 100 MHz, with scan_clk_1 and scan_clk_2 held low.
4. Stop scan_clk_0 low, wait 5 ns, set scan_en = 1, wait 5 ns, and unload as in step 2.

One load takes about 2 us. The SRAM chip enables are held low while scan_en = 1, so shift makes no macro access.
The staggered shift simulation passes through every chain on the final netlist of the release 1.0 run (0 mismatches
in 27,858 bits). It also runs
one load with scan_en falling while scan_clk_0 and scan_clk_1 are high, which must fail, because group 2's root then
switches from the low scan_clk_2 to the high scan_clk_0 and takes one edge too many.

Power and IR drop
=================

All figures are at SS, 0.63 V, 100 C. The macro figures are estimates (see below).

================================  ==========================================  ====================  =================
case                              figure                                      run                   limit
================================  ==========================================  ====================  =================
workload power                    89.12 mW                                    release 1.0 run
shift power, random chain data    21.14 mW, no SRAM access                    release 1.0 run
leakage (in the workload figure)  2.73 mW                                     release 1.0 run
workload IR drop                  VDD 1.60% (10.1 mV), VSS 1.37% (8.6 mV)     release 1.0 run       2.4%
shift IR drop at 1.25 x power     VDD 0.63%, VSS 0.67%                        release 1.0 run       3%
shift IR drop at its own power    VDD 0.50% (3.17 mV), VSS 0.54% (3.38 mV)    release 1.0 run
================================  ==========================================  ====================  =================

The drop limit is 3% per rail at 1.25 times the larger of the workload and shift power, which is 2.4% at the
workload's own power. It is the block's share, and the drop of the SoC grid above the M9 straps adds to it. The workload's
worst VDD drop lies at the mouth of the pin channel between reader B's banks 1 and 2 of pair 0 (128.4, 88.8 um). BIST is not an IR case of the
targets. It accesses all 14 macros every cycle, about 38 mW in the macros alone, so its drop is larger than the
workload's.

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

Each item stands on the block's pending list with its figure from the release 1.0 run, whose sign-off reads SIGNOFF
PASS.

- core_clk insertion delay of 394.6 ps at SS (limit 350 ps); skew at SS and both at FF are met.
- The bump array: the locked bump sources have 8 columns and 40 bumps, and the pads of the column at x = 375 um
  reach 3.6 um past the east die edge. The SoC bump plan and the block must agree on that column.