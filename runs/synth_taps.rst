First synthesis and the TAPS decision
=====================================

The first synthesis of the full RTL ran at the planned 8 taps, in the ORFS yosys step at the WC corner with
DFFHQx4 barred, the stock adder map off and ABC's speed script (flow/config.mk as of commit 854d284). A second,
hierarchical synthesis gives the count by unit; the flat netlist is smaller because equal registers merge across
units. TAPS 6 was then synthesized the same way.

==========================  ============  ============
unit (hierarchical)          TAPS 8        TAPS 6
==========================  ============  ============
rsb_realign                  42,926        34,707
rsb_bank_port (x14)          10,573        10,403
rsb_coeff_bank                7,006         4,632
rsb_detector_port             4,796         4,796
rsb_ingest                    3,896         3,992
rsb_regs                      2,760         2,692
rsb_read_xbar                 1,078         1,078
rsb_ring_node                   696           696
rsb_bist                        450           450
rsb_slot_manager                296           306
clock muxes, resets, top         53            53
total, hierarchical          74,530        63,805
total, flat (the netlist)    66,875        56,683
cell area, flat (um2)         8,092         6,891
flops, flat                   9,952           n/a
==========================  ============  ============

The filter and its coefficient select cost about 5,100 cells a tap, against the 2,000 that the plan assumed. Each
of the 6 x TAPS products is built as its own multiplier with ABC's speed script, and the 16-to-1 coefficient select
is 6 x TAPS x 8 bits wide.

Decision
--------

We set TAPS to 6, the end of the accepted range nearest 48,000 cells. The count is still 18% over the planned
48,000 at that end, so the planned size is corrected to about 57,000 cells (flat) rather than cutting or padding the
design. The locked cell bar of the sign-off limits (96,000) is unaffected. The reference cases were regenerated for
6 taps, and the realign unit bench passes at TAPS 6 with a worst align latency of 35 cycles after the last beat.

Not done here: a filter built as one carry-save sum of products per lane would need fewer cells; it was not tried,
because the count decides only TAPS and the design is neither padded nor cut to reach a size.
