Sixth routed database (trial): scan_en leaves, judged before the ECO stage
==========================================================================

The frozen RTL (commit 2d38d63) with the flow scripts of commit 465c876, at NUM_CORES=6, in the working build folder:
synthesis through the balance stage were kept from earlier runs in that folder, whose inputs were unchanged, and every
stage from the first func session on ran again, up to the routed database (5_route.odb). The run stopped there by
design; the ECO stage and sign-off of the same scripts are those of the second release run (runs/release_second.rst).

What changed and why
--------------------

The first release run ended with 147 slew misses at SS, all of them SE pins on five scan_en nets of 53 to 72 SE pins
(bounding boxes from 23 x 5 um to 43 x 51 um) that a BUFx24 repeater of placement's repair_design drives at about
30 ps; the far pins saw up to 468 ps through the routed wire. At placement the scan_en tree held 148 nets, 139 of
them with more than 16 SE pins (most with 56 to 102). The earlier trial in runs/route_fifth.rst cut only nets whose
loads were all SE pins, by 20 um squares, which leaves a dense row of 72 clock-gate SE pins in one or two squares.

The capture session (flow/repair_modes.tcl, after the scan_en delay cells) now walks the scan_en tree from the port
through buffers, inverters and delay cells, and cuts the SE pins of every net with more than 24 of them into the
fewest location groups of at most 24 (each cut across the longer side of the group's box, sizes in proportion), with
a BUFx4f at each group's centre. Other loads of the net stay on it.

Stages
------

==========================  ==========================================================================================
stage                       result
==========================  ==========================================================================================
capture                     scan_en delay cells 5 (worst SE hold +19.2 ps); scan_en leaves: 476 buffers on 138 of
                            148 scan_en nets; capture after repair SS setup +871.9 ps, hold +14.6 ps, FF hold +5.0 ps
second func session         SS setup +5.0 ps, hold +15.7 ps; FF setup +215.1 ps, hold +5.0 ps (placement estimate)
global route                0 overflow, 740,364 um of wire, M2 17.1% and M3 19.5% of resources used
detailed route              0 violations (5_route.log), 476 scan_en_leaf cells in the routed database
==========================  ==========================================================================================

Electrical on the routed database
---------------------------------

`signoff run signoff/rsb.toml --only parasitics,electrical -D build=FOLDER` on 5_route.odb (2 min 52 s at -j 6):
no SE pin is over the slew limit in any mode or corner (147 at SS in the first release run's final database). What
remains before the ECO stage is on functional nets::

    FAIL  electrical   12 of 25 items passed, 168 s
            fail slew/func/SS: 87 pins over; worst _082852_/A 0.367 ns (at most 0.32),
                 u_realign.u_filter.u_gate_pipe.u_icg_part397/ENA 0.3599 ns (at most 0.32)
            fail slew/func/TT: 65 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/ENA 0.3589 ns
            fail slew/func/FF: 78 pins over; worst _085937_/A 0.3743 ns (at most 0.32)

The 87 pins at SS are 20 clock-gate ENA pins of realign's gate pipe and 67 logic-gate inputs (A, A1, A2, B, B1, D,
SI, one QN and one Y). These are the pins that each ECO round's slew session buffers on the sign-off parasitics; in
the first release run that session inserted 69 buffers on 67 nets in round 1.

The parasitics item failed on three nets, core_clk_g0_gap15170, core_clk_g1_gap15171 and core_clk_g2_gap15172:
balance.tcl gives each of these trunk pads a net with the same name as its buffer, so the extracted net is not
matched on the routed database. finish.tcl renames such instances before the final netlist is written, and the
first release run's final database passed the item (0 of 61,037 nets); every ECO check of that run showed the same
three nets. It is a naming weakness of the balance stage, listed in the README, and not a routing fault.

ECO trial on the second release run's routed database
-----------------------------------------------------

The second release run (runs/release_second.rst, flow scripts of commit 465c876) ended its one ECO round with 29
pins over the slew limit at SS, on two functional nets that the slew session's repair_design had left: net15717,
51 loads over 36 x 51 um behind a BUFx12f repeater (15 clock-gate ENA pins of realign's gate pipe at up to 360 ps),
and net11682, 32 loads over 44 x 28 um behind a BUFx10 (14 B1 pins at up to 337 ps). The slew session now splits
the loads of every net with a pin still over 272 ps (the limit less the 15% margin) on the sign-off parasitics
(commit 9ec0c6d). That session and the four mode sessions and the routing step of round 1 were run by hand, at
NUM_CORES=8, on that run's 5_route.odb and its ECO check 1 parasitics:

==========================  ==========================================================================================
session                     result
==========================  ==========================================================================================
slew                        repair_design 37 buffers in 29 nets (as in the release run); load split: net15717 into 5
                            groups and net11682 into 3, 8 BUFx4f; 79 nets to route again
func, bist, capture, shift  105 threshold swaps and 3 hold cells (func); 57 hold cells at 49 endpoints (capture); 24
                            scan_out port buffers (shift)
routing                     232 nets changed; incremental route 0 violations in 16 min 19 s
==========================  ==========================================================================================

`signoff run signoff/rsb.toml --only parasitics,electrical,slack` on the result::

    PASS  electrical   25 of 25 items passed, 245 s
    FAIL  parasitics   0 of 3 items passed, 248 s
            fail SS: 4 of 61351 loaded nets have no or partial parasitics (unrouted or open?):
                 u_coeff_bank.g_word\[2\].staged_enable, core_clk_g2_gap15172, core_clk_g0_gap15170, core_clk_g1_gap15171
    PASS  slack        72 of 72 items passed, 248 s

u_coeff_bank.g_word[2].staged_enable is the net that the second release run's lvs found open: repair_design resized
its driver from AO21x1 to AO21x2 in place, and the ECO's net snapshot, which held pins and cell locations only,
did not send the net to the routing step. The snapshot now holds each cell's footprint too (commit d7b18d6). The
three trunk pad nets are the naming weakness described above.
