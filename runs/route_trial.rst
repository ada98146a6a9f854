First trial through routing
===========================

The stages after placement were first run on the database of run place_trial (RTL of commit e90e1a0), by hand
rather than through make, with the scripts that commit 4adb787 adds. The RTL has changed since (BIST copies per
bank port, abandoned sectors), so these figures describe the flow, not the current design. No sign-off run and no
simulation was made on this database.

.. image:: pictures/route_trial.png

Stages
------

==============================  ==============  ==================================================================
stage                            time            result
==============================  ==============  ==================================================================
scan stitch                      20 s            24 chains of 376 to 379 flops; groups 3,021, 3,015, 3,024 flops
clock tree and func repair       2 to 4.5 min    trunk of BUFx16f from the west pin to the three group muxes
hold repair, shift and capture   3 min           one mode a session
global route and repair          3 min 23 s      no overflow, 682,531 um
detailed route                   28 min 42 s     violations 21,324, 3,057, 2,057, 66, 4, 4, 0
fill, SPEF, LEF, GDS             2 min           6_final.odb and 6_final.gds
==============================  ==============  ==================================================================

From the scan group check and the own clock check on the routed database::

    group 0: 3021 flops, +0.03% from a third (limit 5%)
    slow insertion 655.9 ps (limit 350) at u_regs.core_rdata[20]$_SDFFCE_PP0P_/CLK
    slow skew 162.4 ps (limit 80)
    slow macro clock pins 549.1 to 654.3 ps
    fast insertion 391.6 ps (limit 350) at u_regs.core_rdata[20]$_SDFFCE_PP0P_/CLK
    fast skew 111.4 ps (limit 80)

Timing
------

In picoseconds, after the tree with placement parasitics and after routing with extracted parasitics.

==============  ==========================  =================  ==========================  ==========================
mode, corner    after tree: setup WNS/TNS   after tree: hold   routed: setup WNS/TNS       routed: hold WNS/TNS
==============  ==========================  =================  ==========================  ==========================
func SS         -73.7 / -127.4              +30.2              -14.1 / -24.7               -3.4 / -3.4
func FF         +203.9 / 0                  +15.0              +218.1 / 0                  -23.8 / -190.0
shift SS        -454.0 / -19,576            +35.9              -478.4 / -17,471            +11.9 / 0
shift FF        -50.5 / -1,200              +15.0              -47.2 / -291.7              -5.4 / -11.7
capture SS      +850.3 / 0                  +9.7               +876.9 / 0                  -3.4 / -3.4
capture FF      +909.1 / 0                  +15.0              +925.4 / 0                  -23.8 / -257.8
==============  ==========================  =================  ==========================  ==========================

bist equals func here. Cells after routing: 68,433, of which 10,857 hold buffers (791.5 um2, 8.5% of 9,262 um2 of
cell area) and 1,290 clock-tree cells; SLVT is 6.5% of cells.

Diagnosis
---------

- Insertion delay is about twice the 350 ps limit in every tree tried (690 to 900 ps at SS). The trunk costs about
  170 ps, the tree builder's balancing of gated against free branches adds 100 to 250 ps of delay buffers, and the
  bank-port registers are spread from their macro pins to the centre (u_bank_s0_b0 from x = 18 to 199 um), which is
  the second review's case 4: the placement does not yet hold them at the south ends of the channels.
- Shift setup fails on the ring outputs: with the 4.5 ns budget counted from the scan_clk_1 pin inside a 5 ns shift
  period, clock latency and clock-to-output must fit in 350 ps less the uncertainty, which no tree of this size
  gives. The locked limits apply the functional ring budget in shift as well.
- Routed hold at FF misses on SRAM inputs (50 ps hold requirement, macro clocks about 90 ps after the bank-port
  registers); no repair after routing was run.
- The routed database had its clock nets routed as signals (global route ran before the SDC was read), and the
  trunk nets shared their buffers' names, so the extracted figures miss part of those nets. Both are fixed in the
  scripts and not yet rerun.

Next
----

Place the bank-port registers by region at the channel mouths, build the tree without the trunk's extra stage and
with the gated branches balanced by placement rather than delay chains, and rerun on the current RTL.
