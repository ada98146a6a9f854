Runs
====

Each row is a run that decided something. Slack is at SS with ideal clocks before the clock tree, in picoseconds.
The commit is that of the RTL; cell area is after synthesis for synthesis runs and after placement otherwise.

=====================  ===========  ==============  ==========  ===================  =================  ==========  ==========  ===============  ================
run                    commit       stage reached   TAPS        func WNS / TNS       bist WNS / TNS     hold WNS    overflow    DRC              cell area (um2)
=====================  ===========  ==============  ==========  ===================  =================  ==========  ==========  ===============  ================
synth_taps (TAPS 8)    854d284      synthesis       8           n/a                  n/a                n/a         n/a         n/a              8,092
synth_taps (TAPS 6)    854d284      synthesis       6           n/a                  n/a                n/a         n/a         n/a              6,891
place_trial            e90e1a0      placement       6           -25.4 / -53.0        -0.3 / -0.3        +22.9       not routed  not routed       8,026
place_second           2d38d63      placement       6           +6.4 / 0             +6.4 / 0           +23.1       not routed  not routed       8,110
route_trial            e90e1a0      routed, GDS     6           -14.1 / -24.7 (SS)   = func             -23.8 (FF)  0           0 (router)       9,262
route_second           2d38d63      routed, GDS     6           -16.9 / -72.0 (SS)   -16.9 / -57.9      -37.7 (FF)  0           0 (router)       9,675
route_third            2d38d63      routed, GDS     6           -3.0 / -3.0 (SS)     = func             -5.0 (FF)   0           0 (sign-off)     9,572
route_fourth           2d38d63      routed, GDS     6           +4.3 / 0 (SS)        = func             +1.1 (FF)   0           0 (sign-off)     8,710
route_fifth            2d38d63      ECO round 1     6           -61.1 / -394.9 (SS)  = func             -56.7 (FF)  0           189 (ECO 1)      not counted
release run            2d38d63      routed, GDS     6           +18.8 / 0 (SS)       = func             +3.4 (FF)   0           0 (sign-off)     8,797
route_sixth            2d38d63      routed          6           +5.0 / 0 (SS, est.)  = func             +5.0 (FF)   0           0 (router)       not counted
release_second          2d38d63      routed, GDS     6           +5.4 / 0 (SS)        = func             +3.5 (FF)   0           0 (router)       not counted
release_1_0            2d38d63      routed, GDS     6           +5.4 / 0 (SS)        +9.4 / 0           +2.5 (FF)   0           0 (sign-off)     8,818
clock_fourth           2d38d63      ECO check 2     6           +12.6 / 0 (SS)       +12.6 / 0          +0.0 (FF)   0           0 (sign-off)     8,786
clean_fourth           2d38d63      routed, GDS     6           +14.9 / 0 (SS)       +14.9 / 0          +1.7 (FF)   0           0 (sign-off)     8,843
mended_signoff         6ad7700      routed, GDS     6           +17.9 / 0 (SS)       +17.9 / 0          +0.5 (FF)   0           0 (sign-off)     8,998
se_delay               6ad7700      routed, GDS     6           +11.5 / 0 (SS)       +11.5 / 0          +4.0 (FF)   0           0 (sign-off)     8,895
release_1_1            6ad7700      routed, GDS     6           +11.5 / 0 (SS)       +11.5 / 0          +4.0 (FF)   0           0 (sign-off)     8,895
=====================  ===========  ==============  ==========  ===================  =================  ==========  ==========  ===============  ================

Routed rows give sign-off's slack after the ECO stage where a whole sign-off run exists (route_third), else the
flow's. Whole sign-off runs: signoff_route_second (SIGNOFF FAIL on route_second) and signoff_route_third (SIGNOFF
FAIL on route_third) and signoff_route_fourth (SIGNOFF FAIL on route_fourth, on pending rows that no longer fail and
the open slew items; the pending list now holds only what still fails). route_fourth's cell area is sign-off's.
route_fifth's slack is the sign-off check before its first ECO round, at which it was stopped. The release run
(runs/release_run.rst, make signoff from a clean checkout, flow scripts of commit f6f2665) has a whole sign-off run
of its own: SIGNOFF OPEN, 26 passed, electrical open; its cell area is sign-off's. route_sixth (runs/route_sixth.rst)
is the scan_en leaf trial, judged on its routed database by the sign-off command's electrical check; its slack is the
second func session's placement estimate.
release_second (runs/release_second.rst, commit 465c876) read SIGNOFF FAIL on one open net; its slack is
sign-off's. release_1_0 (runs/release_1_0.rst, commit d7b18d6) is the release: SIGNOFF PASS, 28 checks.
clock_fourth (runs/clock_fourth.rst) is the fourth clock design; its slack is sign-off's ECO check 2 after one ECO
round (before it: -51.2 / -98.6 func, -6.8 / -30.0 bist, -60.2 hold at capture FF), its cell area scripts/cell_shares.tcl's
on that check's database; its first ECO routing step had stopped on a router exception, and the fixed step routed
round 1 by a local reroute.
clean_fourth (runs/clean_fourth.rst, a clean checkout of commit 35edb28 with the flow scripts of b3bd954) reads
SIGNOFF PASS with every own check passing; its slack is sign-off's and its cell area scripts/cell_shares.tcl's.
realign_mend (runs/realign_mend.rst) records the RTL mends of commits 8757984, 3b6a4da and 6ad7700, the bench that
tests them and the first layout of the mended RTL.
mended_signoff (runs/mended_signoff.rst) is realign_mend's second build carried through the ECO and `make signoff`
in the development build folder: SIGNOFF PASS with every own check passing; its slack is sign-off's and its cell
area scripts/cell_shares.tcl's.
se_delay (runs/mended_signoff.rst, Run se_delay) is the build of commit 1839ef2 with the bench of commit 2e4c186:
SIGNOFF PASS with every own check passing.
release_1_1 (runs/release_1_1.rst) is release 1.1: `make signoff` of commit 0a37da5 from a clean checkout, SIGNOFF
PASS with every own check passing; its final DEF and netlist are byte for byte those of se_delay.
zone_latency (runs/zone_latency.rst) has no row: it is a simulation of the RTL of commit 6ad7700 alone, which
measures the land latency over 361 runs of the zone walk and the zone alone test (worst 48 cycles, against the
limit of 64).
