=============
RSB interface
=============

This is what the RSB shows at its ports and registers, and the outcome wherever two requests can meet. The
organization behind it is in the RSB specification. Core ports are sampled at the rising edge of core_clk and ring
ports at the rising edge of ring_clk. A transfer is accepted at edge e when valid and ready are both sampled high
at e. Cycle counts count edges. Every output but scan_out is driven from a register.

Ports
=====

===============  ===  =====  ======  ====================================================================
port             dir  width  side    meaning
===============  ===  =====  ======  ====================================================================
core_clk         in   1      west    1.0 GHz
core_rst_n       in   1      west    active low, asynchronous, synchronized inside
ing_valid        in   1      west    beat present (no ready)
ing_first        in   1      west    first beat of a sector
ing_a            in   24     west    reader A, sample 4n + k in [6k+5:6k]
ing_b            in   24     west    reader B, same layout
ing_timing       in   16     west    {drift[7:0] signed, phase[7:0]}, taken on beats with n mod 32 = 0
det_valid        out  1      east    beat present
det_ready        in   1      east    detector takes the beat
det_data         out  48     east    [12k+5:12k] = A[4n+k], [12k+11:12k+6] = aligned B[4n+k], k = 0..3
det_last         out  1      east    with beat 9,215 of an iteration
cmd_valid        in   1      east    command present
cmd_ready        out  1      east    command can be accepted
cmd_op           in   2      east    0 hold, 1 redetect, 2 release, 3 illegal (always refused)
cmd_pair         in   1      east    pair the command applies to
cmd_rsp_valid    out  1      east    one pulse per accepted command
cmd_rsp_error    out  1      east    with cmd_rsp_valid, 1 = refused
land_valid       out  1      east    one pulse per sector whose realignment completed
land_pair        out  1      east    pair of that sector
ring_clk         in   1      north   100 MHz, asynchronous to core_clk
ring_rst_n       in   1      north   active low, asynchronous, synchronized inside
ring_in_valid    in   1      north   frame present
ring_in_frame    in   48     north   {op[1:0], node[5:0], register[7:0], data[31:0]}
ring_out_valid   out  1      north   frame present
ring_out_frame   out  48     north   same layout
ring_node_id     in   6      north   static strap, this node's address
scan_clk_0..2    in   1      south   shift clocks, scan_clk_0 also the capture clock
scan_en          in   1      south   shift enable
test_mode        in   1      south   1 in shift and capture
scan_in          in   24     south   chain inputs, gated by test_mode
scan_out         out  24     south   chain outputs, 0 while test_mode = 0
===============  ===  =====  ======  ====================================================================

det_data and ring_out_frame carry no meaning while their valid is low. Port timing is set against the mean clock
arrival at the registers for the core ports and against the clock pin for the ring and scan ports.

========================  ===================  ===============  ===================================
ports                     clock                delay each way   modes
========================  ===================  ===============  ===================================
ing_*                     core_clk             0.4 ns in        func, bist
ing_*                     scan_clk_0           0.4 ns in        shift, capture
det_*, cmd_*, land_*      core_clk             0.5 ns           func, bist
det_*, cmd_*, land_*      scan_clk_2           0.5 ns           shift
det_*, cmd_*, land_*      scan_clk_0           0.5 ns           capture
ring_*                    ring_clk             4.5 ns           func, bist
ring_*                    scan_clk_1           2.0 ns           shift
ring_*                    scan_clk_0           4.5 ns           capture
scan_in, scan_out         group's shift clock  2.0 ns           shift
scan_en, test_mode        scan_clk_0           2.0 ns in        shift
scan_*, test_mode         scan_clk_0           2.0 ns           capture
========================  ===================  ===============  ===================================

Ingest
======

A sector is exactly 9,216 taken beats. Beat n carries samples 4n to 4n + 3 of each reader. On beats with
n mod 32 = 0 the timing word b = n / 32 is taken. It applies to positions 128b to 128b + 127 of both records.
Beats may be separated by any number of cycles, and so may sectors.

- A beat with ing_first starts a sector. The sector is allocated a pair (see Commands) and takes the committed
  zone offset and coefficient generation at that beat.
- A beat with ing_first inside a sector abandons the current sector and starts a new one. The abandoned sector
  never lands, and its pair does not count as landed again until a later sector allocated to it lands.
- Beats without ing_first outside a sector are dropped.
- While CONTROL.ingest_enable = 0, beats are dropped and not counted, and a sector in progress continues with the
  next beats taken, so firmware changes ingest_enable only between sectors.
- While BIST runs, beats are dropped. After BIST and after a core reset, beats are dropped until one with ing_first.
- Reader B sample i goes to position i + d. The filter takes positions that no B sample reaches as 0.

Detector port
=============

The port delivers the held pair's record as 9,216 beats per iteration. Beat n carries positions 4n to 4n + 3, A
in the low half of each 12-bit field and aligned B in the high half. det_last is high with beat 9,215.
det_valid does not drop and det_data does not change while det_ready is low. det_valid stays high from beat 0 until
det_last is taken.

=========================  ===============================================================================
figure                     rule
=========================  ===============================================================================
first_sample_cycles        edge at which det_valid is first sampled high, less the edge that accepted the
                           redetect, for a redetect accepted while no iteration runs. At most 7.
iteration_cycles           edge that takes det_last, less the edge that takes beat 0, plus 1. Equal to
                           9,216 while det_ready is high.
queued redetect            beat 0 of the next iteration is offered in the cycle after det_last is taken
=========================  ===============================================================================

An iteration runs from the acceptance of the redetect that starts it until det_last is taken. Every A and B
word read is checked for parity. A bad word is still delivered, and counts in PARITY_COUNT_0 (A) or
PARITY_COUNT_1 (B) once each time it is read. A hold reads the first 9 words, and each iteration reads 6,144
words, from word 9 round to word 8.

Commands
========

Pair states
-----------

=========  ======================================================================================
state      meaning
=========  ======================================================================================
filling    a sector is being written into the pair
aligning   a sector allocated to the pair has neither landed nor been abandoned
landed     not aligning, and the latest sector allocated to the pair since reset or BIST has landed
idle       neither aligning nor landed
held       the detector owns the pair (at most one pair)
=========  ======================================================================================

A pair can be filling and aligning at once, when realign finishes sector k while sector k + 1 fills the pair.
After a reset or BIST both pairs are idle and not held. STATUS shows the states.

A sector is allocated to the pair that did not receive the previous sector, unless that pair is held, and then
to the same pair as the previous one. After a reset or BIST the previous pair counts as 1, so the first
sector goes to pair 0.

Accept and refuse
-----------------

==========  =====================================================================================================
command     accepted (cmd_rsp_error = 0) only if
==========  =====================================================================================================
hold p      p is landed, p is not filling, and neither pair is held
redetect p  p is held and no redetect is queued. It starts an iteration if none runs, and is queued otherwise.
release p   p is held, and no iteration runs or is queued
illegal     never (cmd_op = 3)
==========  =====================================================================================================

A refused command changes no state, answers cmd_rsp_error = 1 and increments REFUSED_COUNT. After a hold the port
loads the head of the record, so the first redetect can meet the first-sample figure.

Handshake
---------

- A command accepted at edge e is answered by one pulse on cmd_rsp_valid, sampled high at edge e + 3, with
  cmd_rsp_error. No other pulse appears.
- cmd_ready is low in the two cycles after an acceptance (it is sampled low at e + 1 and e + 2), so the next
  command is accepted at e + 3 at the earliest. It is also low during a core reset, while the head of a newly held
  record is loaded (after a hold accepted at edge e it is sampled high again at e + 21 at the latest), for one cycle
  when a COMMAND write with bist_start reaches the core, even if the start is refused, and while BIST runs.
- land_valid pulses once, with land_pair, for every sector whose realignment completes, within 64 cycles of the
  edge that took its last beat (align_cycles). A sector that is abandoned, or cut short by BIST or a core reset,
  never lands.

Ring
====

=====  ======================================  ==============================================================
op     frame                                   data
=====  ======================================  ==============================================================
0      read request                            ignored
1      write request                           write data
2      ack response                            read data, or 0 for a write
3      nack response                           [1:0] reason: 1 retry, 2 core in reset, 3 unknown register or
                                               illegal access. Bits [31:2] are 0.
=====  ======================================  ==============================================================

A response carries node = ring_node_id and the register of its request. The node handles frames as follows:

- A frame sampled at edge e that is not a request (op 0 or 1) for this node goes out unchanged in the cycle
  after e.
- A request for this node goes out in its place as an empty slot (ring_out_valid = 0) when the node takes it, as
  nack retry when the node is busy (a request pending in the core, or its response not yet sent), and as nack 2
  while the node sees the core in reset.
- Outside a reset, the response of a taken request is ready at most 8 ring cycles after the edge that took it (11
  for the first request after a ring reset) and goes out in the first cycle after that in which no frame arrives,
  since forwarded frames go first.

The node passes a taken request to the core by a four-phase handshake through two-flop synchronizers. Request
data are held stable while the request is up, and response data while the acknowledge is up. Firmware sends a
request to this node only after the response of the previous one, or takes retry as the answer.

Registers
=========

Registers are 32 bits wide. A read of an unknown register, or a write to an unknown or read-only one, is answered
with nack 3. A read of a write-only register returns 0. Bits not listed read as 0 and are ignored on writes.

===========  ==================  ======  ===================================================================  ============
register     name                access  fields                                                               reset
===========  ==================  ======  ===================================================================  ============
0x00         ID                  RO      {8'h52, 8'h53, 8'h42, TAPS[7:0]}                                     0x52534206
0x01         CONTROL             RW      [0] ingest_enable, [1] parity_inject                                 0x1
0x02         COMMAND             WO      [0] commit, [1] bist_start, [2] clear_counters, self-clearing        0
0x03         STATUS              RO      see below                                                            0
0x04         OFFSET_STAGED       RW      [6:0] zone offset, -64 to +63, read back sign-extended               0
0x05         OFFSET_COMMITTED    RO      same format                                                          0
0x06         BIST_FAIL           RO      [13:0] one bit per macro index m                                     0
0x07         BIST_INJECT         RW      [13:0] macros whose BIST write data are corrupted                    0
0x08         REFUSED_COUNT       RO      [15:0] refused commands, saturating                                  0
0x09-0x0B    PARITY_COUNT_0..2   RO      [15:0] parity errors, saturating                                     0
0x0C-0x0E    PARITY_ADDR_0..2    RO      [31] valid, [16] pair, [12:0] word index of the first error          0
0x20-0x2D    ACCESS_COUNT_0..13  RO      [23:0] cycles with macro m's chip enable high, saturating            0
0x40+m       COEFF_STAGED_m      RW      m = 0 .. 4*TAPS-1, four taps a word                                  pass-through
===========  ==================  ======  ===================================================================  ============

The ID reset value is for TAPS = 6, the value set from the first synthesis. Parity paths are 0 for detector reads of A, 1 for detector reads of B and 2
for realign's reads of raw B words that ingest wrote in the sector. Macro index m is 3 x slot + bank for the
sample macros, 12 for pair 0's timing macro and 13 for pair 1's.

=======  ====================================================================================
STATUS   field
=======  ====================================================================================
[0]      coeff_load_pending, a committed coefficient set is not yet in the active bank
[1]      bist_running
[2]      bist_done, set at the end of a run and cleared by the next start
[3]      bist_refused, the latest start request was refused
[4]      bist_pass, valid while bist_done is set
[8]      pair 0 filling
[10:9]   pair 0 align state, 0 idle, 1 aligning, 2 landed
[11]     pair 0 held
[15:12]  pair 1, as bits [11:8]
[16]     an iteration runs
[17]     a redetect is queued
=======  ====================================================================================

STATUS is read through the synchronizers, so it shows the state of a few core cycles before the response.

Control and command fields:

- parity_inject inverts parity bit 36 of every A word that ingest writes while it is set, so detector path 0
  counts errors when that record is read. BIST writes are not affected.
- clear_counters clears REFUSED_COUNT, the parity counts and addresses, and the access counts. Once the head of a
  held record is loaded, no macro is accessed while no sector is filling or being aligned, no iteration runs and
  BIST is idle, so a clear made then leaves every access count at 0.
- The bits of one COMMAND write act together. A refused bist_start does not stop a commit or clear_counters of the
  same write. A write with commit set while coeff_load_pending = 1 is answered with nack retry and none of its bits
  act.

Coefficients
------------

Tap k of phase set phi has index i = phi x TAPS + k. COEFF_STAGED_m holds indices 4m to 4m + 3, index 4m + j as a
signed byte in bits [8j+7:8j]. At reset both banks hold the pass-through set, c[phi][TAPS/2 - 1] = 64 and every
other tap 0, so y = x at phase 0 and drift 0.

The commit does two things at once. It copies OFFSET_STAGED to OFFSET_COMMITTED, and it marks the staged
coefficients for loading (coeff_load_pending = 1). The staged set is copied to the active bank in the first cycle in
which no sector that took the old generation is filling, queued or being aligned. Then coeff_load_pending clears.
Every sector whose first beat is taken after the commit uses the new offset and set, and every earlier sector the
old ones. While coeff_load_pending = 1, writes to COEFF_STAGED_m and commits are answered with nack retry, and
writes to OFFSET_STAGED are accepted. A commit made while no sector of the old generation is in the block is
loaded within 16 core cycles, so a STATUS read sent after its response shows coeff_load_pending = 0.

BIST
----

The write with COMMAND.bist_start is acknowledged, but the start is refused (bist_refused = 1, no run) while a pair
is held, a command response is owed, an iteration runs, or BIST runs. Otherwise the run:

- abandons the sectors being filled or aligned, sets both pairs idle and keeps cmd_ready low until it ends,
- runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) on all 14 macros in parallel at core
  speed, in 20,480 cycles,
- inverts write data bit 0 of every macro marked in BIST_INJECT on the elements that write ones, so that macro's
  comparator flags it,
- sets BIST_FAIL, bist_pass and bist_done at the end.

cmd_ready is sampled low at 20,494 consecutive edges for a run, and each 256x64 macro takes 2,560 accesses in it
(ten for each of its 256 addresses). The end of a run is seen at the ports as cmd_ready rising. Once cmd_ready is
sampled low after an accepted start, it stays low until the run ends, so a command presented in between waits for
the end. A beat with ing_first sampled at the first edge at which cmd_ready is sampled high again, or later, starts
a sector. The outcome for one
sampled at the edge before is free. Every record is lost, so a hold is refused until a new sector lands.

Where requests meet
===================

A command accepted at edge e is decided in the next cycle on the state that edge e left. A first beat sampled at
edge e is allocated in that same cycle, after the command.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - hold p and a first beat, same edge
     - The hold is decided first on the state before the new sector. If it is accepted, allocation sees p held and
       the sector goes to the other pair.
   * - release p and a first beat, same edge
     - The release is decided first. If it is accepted, allocation may choose p, and its record is overwritten.
   * - hold p and p landing
     - A hold accepted at the edge at which land_valid for p is sampled high, or later, sees p landed. At the edge
       before, the outcome is free.
   * - redetect or release and det_last
     - A redetect accepted before the edge that takes det_last is queued and continues with no bubble. A release
       accepted then is refused. At the edge that takes det_last the outcome of either is free. Later the
       iteration has ended.
   * - BIST start and an accepted command, same cycle
     - The command is decided first. Its response is then owed, so the start is refused.
   * - BIST start and ingest
     - The sector in progress is abandoned and never lands.
   * - ingest write and realign on one macro
     - They do not meet. Realign avoids the bank that ingest writes in the next cycle and does not read and write
       one bank in one cycle. The bank port's priority (BIST, ingest, realign write, realign read, detector) is a
       guard, and the testbench compares every aligned word with the model.
   * - detector reads and ingest or realign
     - They do not meet. The detector reads only the held pair, which is never allocated a sector.
   * - ring write and commit
     - Ring requests reach the core one at a time, so they never meet in one cycle. A staging write whose ack left
       before the commit was sent is part of the committed set. A later coefficient write gets nack retry until
       the load is done. A later offset write only changes OFFSET_STAGED.
   * - commit and a first beat
     - A sector whose first beat is sampled after the commit's ack response leaves the node uses the new offset
       and set. One sampled before the commit request reaches the node uses the old ones. In between the order is
       free, and the sector gets one complete set.
   * - second ring request for this node while one is pending
     - Answered in place with nack retry. The pending request is not disturbed.
   * - response and an arriving frame
     - The arriving frame is forwarded first and the response waits for the next cycle with no frame.

Resets
======

Each domain's reset is synchronized by two flops and registered once more in every unit. Let r and s be the first
and last edges of the domain's clock at which its reset pin is sampled low. The clock must run during the reset.
Registers updated at edges r + 3 to s + 3 take their reset values, and the first normal edge is s + 4.

Core reset alone
----------------

==================  ======================================================  ==============================================
port                during the reset                                        first cycles after it
==================  ======================================================  ==============================================
ing_*               beats sampled at edges r + 3 to s + 3 are dropped.      a beat with ing_first sampled at s + 4 starts
                    The sector in progress never lands.                     a sector in pair 0
det_valid           sampled low at edges r + 3 to s + 4. The iteration is   low until a hold and a redetect
                    abandoned.
cmd_ready           sampled low at edges r + 3 to s + 4                     sampled high at s + 5 (first acceptance)
cmd_rsp_valid       sampled low at edges r + 3 to s + 4. Commands           low until a command is accepted
                    accepted at edges r to r + 2 get no response.
land_valid          sampled low at edges r + 3 to s + 4                     low until a sector lands
ring_*              frames forwarded as usual. Requests for this node get   served normally
                    nack 2 in place, and a pending request gets nack 2 or
                    its own response.
==================  ======================================================  ==============================================

det_last, det_data, cmd_rsp_error and land_pair carry meaning only with their valid. Even so, land_pair, det_last
and cmd_rsp_error are sampled 0 at edges r + 4 to s + 4. After the reset every core register and pair state is at
its reset value. The ring node sees the core's reset through a two-flop synchronizer, about two to three ring
cycles after core edge r + 1 and after core edge s + 1. A request arriving in either window gets nack 2 or is
served, and the order is free.

Ring reset alone
----------------

==================  ======================================================  ==============================================
port                during the reset                                        first cycles after it
==================  ======================================================  ==============================================
ring_out_*          ring_out_valid sampled low at edges r + 4 to s + 4.     a frame sampled at s + 4 is forwarded in the
                    Frames sampled at edges r + 3 to s + 3 are dropped.     next cycle
ring_in_*           a pending request is abandoned without a response.      a request for this node sampled at s + 4 is
                    A write may or may not have taken effect.               taken. The node raises it to the core after
                                                                            four ring cycles and once the core's
                                                                            acknowledge is low, so it is answered late.
core ports          not affected                                            not affected
==================  ======================================================  ==============================================

Test ports
==========

Chain c (0 to 23) runs from scan_in[c] to scan_out[c], belongs to scan group c / 8 and shifts on scan_clk_(c / 8).
In capture every group runs on scan_clk_0. scan_en changes only while all three shift clocks are stopped low, as
the specification's section Clocks, scan and clock gating gives in full. In the functional modes test_mode = 0,
scan_en = 0 and scan_out = 0. The chain and group description lists the flops of each chain.
