=================
RSB specification
=================

The read-retry sample buffer (RSB) keeps both readers' samples of the latest sectors of a TDMR read channel. When
a sector fails to decode, the detector holds it and reads it again once per iteration, while later sectors keep
landing. Reader B is realigned to reader A in place, by a fractional-delay filter, before a sector is announced.
The block is hardened as one flat level, ``rsb``, in ASAP7 at 1.0 GHz, with about 57,000 standard cells (48,000
planned, corrected by the first synthesis), twelve fakeram7_2048x39 macros and two fakeram_256x64 macros.

Ports, registers and the cycle rules seen at them are in the RSB interface specification. Figures in this
document are estimates until a run that measures them is recorded in runs/.

Operation
=========

- A sector is 9,216 ingest beats of four 6-bit samples per reader. Every 32nd beat also carries the 16-bit timing
  word (residual phase and drift) of the 128 samples that start with it.
- The buffer has two pairs, and each pair holds one sector of both readers. Sectors alternate between the pairs.
  While one pair is held, every sector goes to the other one, so ingest never waits.
- Realign trails ingest on reader B and writes the filtered samples back in place. A sector lands (land_valid)
  within 64 cycles of its last beat.
- The detector holds a landed pair, starts each iteration with redetect and frees the pair with release. An
  iteration is 9,216 beats of four aligned {A, B} positions, one a cycle while det_ready is high, so it keeps
  pace with ingest.

Clocks and modes
================

=====================================  ======================================  ===================
clock port                             frequency                               modes
=====================================  ======================================  ===================
core_clk                               1.0 GHz                                 func, bist
ring_clk                               100 MHz, asynchronous to core_clk       func, bist
scan_clk_0, scan_clk_1, scan_clk_2     200 MHz, rising at 0, 1.667, 3.333 ns   shift
scan_clk_0                             100 MHz, every group on it              capture
=====================================  ======================================  ===================

=========  =====================================================  ====================================
mode       held by case analysis                                  timed
=========  =====================================================  ====================================
func       test_mode = 0, scan_en = 0                             functional paths in both clocks
bist       test_mode = 0, scan_en = 0, BIST running = 1           BIST paths into and out of the macros
shift      test_mode = 1, scan_en = 1                             chains, one shift clock per group
capture    test_mode = 1, scan_en free                            all flops on scan_clk_0, scan_en tree
=========  =====================================================  ====================================

Resets are core_rst_n and ring_rst_n, active low. ASAP7 scan flops have no asynchronous reset, so each domain
synchronizes its reset in two plain flops, and every unit registers the result once more and uses it as a
synchronous reset. The cycle rule is in the interface specification, section Resets.

Data organization
=================

A record is one reader's 36,864 samples of one sector. Position p lies in word w = p / 6, lane p mod 6, bank
w mod 3 of the record's slot, at address w / 3 (0 to 2,047). A word holds lanes 0 to 5 in bits [6l+5:6l] and three
even-parity bits, bit 36 + k being the XOR of lanes 2k and 2k + 1.

======  ======  ====  =============  ============================
slot    reader  pair  macro index m  instances
======  ======  ====  =============  ============================
0       A       0     0, 1, 2        u_bank_s0_b0 .. u_bank_s0_b2
1       B       0     3, 4, 5        u_bank_s1_b0 .. u_bank_s1_b2
2       A       1     6, 7, 8        u_bank_s2_b0 .. u_bank_s2_b2
3       B       1     9, 10, 11      u_bank_s3_b0 .. u_bank_s3_b2
timing  both    0, 1  12, 13         u_tbank_p0, u_tbank_p1
======  ======  ====  =============  ============================

Each pair has one fakeram_256x64 for its 288 timing words, four to a row in 72 rows. Word b sits in row b / 4,
bits [16(b mod 4)+15 : 16(b mod 4)], and applies to record positions 128b to 128b + 127. The macro has no write
mask, so ingest rewrites the whole row from a collecting register on every timing word (lanes not yet received are
0). Realign can then read a block's word as soon as it arrives.

Reader A sample i is written at position i. Reader B sample i is written at position i + d, where d is the zone
offset (-64 to +63) committed before the sector's first beat. B samples that fall outside the record are dropped,
and lanes of a word that no sample reaches are written as 0. At the last beat ingest flushes its partial words.

Units and estimated cells
=========================

=========================  ==========================================================  ============  =====
unit                       job                                                         cells (est.)  group
=========================  ==========================================================  ============  =====
rsb_realign                window of raw B words, 6-lane filter, write-back             16,000        1
rsb_coeff_bank             staged and active banks, 16 phase sets x TAPS x 8 bits       3,000         1
rsb_ingest                 sector and block counts, A and B packers, parity, timing     3,500         0
rsb_bank_port (x14)        request select, input and output registers, access count     7,000         0, 1, 2
rsb_read_xbar              macro outputs to realign and detector, one register          2,500         1
rsb_detector_port          sequencer, prefetch, unpack, parity check, skid buffer        3,500         2
rsb_slot_manager           pair states, commands, responses, land events                 800           2
rsb_bist                   March C- sequencer, comparators, fail flags                   3,500         1
rsb_ring_node, rsb_regs    ring frames in ring_clk, registers in core_clk               4,000         1
wrappers                   SRAMs, clock gate, clock mux, synchronizers                   200           all
**total**                  at 8 taps                                                   **44,000**
=========================  ==========================================================  ============  =====

The estimates are good to about 30%. The bank-port figure includes the 14 access counters. TAPS (8 planned, 6 to
10 accepted) moves the filter and the coefficient banks and changes no throughput. The first synthesis counts cells
by unit and TAPS is then set within its range to come nearest 48,000. If the count is still off at an end of the
range, the planned size is corrected. The design is neither padded nor cut. The group column gives the scan group
of each unit's clock root in the RTL.

The first synthesis measured about 5,100 cells a tap, not 2,000, and 66,875 cells (flat) at 8 taps. TAPS is
therefore 6, which gives 56,683 cells, and the planned size is corrected to about 57,000 cells. Realign is the
largest unit at 34,700 cells (hierarchical count). The record of that run is runs/synth_taps.rst.

Realignment
===========

Realign handles one sector at a time, in allocation order, and keeps one more sector queued. It reads each raw B
word once, holds a window of words w - 1, w and w + 1, and writes all 6,144 aligned words back with fresh parity.
While ingest fills the other pair it reads and writes one word a cycle, 1.5 times the ingest rate. Behind ingest in
the same pair, a read or write stream in word order would fall into step with ingest's rotating banks and stay at
2/3 of a word a cycle, so either stream may take the word after its oldest one first and the passed word in the next
cycle. Realign then moves 11/12 of a word a cycle, and any lag, such as the one that a coefficient load leaves at
the start of a new generation, is caught up within the sector.

Each sector is matched to ingest's fill progress by pair and a 3-bit sequence number. A sector descriptor reaches
realign five or six cycles before ingest presents the sector's first write and at most one sector starts a cycle,
so eight numbers keep a descriptor from taking a stale fill of an abandoned sector for its own. Ingest also marks
the edge that takes a sector's last beat, and realign writes the sector's last word only after it. So land_valid
never comes before the last beat, and a sector abandoned at any point never lands.

With the block's timing word {drift[7:0] signed, phase[7:0]} and j = p mod 128::

    s   = 128 * phase + drift * j          signed 17 bits, -0.5 to +1.5 samples in units of 2^-15
    n   = s >>> 15                         whole-sample shift, -1, 0 or +1
    phi = s[14:11]                         phase set
    y[p] = sat6((sum_k c[phi][k] * x[p + n + k - TAPS/2 + 1] + 32) >>> 6),   k = 0 .. TAPS-1

sat6 saturates to -32..31. x is 0 outside the record and at every position that no B sample of the sector
reaches (p < d for d > 0, p > 36,863 + d for d < 0). y is computed by the same formula at every position. The
window of three words covers the taps for TAPS up to 10. The positions of one word may lie in two blocks, and each
lane then uses its own block's timing word.

Realign may read raw word r only when ingest reports r as final (written, or never to be written in this sector),
or the fill is over. It may compute output word w only when the timing words of positions 6w to 6w + 5 are in the
macro. The second condition matters at large positive offsets. At d = +63 the samples for the start of block b
arrive about 16 beats before its timing word, so realign stalls for those beats and then catches up within the
block. The last timing word arrives at beat 9,184, 31 beats before the end, so the tail is unaffected.

The datapath is pipelined as phase and coefficient select (a registered 16-to-1 multiplexer per lane and tap),
6 x TAPS multiplies, two adder-tree stages, round and saturate, and parity, about eight stages in all.

Coefficients are staged. Ring writes go to the staged bank and a commit write marks the set for loading. The
staged set is copied to the active bank in the first cycle in which no sector of the old generation is filling or
queued or running in realign. A sector starts in realign only when its generation is the active one, so no sector
is filtered with a mix of sets. Until the copy is done, staging writes and a second commit are answered with
retry.

Bank access
===========

=========================================  =============  =============  ==============  ==============  =========
macros (sustained workload)                ingest writes  realign reads  realign writes  detector reads  per cycle
=========================================  =============  =============  ==============  ==============  =========
A slot being filled (3)                    2/9                                                           0.22
B slot being filled (3)                    2/9            2/9 (1/3)      2/9 (1/3)                       0.67 (0.89)
held pair, A and B (6)                                                                   2/9             0.22
timing macro of the pair being filled      1/32           about 1/32                                     0.06
=========================================  =============  =============  ==============  ==============  =========

Figures in parentheses apply while realign catches up. The detector reads only the held pair, and ingest and
realign only the other one, so a macro can only see ingest against realign, or realign's read against its write.
Realign avoids the bank that ingest's lookahead says will be written in the next cycle, and never reads and writes
one bank in one cycle. The bank port's fixed priority (BIST, ingest write, realign write, realign read, detector
read) is only a guard.

A read has READ_LATENCY = 4. A request registered by its requester in cycle t is registered by the bank port at the
end of t, accessed at the end of t + 1, captured by the bank port's output register at the end of t + 2 and by the
read crossbar at the end of t + 3, and used in t + 4. A write presented in cycle t is in the macro at the end of
t + 1, so a read presented in t + 1 or later returns it. The chip enable is forced low by scan_en.

Detector read and slot management
=================================

Each pair has a filling flag, a count of sectors allocated to it and neither landed nor abandoned (0 to 2), and a
held flag. The count is needed because a pair can fill sector k + 1 while realign finishes sector k in it. A pair is
aligning while its count is non-zero, landed when the count is zero and the latest sector allocated to it has
landed, and idle otherwise. A pair whose latest sector was abandoned is therefore idle, because that sector has
overwritten part of the older record.

At a first beat the sector goes to the pair that did not receive the previous sector, unless that pair is held,
and then to the same pair again. At most one pair is held, so a landed sector can be held until the next-but-one
sector starts. The accept and refuse rules of hold, redetect and release are in the interface specification.

The detector port reads the A and B words of one word index together, through the crossbar, into a prefetch
buffer, and unpacks two 6-sample words into three 4-position beats. When a pair becomes held, the port loads the
head of the record and cmd_ready stays low until it is loaded. The sequencer reads on past word 6,143 into the
head of the record, so a redetect queued during an iteration continues with no bubble, and the first beat of a new
iteration leaves within 7 cycles of its redetect regardless of the pipeline depth. We plan 3.

Ring, registers, resets and BIST
================================

The ring node decodes frames in ring_clk and passes one request at a time to rsb_regs by a four-phase
request/acknowledge handshake through two-flop synchronizers. The zone offset is staged like the coefficients. The
commit copies it to the committed register at once, and ingest takes the committed value at each first beat, so
the offset travels with its sector.

A core reset clears the pair states and every core register. A ring reset clears only the ring node and abandons
its pending request. BIST is started by a register write and refused while a pair is held, a command response is
owed, an iteration runs, or BIST runs. Otherwise it abandons the sectors being filled or aligned, sets both pairs
idle, keeps cmd_ready low, and runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) on all 14
macros in parallel at core speed. The 256x64 macros run their 256 addresses within the same sequence. A run takes
10 x 2,048 = 20,480 cycles. Ingest then waits for a first beat.

Clocks, scan and clock gating
=============================

Every scan group has its own clock root, an rsb_clock_mux in AND-OR form::

    core_clk_gK = test_mode ? (scan_en ? scan_clk_K : scan_clk_0) : core_clk     K = 0, 1, 2
    ring_clk_g  = test_mode ? (scan_en ? scan_clk_1 : scan_clk_0) : ring_clk

A select change while every input is low gives no edge. The select follows scan_en, so the test protocol changes
scan_en only while all three shift clocks are stopped low. Otherwise a group's root could switch from a low shift
clock to a high one and clock a third of the flops once more. The protocol, which the chain and group description
repeats, is:

1. With core_clk and ring_clk stopped low, set test_mode = 1.
2. Set scan_en = 1 and shift with the three clocks at 200 MHz, rising at 0, 1.667 and 3.333 ns of each 5 ns period.
3. Stop all three clocks low. After at least 5 ns set scan_en = 0, and after at least 5 ns more apply the capture
   pulses on scan_clk_0 at 100 MHz, with scan_clk_1 and scan_clk_2 held low.
4. Stop scan_clk_0 low, wait 5 ns, set scan_en = 1, wait 5 ns, and unload as in step 2.

The groups follow the floorplan (group 0 west, 1 middle, 2 east). Each holds a third of the flops within 5% and
eight chains of its own, 24 in all. Chain c (0 to 23) runs from scan_in[c] to scan_out[c] and belongs to group
c / 8. No chain crosses groups, so no link launches in one phase and captures in another, and hold in shift is an
ordinary same-clock check. Chains are stitched by location inside a group and never end on the first stage of a
synchronizer. The RTL assignment of units to roots (table above) is a start. The scan stage moves flops between
roots by location until the groups balance, keeps each macro with its bank port, and places group boundaries
between pin channels. At about 10,000 flops a chain holds about 420 flops, and one load takes about 2.1 us.

Clock gates (ICGx1 behind rsb_clock_gate, with SE on scan_en) cover the filter pipeline, the coefficient words, the
detector path, BIST and each bank port. At the clock tree stage each gate is copied, one ICGx4 (SLVT) for every
cluster of at most 12 of its flops within 24 um, and the copies drive their flops directly. The SRAM chip enables are held low by scan_en, so shift makes no accesses.
test_mode gates scan_in and scan_out at the block edge, so both are constant in the functional modes.

Floorplan
=========

Macros
------

Both macro types have their pins on M4 along the west edge in R0, with clock, enables and address at the top. We
stand every macro upright along the north edge, flipped so that those pins come to the bottom, beside the logic
band. The table gives pin heights above the macro's south edge after the flip.

================  =============  ==========  =====  ==================================================
macro             size (um)      area (um2)  count  pins after flip (um)
================  =============  ==========  =====  ==================================================
fakeram7_2048x39  20.33 x 166.6  3,387.0     12     clk 1.9, ce 3.7, we 5.5, addr 8.2-26.0,
                                                    wd 28.8-96.3, rd 99.1-166.5
fakeram_256x64    16.72 x 42.0   702.2       2      clk 0.3, ce 0.6, we 0.9, addr 1.8-3.8,
                                                    wd 4.7-22.9, rd 23.8-41.9
================  =============  ==========  =====  ==================================================

The macros stand in facing pairs, R180 on the west and MX on the east of each pair, with a pin channel between
them. West to east: (s0b0, s0b1), (s0b2, s1b0), (s1b1, s1b2), then the timing macros (u_tbank_p0, u_tbank_p1) at the
north end of the central gap, then (s3b0, s3b1), (s3b2, s2b0), (s2b1, s2b2). The reader B slots stand on each side
of the centre, above the filter. The 12 um between the two timing macros is the ring channel.

Outline
-------

Utilization counts the macros. With A_macro the macro area and A_cells the standard-cell area after scan (every
flop at the size of its scan twin)::

    A_core = (A_macro + A_cells) / 0.53
    H      = sqrt(A_core / 1.5)            W = 1.5 H

- A_macro = 12 x 3,387.0 + 2 x 702.2 = 42,048 um2.
- A_cells is taken as 6,500 um2 until the first synthesis (about 10,000 scan flops at 0.36 um2 and 38,000 other
  cells at about 0.075 um2).
- A_core = 91,600 um2, W = 370.7 um, H = 247.1 um, snapped to the 0.27 um rows and 0.054 um sites.
- The die adds 2.16 um on each side for the pins, about 375.0 x 251.4 um.
- Each 1,000 um2 of cells moves W by about 3.8 um and H by about 2.5 um.

The floorplan stage computes the outline from the synthesized netlist by this formula. The first full-size netlist
(run place_trial) gave A_cells = 7,373 um2 plus 661 um2 of scan growth, so A_core = 94,500 um2, a core of 376.704 x
251.100 um and a die of 381.024 x 255.420 um. The outline is fixed at RTL freeze, and the figures recorded then
replace these.

Macro row and channels
----------------------

========================================================  ==========
item                                                      width (um)
========================================================  ==========
12 sample macros                                          243.96
2 timing macros                                           33.44
7 pin channels at 10 um (6 sample pairs, 1 timing pair)   70.00
sum                                                       347.40
left for the two ends and six back-to-back joints         23.3
========================================================  ==========

With 12 um channels the row would leave 9 um for eight gaps, too little for halos, so the channels are 10 um. A
channel holds two bank ports of about 115 flops (52 input registers, 39 output registers, a 24-bit access counter)
and 300 other cells each, about 150 um2 with the SRAM hold delay cells. A 1 um halo on each macro edge leaves 8 um
of rows, so at 50% local density the bank ports take the south 40 um of the channel, near the macro clock pins
(1.9 um) and address pins (up to 26 um). Farther north a soft blockage leaves the channel to buffers and delay
cells. Write data then run up to 96 um north and read data come down from up to 166.5 um, which still fits easily
(240 ps from the clock with the macro's 10% derate, about 100 ps of buffered wire, setup and uncertainty).

The logic band below the row is H - 166.6 um less a 2 um halo, about 78 um tall and 28,900 um2. It holds ingest at
its west end, realign and the coefficient bank in the middle below the B slots, the register file and ring node
below the ring channel, and the detector port and slot manager at the east end. The ingest and read buses run
east-west along the band with one register stage at mid-block. Cells fill the band to about 20%, which leaves room
for repair buffers.

Pins
----

=====  ==========================================================================  =====  =========================
side   ports                                                                       count  placement
=====  ==========================================================================  =====  =========================
west   core_clk, core_rst_n, ing_valid, ing_first, ing_a, ing_b, ing_timing        68     band height, core_clk mid-band
east   det_valid, det_ready, det_data, det_last, cmd_*, land_valid, land_pair       60     band height
north  ring_clk, ring_rst_n, ring_in_*, ring_out_*, ring_node_id                   106    over the central gap
south  scan_clk_0..2, scan_en, test_mode, scan_in, scan_out                        53     chain c in group c / 8's third
=====  ==========================================================================  =====  =========================

Power grid and bumps
--------------------

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch (M5 over the macros to
reach their M4 supply rails), M7 straps every 10.8 um, and an M8/M9 mesh fed from bumps. Bump centres are at
(25 + 50i, 25 + 50j) um from the die's lower-left corner, VDD where i + j is even and VSS where it is odd. Each bump
is a 20 um pad, modelled as feed points on its own net's M9 straps within the pad, so each bump column carries one
VDD and one VSS M9 strap, both under the pad. A second M9 pair runs midway between bump columns, and M8 pairs run
every 12.5 um, one under each bump row and three between.

The M7 straps carry the mesh down to M6. M6 and M8 both run east-west, and a via stack from M8 straight down to M5
leaves M6 pads as tall as the 1.6 um M8 strap, over M6's 0.64 um width limit (rule M6.W.2, 150 markers in the
first routed database). The first sign-off also showed that the drop hardly changes with the distance to the
nearest bump, so the mesh and its feeds, not the bump count, set it. The denser mesh and the M7 feeds cut our own
estimate of the workload drop by a factor of two to three over most of the core. The locked bump sources use 8 columns by 5 rows at this die, 40 bumps (20 VDD,
20 VSS). The pads of the column at x = 375 um reach 3.6 um past the east die edge, which the SoC bump plan must
allow for.

Clock tree and insertion delay
==============================

The core clock reaches 9,149 flop and macro clock pins in three groups, each behind its own mux (section Clocks,
scan and clock gating). The limit is 350 ps of insertion delay and 80 ps of skew over every core_clk sink at SS and
FF. We build to at most 320 ps at SS for the latest sink, so that 30 ps of the limit stays as margin, and to at most
60 ps of skew, so that the port registers stay within 50 ps of the mean arrival. This is the fourth clock design;
the three before it are summarized at the end of the section.

Geometry
--------

The core is 377.1 x 251.4 um. The logic band runs along the south edge up to the macro row at y = 86.9 um, and the
central gap between macros s1b2 and s3b0 runs from x = 157.3 to 224.0 um up to the timing macros at y = 211.5 um.
The core_clk pin stands on the west edge at y = 45.5 um, the three shift-clock pins on the south edge at x = 190 um,
and ring_clk on the north edge over the central gap. The groups follow the band west to east, every core flop in the
central gap belongs to group 1, and the scan stage moves the two band boundaries so that each group still holds a
third of the flops within 5%. The ring flops stand at the north end of the gap; their mux takes scan_clk_1 in shift,
so they count into group 1. The farthest sinks are those of group 0 at the west end of the band and under the first
macros: the clock runs 190 um east to the mux cluster and about 200 um back, some 414 um of Manhattan path.

Structure
---------

- Trunk. Two BUFx24 (SLVT), one at the core_clk pin and one halfway, drive the pin's net along the band to the mux
  cluster at (191.7, 45.5) um.
- Mux cluster. The four group muxes (core groups 0 to 2 and the ring) stand together there, their gates in SLVT at
  twice the drive that synthesis chose. Each shift clock comes from its south pin through one BUFx16f (SLVT)
  halfway, so scan_clk_0 reaches all four muxes on one net in capture. ring_clk comes down from its north pin
  through BUFx16f buffers every 63 um. Each mux drives one BUFx24, the group driver, beside it.
- Regions. The sinks of each group are cut in halves across their longer side until a region holds at most 600
  sinks within 60 um each way: 8 to 11 regions a core group, 30 with the ring's two. Each region has a BUFx24 region
  driver in the cluster on its group driver's net, in columns of four on every fourth row so that the cluster's
  current spreads over the rails, and the driver's wire runs to the region, with a BUFx24 halfway along it where it
  is longer than 120 um.
- Region trees. The tree builder makes one tree for each region, rooted in the region, in SLVT buffers, with leaf
  clusters of at most 16 sinks within 30 um and at most 80 um between buffers. No buffer stands between a region
  wire and its tree's root.
- Leaf drivers. Every clock gate is copied, one ICGx4 (SLVT) for each cluster of at most 12 of its flops within
  24 um (20 gave one copy 16 flops and 71.1 ps of clock slew at TT in run clock_fourth). While the tree is built, the flops of each copy hang on the region net in its place, so the builder
  clusters gated and free flops alike. Afterwards each copy takes back its flops and goes on the net that feeds the
  leaf buffer which held most of them, and a leaf buffer left without sinks is removed. A gated flop then has the
  depth of a free one. Where copies crowd a feed net, a net with more than 16 loads is cut by location and each part
  gets a copy of the feed's driver on the same input net.
- Macro clock pins. The SRAM clock pins are taken off before the tree, and each gets a BUFx24 (SLVT) at its pin, one
  level above the nearest leaf buffer of its group, because the pin's 25 fF makes that stage slower than a leaf's.
  The balance pads the macros back to the flops.

Wires and layers
----------------

Clock nets that drive no sink route on M5 to M7, so their horizontal runs lie on M6 (11.9 ohm/um against 20.3 on
M4) and their vertical runs on M5 or M7. Leaf nets, which drive sinks, route on the signal layers M2 to M7. The trunk
class (the trunk, the feeds, the region wires and every tree net that drives only buffers) has twice the spacing on
M6 and M7. Twice the width is not used, because the M6 and M7 width tables of the technology LEF allow 0.032 and
0.16 um but not 0.064 um, and on M4 and M5 wide jogs broke the Rect Only rule (run route_fourth).

Two other layer ranges were judged on the global route of the same tree. M6 and M7 alone overflowed: the router
counts the feed nets, whose loads are leaf buffers and gate copies, among the upper tree nets and stacked vias down to
each load, and it had not converged after three rounds of 50 iterations. M4 to M7 put the long runs on M4 and gave
391.2 ps for the latest leaf before the balance, against 349.8 ps on M5 to M7 (run clock_fourth).

Balance
-------

The balance runs on global-route parasitics with every group on core_clk, as in func, at SS. The mean arrival is
taken for each leaf net, macro clock pins counted as sinks.

1. A leaf more than 15 ps later than the median leaf of its region gets a stronger driver (BUFx16f for a leaf
   buffer, ICGx5 for a gate copy).
2. The target is the latest leaf mean less 35 ps. A region whose earliest leaf lies 20 ps or more below the target
   gets a BUFx4 pad ahead of its driver's input, one a round, so that the regions near the cluster are delayed
   once, above their leaves. Pads of BUFx24 on the region wires, beside the drivers, made the cluster the worst
   point of the workload's static drop (2.45% against 2.4%, run clock_fourth).
3. A leaf whose mean lies 10.5 ps or more below the target then gets a BUFx4 pad ahead of its driver's clock input,
   one a round, so the driver still drives the leaf.

Nothing is padded above the target, so the latest leaf sets the insertion. The sinks of one leaf spread by about
10 ps, so about 50 ps of skew is expected.

Budget
------

The stage delays below come from test netlists of each segment, timed at SS and FF with the kit's Liberty, the
platform's wire values and 5% late derate, for the latest sink (group 0 at the west end), with the group driver and
the region repeaters that the review asked for added by estimate. The FF column is timed, not scaled. On the routed
database of run clock_fourth the latest sink read 343.0 ps at SS and 240.7 ps at FF, with 113.3 ps from the pin to
the mux output at SS, so the path takes about 35 ps more than this budget, 12 ps of it up to the mux output.

=========================================  ============  ========  ========
segment (latest sink)                      length (um)   SS (ps)   FF (ps)
=========================================  ============  ========  ========
pin to mux input, two BUFx24               190           66        48
mux, driving its group driver                            35        24
group driver, driving up to 11 drivers                   20        14
region driver, repeater, wire              up to 200     60        43
tree root and one level                    up to 60      58        36
leaf driver, up to 20 sinks in 30 um                     44        27
spread within a leaf                                     10        7
5% late derate on the path                               15        10
**total**                                                **308**   **209**
=========================================  ============  ========  ========

The limit is measured by scripts/clock_report.tcl after the tree and the balance on the global route, and on the
final database. The port registers must lie within 50 ps of the mean arrival, which a skew under 60 ps gives. The
SRAM inputs have 50 ps of hold at every corner, which delay cells in the channels meet. scan_in and the ring inputs
are timed against their clock pin with a minimum delay of 0, so their first flops need data delay about equal to
their tree's insertion, and hold repair adds it.

In capture every group runs on scan_clk_0, which reaches the four muxes on one net, and the test inputs of the
muxes differ from the func input by 1 to 3 ps. The ring tree is not balanced against the core groups; in capture
the ring flops are timed against the core flops like any other, and hold repair in capture covers their difference.

Earlier designs
---------------

Three designs were built and measured on the final database before this one. The first (run route_second) had each
mux at its group's centre and delay chains in front of the muxes and inside the trees to balance the clock-gate
branches: 716.7 ps of insertion and 215.1 ps of skew at SS. The second (run route_third) copied each clock gate per
cluster of flops, fed each mux from a trunk ending at the centre of all sinks, and balanced nothing between groups:
484.5 ps and 156.0 ps at SS. The third (runs route_fourth and release_1_0) had a trunk of three BUFx16f, a spine of
three BUFx12f from each mux folded to one length, a tree builder's root stacked behind each spine with three to four
levels below it, the gate copies one gate delay behind the free flops, and a balance on the placement estimate that
padded the early leaves up to the 95th percentile: 394.6 ps and 68.8 ps at SS, 285.3 ps and 64.8 ps at FF in the
release 1.0 run. Its own segment budget summed to 355 ps for a gated sink.

Pipeline latencies
==================

==================================================  ==========  ====================================================
path                                                cycles      basis
==================================================  ==========  ====================================================
bank read (READ_LATENCY)                            4           requester, bank port, macro, bank port, crossbar
write to a later read of the same word              1           write in the macro at the end of the next cycle
command response                                    3           port register, decision, response register
first sample after redetect (limit 7)               3           head held in the detector port's output buffer
realign datapath                                    about 8     select, multiply, two adder stages, round, parity
last ingest beat to land_valid                      at most 64  the interface's limit, checked on every sector;
                                                                measured figures below
==================================================  ==========  ====================================================

The land latency is counted as the interface counts it: from the edge that takes a sector's last beat to the edge
at which land_valid is sampled high. Its only bound is the interface's limit of 64 cycles, which the testbench model
checks on every sector of every run; no tighter bound is derived. Realign writes a sector's last word only after the
edge that takes its last beat, so the latency is at least the last word's read, the datapath, the write and the
land pulse. What realign still has to do at that edge comes on top, and it depends on the offset d, the ingest rate
and any commit during the sector. At d below 0 the last -d positions of the record get no sample from the sector and
are finished after its last beat. A commit while ingest fills the same pair leaves realign behind by the coefficient
load at the start of the new generation, and realign makes that up at 11/12 of a word a cycle within the sector.

The figures below are measured, not derived, on the RTL of commit 6ad7700, in run zone_latency
(runs/zone_latency.rst) unless another run is named; make bench-zone-walk repeats the sector-alone table and the
seeds that give 47 and 48. A sector alone (test=zone_alone), at one beat a cycle, with its zone committed 200 cycles
before its first beat, no commit during it and the sector before it landed:

======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
d       -64  -63  -48  -32  -16  -1   0    1    3    4    8    20   36   40   48   63
cycles  42   42   39   36   34   30   30   26   26   25   24   21   17   16   16   16
======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

From d = 4 to 40 the latency falls by one cycle for every 4 of d, and it is 16 from 40 on; from d = 0 down to -64
it rises from 30 to 42.

With a zone change in every sector (test=zone_walk: after a core reset one sector into pair 0, held once it lands,
then 40 sectors back to back into pair 1, each but the last with an offset from -64 to +63 staged at a random beat,
in one of three with a new near-pass-through coefficient set, and committed), the worst measured is 48 cycles: a
sector at d = -64 or -63, ingested at nine beats in ten or three beats in four, with a zone change staged and
committed during it and the other pair held (mixed ingest, seeds 9, 177 and 219 of 1 to 280). Mixed ingest gives
each sector a pattern drawn from one beat a cycle and 19 in 20, 9 in 10, 5 in 6, 4 in 5, 3 in 4 and 2 in 3, and
stages d = -64 in one sector of four. At one beat a cycle the worst measured is 47, in sectors at d = -64 (seeds 36,
70 and 80 of 1 to 80). Over the sign-off bench runs of release 1.1 the worst is 46 (test=zone), test=long (make
bench-long) gives 46 and the workload 32. The fewest measured is 15 cycles, with ingest below one beat a cycle, and
16 at one beat a cycle. A case not yet run may give more; the bound stays the limit of 64.

Budgets
=======

==========================  ==========================================  ================================================
item                        limit                                       plan
==========================  ==========================================  ================================================
core period                 1.0 ns at SS 0.63 V 100 C, 5% OCV, 30 ps    at placement, ideal clocks, derates and
                            setup uncertainty                           uncertainty applied: +75 ps on paths between
                                                                        group muxes, +30 ps elsewhere
SRAM read                   218 ps clock to output, typical view        registered at the south end of its channel
detector first sample       7 cycles                                    3
realignment                 64 cycles after the last ingest beat        the limit; 15 to 48 measured, section Pipeline
                                                                        latencies
insertion delay, skew       350 ps, 80 ps                               300 ps, 50 ps
SLVT cells                  28% of cells                                below 20%, in the filter's critical stages
hold buffers                10% of cell area                            below 5%, most at the SRAM inputs
static IR drop              3% at 1.25 x the larger of workload and     2.4% at each one's own power
                            shift power
==========================  ==========================================  ================================================

The placement targets cover what the tree adds later. Paths between group muxes branch on the trunk, so they see
up to 50 ps of skew plus 5% OCV on about 250 ps of clock path below the branch on each side, 75 ps in all. Inside a
group the branch is at or below the group mux, and we expect about 20 ps of skew plus 10 ps of OCV, 30 ps in all.
The long ingest and read buses cross between groups, hence their register stage at mid-block. Placed timing is
recorded in runs/ with the worst paths between groups listed apart, and is checked again after the scan stage has
moved flops between groups.

Power and IR drop
=================

The SRAM power for IR is 3.0 mW per fakeram7_2048x39 and 1.0 mW per fakeram_256x64 at one access a cycle, scaled
by the access rate. These are estimates, as is every figure that rests on the macros' typical-only views.

==========================================  ======  ==========  ===================
macros                                      count   rate        mW
==========================================  ======  ==========  ===================
B slot being filled                         3       2/3         6.0 (8.0 catching up)
A slot being filled                         3       2/9         2.0
held pair                                   6       2/9         4.0
timing macros                               2       1/16 or 0   0.1
**total**                                                       **about 12**
==========================================  ======  ==========  ===================

With the logic we expect about 30 mW in the workload and under 8 mW in shift (no SRAM accesses). Static drop is
linear in current, so 3% at 1.25 times a power is 2.4% at that power. At 0.63 V that is 15.1 mV per rail at the
measured power. We hold each map, workload and shift, to 2.4% at its own power, which covers whichever draws more.
The sign-off command checks the functional map against its locked 2.4%. It takes one power figure per macro type,
so it gets the highest per-instance rate in the workload (the B slot being filled, 2.0 mW a macro), which the
workload run reads from the access counters. The workload IR map (make ir-maps-workload) is drawn from the sign-off
command's own node voltages, so it carries that highest rate on every macro of a type; a map with each instance's
own rate is not made. Shift IR is our own script, with the same bump sources.

BIST is not an IR case of the requirements. It runs all 14 macros at one access a cycle, about 38 mW in the macros
alone, so its drop will be larger than the workload's.
