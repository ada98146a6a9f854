=========
Test plan
=========

The RSB is checked at four levels. A Python reference model fixes the arithmetic and the slot rules and writes
the sector vectors. Unit testbenches exercise the units with the most state on their own. The self-checking
top-level testbench, written from the RSB interface and the model and not by the RTL's authors, checks the block
at its ports. The flow scripts and the sign-off command then hold the layout to the targets. This page lists what
each run checks. Results and figures are recorded in runs/ and in the README's targets table.

Reference model
===============

model/rsb_model.py is bit-exact for the A and B packing with the zone offset, parity, timing rows, realignment,
detector beats and the slot manager's accept and refuse rules. It is run by ``python3 -m pytest model/test_model.py``.

==========================  ==================================================================================
tests                       what they hold
==========================  ==================================================================================
phase arithmetic            DR1 cases (phase 0 with drift -1, phase 248 with drift +64), 17-bit range,
                            round half up and saturation, the filter against a direct sum
offset edges                d = +5, -64 and +63 with the zero rule, second-review case 1 (word 21 at d = +63)
word and row layout         parity, partial words, timing rows, coefficient words, port layouts, pass-through
slot manager                allocation, hold, redetect and release rules, BIST start, same-edge ordering,
                            response timing, DR3, abandoned sector
generated cases             every committed case in tests/cases/ matches a fresh run of the generator
==========================  ==================================================================================

``python3 model/gen_cases.py --taps N --out tests/cases`` writes one folder per case, each one sector, with
beats.hex (one ingest beat a line), config.hex (TAPS, offset, staged coefficient words) and expect.hex (the
expected det_data of every beat of an iteration).

==========  =================================================================================
case        content
==========  =================================================================================
pass        pass-through coefficients, d = 0, timing words 0
zero        d = 0, random samples, timing words and coefficients
neg64       d = -64
pos5        d = +5, the DR5 edge
pos63       d = +63 with timing words that change by at least a quarter sample a block
dr1         blocks alternating phase 0 with drift -1 and phase 248 with drift +64
zone_old    first sector of the zone change, old offset and coefficients
zone_new    sector after the commit, new offset and coefficients
==========  =================================================================================

Unit testbenches
================

=====================  ================================  ========================================================
folder                 units                             checks
=====================  ================================  ========================================================
tests/unit/detector    rsb_slot_manager,                 refusals, hold and head load, redetect queueing, release
                       rsb_detector_port                 during an iteration, parity on both paths, BIST start
                                                         refused while held, response timing, no unknown control
                                                         output after reset, against a behavioural store
tests/unit/ring        rsb_ring_node, rsb_regs           frames, forwarding, retry, nack reasons, register access,
                                                         handshake, at three phases of ring_clk against core_clk
tests/unit/realign     rsb_realign, rsb_coeff_bank       aligned words against vectors from the model
=====================  ================================  ========================================================

Each folder has a Makefile with ``test`` and ``lint`` targets (Verilator, two threads).

Top-level bench runs
====================

The testbench (top rsb_tb) reads the cases from tests/cases/ and compares every detector beat with expect.hex. A
run is chosen by a plusarg, and CI runs them through ``signoff run signoff/rsb.toml --only lock,design,bench``.
Every run also checks the port rules that it passes through (one response per accepted command at e + 3, cmd_ready
low for two cycles after an acceptance, det_data stable while det_ready is low, one land_valid per sector, no
sector allocated to a pair that still has two sectors to land, land_pair, det_last and cmd_rsp_error low in reset)
and ends by reading every parity counter, which must be zero unless the run injects errors. The workload also
clears the access counters once traffic has stopped and requires every one to read 0.

=================  ===================================================================================  ===========
run                checks                                                                               covers
=================  ===================================================================================  ===========
test=workload      zero-gap sectors with one pair held and redetected continuously. Prints FIGURE       DR2, DR4,
                   align_cycles, iteration_cycles and first_sample_cycles, and each macro's access      DR12
                   rate read from ACCESS_COUNT over the ring. Every other run that lands a sector
                   prints its own worst align_cycles, so the figure's minimum and maximum span all
                   runs.
test=reset_core    core reset alone in mid-traffic, then an ingest beat, a command and a ring request    resets
                   in the first cycle each may be taken, as the interface's section Resets gives. A
                   write is sent in every ring cycle from the release on. The one taken is served or
                   answered nack 2, and OFFSET_STAGED changes only if it was served.
test=reset_ring    ring reset alone in mid-traffic, core traffic undisturbed, a request sampled at      resets
                   r + 2 while one is pending (nack retry at r + 3), a request in the first ring cycle
                   out of reset. Then a reset of three ring edges, r to s = r + 2, with a frame for
                   another node in every ring cycle: the frame sampled at r + 2 goes out at r + 3,
                   ring_out_valid is low at r + 4 to s + 4, and the frame sampled at s + 4 goes out at
                   s + 5. Then a read of CONTROL whose response is held back by frames for other nodes
                   until the first free slot, at edge r + 1, r + 2 or r + 3 of a three-edge reset. Put
                   out at r + 1 or r + 2, the response is sampled in full one edge later. Due at
                   r + 3, it is lost and the request is never answered.
test=commands      accept and refuse rules, hold and a first beat at one edge, redetect right after      DR2, DR3
                   det_last and right after a hold, pair 0 held with zero-gap sectors into pair 1
                   and a hold of pair 1 right after its land_valid (refused), det_ready back-pressure,
                   illegal op and REFUSED_COUNT, a hold of a pair already held (refused).
test=offsets       cases neg64, zero, pos5 and pos63 over stale data from an earlier sector, every      DR5, SR1
                   position against the model, align_cycles. pos63 is committed while neg64 fills and
                   follows it with no gap, so its coefficients load once neg64 is aligned. At d = -64
                   the last beat writes one B word and flushes another, which delays the next sector's
                   first B word by a cycle inside ingest. Then, after a core reset, at d = +63 a
                   sector cut at 9,212 beats by a first beat 300 cycles later never lands and a hold
                   of its pair is refused. At d = +63, +4, +20, +40 and -37, sectors that pause for
                   300 cycles after the last beat whose B samples reach the record ((36,863 - d) / 4
                   rounded down, beat 9,214 for d below 4) give no land_valid before the edge that
                   takes beat 9,215, holds presented in every cycle are refused before it and accepted
                   from its edge on, and a hold aimed at the edge of land_valid is accepted.
test=zone          zone change in mid-sector with zero-gap sectors. The current sector keeps the old    DR6, SR2
                   set and the next one uses the new set. Staging writes and a commit while the load
                   is pending get nack retry, an offset write after the commit does not reach the next
                   sector, a commit made while ingest is idle loads at once. Then, after a core reset,
                   pair 0 held and redetected while twelve sectors go back to back into pair 1, with a
                   commit about 2,000 cycles into each of the first nine: four of the same set at
                   d = 0, then d = -64 and d = 0 with the same coefficients, then d = +63, -64 and -17
                   with new ones; then three back to back into pair 0 with zone changes while pair 1
                   is held. Every sector lands within 64 cycles of its last beat, and the last of each
                   series is read against the formula.
test=phase         case dr1, position by position.                                                      DR1
test=ring          forwarding, collisions with forwarded frames, a second request while one is          ring
                   pending, nack 3 on unknown and read-only registers, reset values of every register.
test=bist          BIST passes on every macro, each BIST_INJECT bit flags its own macro only, start     DR8, SR3
                   refused during an iteration, start after release runs, both pairs idle and a hold
                   refused after BIST, cmd_ready low from its start to its end, a first beat in the
                   first cycle after it ends.
test=parity        parity_inject on A words, PARITY_COUNT_0 and PARITY_ADDR_0, clear_counters.          parity
                   Back-to-back iterations over the bad words until PARITY_COUNT_0 saturates at
                   0xFFFF, with PARITY_ADDR_0 unchanged.
test=abandon       a first beat inside a sector: the abandoned sector never lands, its pair is idle,    abandon
                   and the next one lands within 64 cycles. An older sector that lands after the newer
                   one in its pair was abandoned leaves that pair idle. Then, each after a core reset
                   and the land_valid of one complete sector, sectors cut short at one beat a cycle (F
                   one beat, T two beats, _ an idle cycle) in the patterns FFF, F_FF, TFF, FF_FF,
                   FF__FF and FFFF, and a complete sector ten cycles later, which lands within 64
                   cycles with its record as the formula gives. Also sectors of 2, 3 and 29 beats 65
                   cycles after two complete ones: the unfinished 29-beat sector gives no land_valid
                   for 8,000 cycles, STATUS shows pair 0 filling and aligning and pair 1 idle, and
                   once its other beats arrive it lands with the formula's record.
=================  ===================================================================================  ===========

The run test=long is not one of the twelve, because it takes minutes. ``make bench-long``, part of ``make ci``,
builds the testbench with Verilator and runs it (tests/long/run.sh), and fails on anything but BENCH PASS. It streams 500 sectors back to
back at one beat a cycle in four parts: alternating with no pair held, all into pair 1 while pair 0 is held and
read again and again, the same with the pairs swapped, and then holding, reading once and releasing the pair of
each next landing. A third of the sectors follow a commit about 2,000 cycles into the sector before, with a random
offset and, for half of them, new coefficients. Every sector must land within 64 cycles of its last beat and never
join a pair that still has two sectors to land, and STATUS read over the ring must match the model. The held
records, and the last sector, are read against the formula. It passes in about five minutes (56 s to build without
C++ optimization, 255 s to run 4.6 million core cycles), with align_cycles at most 46 and 168 commits.

The zone walk and the zone alone run are not among the twelve either. ``make bench-zone-walk``, part of ``make ci``,
puts test=zone_walk and test=zone_alone (tests/zone_walk/zone_walk.svh) into a copy of the testbench, with an ingest
driver that can drive a sector at a pattern of beats, builds it with Verilator and runs eleven runs side by side
(tests/zone_walk/run.sh). It fails unless each ends with BENCH PASS and the zone alone run prints a land latency.

- test=zone_walk: after a core reset one sector goes into pair 0, which is held once it lands. Then 40 sectors go
  back to back into pair 1, and in each but the last, at a random beat, the next sector's offset is staged at random
  from -64 to +63 (the ends included), with a new near-pass-through coefficient set in one of three, and committed.
  Every sector must land within 64 cycles of its last beat, and the last sector is then held and read against the
  formula. A plain seed ingests at one beat a cycle. A mixed seed (+walk_ingest=mixed) gives each sector an ingest
  pattern drawn from one beat a cycle and 19 in 20, 9 in 10, 5 in 6, 4 in 5, 3 in 4 and 2 in 3 beats, and stages
  d = -64 in one sector of four.
- test=zone_alone: after a core reset, one sector for each of 16 offsets from -64 to +63, at one beat a cycle, its
  zone committed 200 cycles before its first beat with ingest idle, and no commit during it. The script prints each
  offset's land latency.

The default runs are seeds 1, 2, 3, 36, 70 and 80, mixed seeds 1, 9, 177 and 219, and the zone alone run. Run
zone_latency (runs/zone_latency.rst) ran seeds 1 to 80 and mixed seeds 1 to 280: the worst land latency measured is
47 cycles at one beat a cycle (seeds 36, 70 and 80, each in a sector at d = -64) and 48 with mixed ingest (seeds 9,
177 and 219, in sectors at d = -64 or -63 at nine beats in ten or three in four). The zone alone figures are in the
RSB specification, section Pipeline latencies. On the RTL of commit 2d38d63, before the realign mends, the zone walk
fails at seeds 1 and 36 and at mixed seed 9: sectors have not landed 64 cycles after their last beat.

Coverage
========

The coverage check of the sign-off command counts the RTL's lines and branches over all twelve runs together and
needs 90% of each. With the exclusions below, the runs reach 99.87% of lines (1,518 of 1,520) and 99.82% of
branches (562 of 563). Two points are excluded in the sign-off configuration, each with its reason:

- rsb_bist, the IDLE state without bist_go. The sequencer's clock gate opens only for reset_q, bist_go,
  bist_running or scan_en, so with scan_en low that arm never gets an edge.
- rsb_realign, the parity check of raw B words (path 2). Ingest writes every reached B word with correct parity,
  realign reads it only after ingest has presented it, and parity_inject marks A words only. Only a macro fault
  would set PARITY_COUNT_2, and the testbench has no way to make one. The detector's B path (path 1) has no branch
  of its own, so it counts as covered, but it is never driven with a bad word either.

One branch stays uncovered: in rsb_realign, the switch count that the queued entry hands to the front when the
front sector finishes. It needs the front sector to finish within four cycles of the queued entry's fill ending.
A queued sector is replaced by the next descriptor about three cycles before ingest switches its fill, and its own
fill ends 9,216 beats after it starts, long after the front sector lands. The queue registers also keep the fields
of an entry that moved to the front, and their count runs when that sector's fill ends, but in every run the
sector finishes well after that. We believe the arm cannot be reached from the ports, but we have not proved it, so
it is left counted.

Flow checks
===========

=====================================  ======================================================================  ========================
check                                  what it holds                                                           status
=====================================  ======================================================================  ========================
make synth-count                       cells by unit at the first synthesis, the TAPS decision (DR11)          flow, recorded in runs/
make place                             placed timing at SS in func, bist, shift and capture, with scan flops   flow, in CI
                                       and clock gates. Targets +75 ps between group muxes, +30 ps elsewhere
                                       (SR5). Fails on an unconstrained endpoint, a constraint that matches
                                       nothing, an illegal macro or an unconnected supply.
scripts/check_floorplan.py             utilization, keep-outs, pin sides, macro orientation (DR9), routing     in CI
                                       layers, chains once they exist
signoff run --early                    constraints and taps on the placed database                             in CI
scripts/clock_report.tcl               insertion delay at most 350 ps and skew at most 80 ps over every        make signoff; misses at
                                       core_clk sink, flops and macro clock pins, at SS and FF (DR9, SR4)      SS, meets FF
                                                                                                               (route_fourth)
shift simulation                       load, capture and unload through every chain with the three staggered   make shift-sim; passes,
                                       clocks on the final netlist; the run that breaks the DR7 protocol must  broken run fails
                                       fail, or the script fails                                               (route_fourth)
scripts/shift_links.tcl                every chain link with its launch and capture group and its hold slack   make shift-links; passes
                                       in shift, one corner a session; fails on a link across groups (make     (route_fourth)
                                       test-shift-links plants one)
BIST on the final netlist              test=bist on the gate-level netlist: the sign-off command's gatesim     make signoff; passes
                                       check runs every bench run on the final netlist. The bist run also      (route_fourth)
                                       plants stuck cells in macros 5 and 13 of the testbench's SRAM models
                                       and expects BIST to flag exactly that macro
four-state simulation                  no control output unknown after reset (tests/fourstate, Icarus); the    in CI
                                       same run without resets fails
SLVT share, hold-buffer area           scripts/cell_shares.tcl: at most 28% of cells, at most 10% of cell      in CI (make
                                       area, hold cells counted by the stage tag hold_stage and, untagged, by  test-cell-shares);
                                       HB master or hold name; tests/flow/test_cell_shares.sh shows it         passes (route_fourth)
                                       failing on SLVT, on tagged cells under another prefix and on untagged
                                       cells
paths between group clocks             scripts/group_slack.tcl: +75 ps at placement (SR5); fails on the        run on placement,
                                       first placement                                                         not in CI
scan groups                            a third of the flops per group within 5%, eight chains each             make scan-chains; passes
shift IR                               scripts/ir_shift.tcl: static drop at 1.25 times the shift power, at     make ir-shift; passes
                                       most 3%                                                                 (route_fourth)
IR maps                                workload and shift (DR12), scripts/ir_map.py                            make ir-maps-shift,
                                                                                                               make ir-maps-workload
hand-off views                         scripts/check_views.py: ports equal across LEF, Liberty and netlist,    make views; passes
                                       every mode and corner present, chain description equal to the           (route_fourth); failing
                                       netlist's chains; tests/flow/test_check_views.py plants 12 faults       cases in CI
macro grid                             scripts/macro_grid.tcl: supply vias over each macro by cut layer and    make macro-grid (report)
                                       the M8 rows that join it (TR6)
=====================================  ======================================================================  ========================

Each of our scripts is shown to fail once on a bad input before it is relied on.

Not yet covered
===============

- None of the checks after placement runs in CI: they need the routed database (about 80 minutes to build and 70
  to sign off on 8 to 12 threads), and make signoff runs them outside CI.
- Ingest and the detector port have no placement region (GPL-0301 stops the global placer); only the bank-port
  registers are held at the channel mouths.
- The placement targets of SR5 are checked again only after the scan stage has moved flops between groups.
- BIST is not an IR case of the requirements, and its drop is not mapped.
- Parity errors on the B paths (PARITY_COUNT_1 and PARITY_COUNT_2) are never produced, because only a macro fault
  could make them.
- SRAM timing and power rest on typical-only views, so those figures are estimates.
