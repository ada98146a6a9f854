First placement at full size
============================

The first full-size netlist (RTL of commit e90e1a0, TAPS 6) went through the flow of commit 8c50843: synthesis,
the outline from 53% utilization, macro rows, pins, the scan flop swap, the M1 to M9 grid and timing-driven global
placement at a target density of 0.6, with repair_design and legalization. Timing is at SS with 5% derates on cells
and nets (10% on the fakeram instances), the locked uncertainties and ideal clocks, one OpenSTA session a mode.

.. image:: pictures/place_trial.png

Figures
-------

=================================  ==========================================
item                                result
=================================  ==========================================
cells after synthesis (flat)        56,923 plus 14 macros
flops, all swapped to SDFH          9,060
cell area, macro area               7,373 um2, 42,048 um2
core, die                           376.704 x 251.100 um, 381.024 x 255.420 um
die area                            97,321 um2
utilization                         52.9% at the floorplan, 53.3% placed
=================================  ==========================================

=========  ===============  ============  ===============
mode        setup WNS (ps)   TNS (ps)      hold WNS (ps)
=========  ===============  ============  ===============
func        -25.4            -53.0         +22.9
bist        -0.3             -0.3          +22.9
shift       -301.0           -15,608.9     +22.9
capture     +837.8           0             +22.9
=========  ===============  ============  ===============

The worst func path runs from the BIST run flag in the middle of the block to the write-data registers of the
westernmost bank ports, through 15-fanout buffer trees::

     15   36.1   76.5   57.6  110.1 v place9735/Y (BUFx5_ASAP7_75t_L)
      1    9.0  159.9  149.9  418.3 ^ _088229_/Y (NAND2x1_ASAP7_75t_R)
      2   17.2   22.5   71.2  934.2 ^ wire10805/Y (BUFx16f_ASAP7_75t_R)
                 71.7   22.2  956.4 ^ u_bank_s0_b0.wdata_q[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                              -25.4   slack (VIOLATED)

The next ones are det_ready to the det_data registers (-0.3 ps), where the port's 500 ps budget leaves one buffer
tree and a multiplexer.

Diagnosis
---------

- The placer pulls realign and most control into the centre gap between the reader B slots, as the picture shows,
  and the bank-port registers into the south ends of the pin channels. The west and east ends of the logic band stay
  nearly empty, so the BIST flag and the ingest buses cross about 180 um in one cycle.
- The bist figure is incomplete: with the BIST run flag held at 1, every bank-port clock gate has its enable held,
  and OpenSTA passes no clock edge through such a gate, so 2,702 endpoints are not timed in that session. The same
  paths are timed in func, where the flag is free.
- Shift fails on the locked 4.5 ns ring budget against the 5 ns shift clock: the failing paths run from ring_in_* to
  functional D pins, which take no data while scan_en is high, but the SDFH setup arcs carry no condition.

Outcome
-------

The placement gate of at least -50 ps in func and bist holds. The second-review target of +75 ps on paths between
group muxes does not: the BIST flag needs a local copy in each bank port. Shift stays open until its ring paths
are settled.
