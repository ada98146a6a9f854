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

The target is at most 350 ps of core_clk insertion delay and 80 ps of skew. The figures below are those of run
mended_signoff (runs/mended_signoff.rst; RTL of commit 6ad7700, flow scripts of commit 44fbf8a) on its final
extraction: min and max over every core_clk sink (flops and macro clock pins) from scripts/clock_report.tcl, and the
mean over the 178 core port registers from the sign-off command's clocks check. TT has no own-check figure, since
the report runs at SS and FF only.

======  ===================  =================  =================  ==================  ==============================
corner  mean at port         min (ps)           max (ps)           skew (ps)           run
        registers (ps)
======  ===================  =================  =================  ==================  ==============================
SS      285.5                275.9              331.9              56.0                mended_signoff
TT      228.2                not measured       not measured       not measured        mended_signoff (mean)
FF      198.6                197.7              228.7              31.1                mended_signoff
======  ===================  =================  =================  ==================  ==============================

By group, with the part from the core_clk pin to the group mux output (root to mux) and the rest (mux to leaf),
min / mean / max in ps (mux to leaf as mean only):

======  ===========  =======================  ===========  ===========
corner  group        insertion                root to mux  mux to leaf
======  ===========  =======================  ===========  ===========
SS      core_clk_g0  275.9 / 307.9 / 330.9    115.4        192.5
SS      core_clk_g1  283.1 / 309.7 / 331.9    115.6        194.1
SS      core_clk_g2  281.8 / 307.5 / 327.8    115.6        191.8
FF      core_clk_g0  197.7 / 213.8 / 226.6    83.1         130.7
FF      core_clk_g1  199.0 / 214.3 / 228.7    83.2         131.1
FF      core_clk_g2  199.8 / 213.1 / 228.5    83.2         129.9
======  ===========  =======================  ===========  ===========

The port registers lie within 19.5 ps of their mean at SS, 13.6 ps at TT and 10.3 ps at FF (limit 50 ps). In run
clean_fourth the sign-off command's arrivals came out some 8 ps below those of scripts/clock_report.tcl at SS. This
run was not compared, the reason was not looked into, and the front end should take the sign-off command's means.

Power and IR drop
=================

All figures are at SS, 0.63 V, 100 C. The macro figures are estimates (see below).

================================  ==========================================  ====================  =================
case                              figure                                      run                   limit
================================  ==========================================  ====================  =================
workload power                    91.71 mW                                    mended_signoff
shift power, random chain data    21.34 mW, no SRAM access                    mended_signoff
leakage (in the workload figure)  2.83 mW                                     mended_signoff
workload IR drop                  VDD 1.98% (12.5 mV), VSS 1.85% (11.7 mV)    mended_signoff        2.4%
shift IR drop at 1.25 x power     VDD 0.76%, VSS 0.74%                        mended_signoff        3%
shift IR drop at its own power    VDD 0.61% (3.85 mV), VSS 0.59% (3.75 mV)    mended_signoff
================================  ==========================================  ====================  =================

The drop limit is 3% per rail at 1.25 times the larger of the workload and shift power, which is 2.4% at the
workload's own power. It is the block's share, and the drop of the SoC grid above the M9 straps adds to it. The
workload's worst drop, on both rails, lies at a region driver in the clock mux cluster (199.4, 44.6 um). BIST is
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