Run zone_latency: land latency of the RTL with a zone change in every sector, and of a sector alone
===================================================================================================

What was run
------------

The RTL of commit 6ad7700 (unchanged since) with the testbench of commit 2e4c186 and tests/zone_walk as committed
with this record, in Verilator on this machine, at 14 runs at a time (each run is one thread)::

    JOBS=14 BUILD=<folder> tests/zone_walk/run.sh $(seq 1 80) $(seq -f mixed:%g 1 280) alone

That is the zone walk at one beat a cycle for seeds 1 to 80, the zone walk with mixed ingest for seeds 1 to 280 and
the zone alone run: 361 runs, 14,776 landings, every one checked against the interface's limit of 64 cycles by the
testbench model. The test plan, section on the zone walk, describes the tests. After this run only the script's
message for an alone run without a landing changed (the empty table line is no longer printed); no run's stimulus
or check changed. All 361 runs end with BENCH PASS (the script's last line: "BENCH PASS for 361 runs; worst
align_cycles 48"). Each zone walk run takes about 21 s; building the bench takes 55 s.

Worst land latency of each run
------------------------------

=====================  ===  ===  ===  ===  ===  ===  ===  ===  =====
worst align_cycles     40   42   43   44   45   46   47   48   runs
=====================  ===  ===  ===  ===  ===  ===  ===  ===  =====
seeds 1 to 80          1    9    12   14   22   19   3    0    80
mixed seeds 1 to 280   0    0    4    86   76   99   12   3    280
=====================  ===  ===  ===  ===  ===  ===  ===  ===  =====

At one beat a cycle the worst, 47, is at seeds 36, 70 and 80, each in a sector at d = -64. With mixed ingest it is
48, at mixed seeds 9, 177 and 219:

===========  ======  =====  ===============  =============================================  =======================
mixed seed   sector  d      ingest           zone change during the sector                  sector before it
===========  ======  =====  ===============  =============================================  =======================
9            walk26  -64    9 beats in 10    walk27's offset 8 and a new set, staged from   d = -7, 4 beats in 5
                                             beat 5318, committed at beat 7190
177          walk22  -63    9 beats in 10    walk23's offset 45, staged from beat 1307,     d = -64, 3 beats in 4
                                             committed at beat 1452
219          walk8   -64    3 beats in 4     walk9's offset -4 and a new set, staged from   d = 20, 3 beats in 4
                                             beat 2703, committed at beat 4263
===========  ======  =====  ===============  =============================================  =======================

In each of the three, pair 0 is held and the sector's own zone change was committed during the sector before it.
The 12 mixed seeds at 47 are 6, 29, 43, 123, 151, 156, 166, 173, 196, 209, 239 and 251. The fewest cycles of any
landing is 15, in mixed runs only (1,296 landings); at one beat a cycle it is 16.

A sector alone
--------------

The zone alone run, one beat a cycle, each sector's zone committed 200 cycles before its first beat with ingest
idle, no commit during it:

======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
d       -64  -63  -48  -32  -16  -1   0    1    3    4    8    20   36   40   48   63
cycles  42   42   39   36   34   30   30   26   26   25   24   21   17   16   16   16
======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The same run on the RTL of commit 2d38d63 gives 41, 41, 38, 35, 33, 30, 30, 26, 26, 25, 24, 21, 18, 17, 19 and 16.

Checks on bad inputs
--------------------

- The RTL of commit 2d38d63, before the realign mends, with the same tests (``run.sh 1 36 mixed:9 alone``): seeds 1
  and 36 fail from walk2 on ("sector walk2 has not landed 64 cycles after its last beat", and so on for every later
  sector); mixed seed 9 fails at walk8 (worst 72 cycles); the alone run passes, since no sector there exceeds the
  limit. The script exits 1.
- The zone alone test with its landing report switched off (a copy of the test with report_lands left at 0): the
  run ends with BENCH PASS, but the script fails with "run alone printed no landing of an alone_d sector".
- An unknown run name (``run.sh mixed:x``) stops the script with exit status 2 before the build.

Not done
--------

No bound below 64 is derived or proven: the figures are measured on these stimuli only. The runs are of the RTL;
no gate-level netlist was simulated with these tests. Ingest patterns are whole-sector repeating patterns from the
first beat; other ingest shapes (bursts, long pauses within a sector) are not part of the mixed draw.

Default runs
------------

``make bench-zone-walk`` runs seeds 1, 2, 3, 36, 70 and 80, mixed seeds 1, 9, 177 and 219 and the alone run; on
this machine it took 55 s to build and 1 min 21 s to run. Excerpt of its output::

    zone_walk: run 36: zone walk: 40 sectors, 19 new sets, worst align_cycles 47; exit 0, BENCH PASS
    zone_walk: run mixed:9: zone walk: 40 sectors, 13 new sets, worst align_cycles 48; exit 0, BENCH PASS
    zone_walk: run alone: zone alone: 16 sectors, worst align_cycles 42; exit 0, BENCH PASS
    zone_walk: runs by worst align_cycles: 1 at 42, 1 at 43, 1 at 44, 2 at 45, 3 at 47, 3 at 48
    zone_walk: BENCH PASS for 11 runs; worst align_cycles 48
