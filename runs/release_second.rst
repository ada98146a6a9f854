Second release run: make signoff from a clean checkout of commit 465c876
=========================================================================

``make NUM_CORES=8 -k signoff SIGNOFF_FLAGS=--record`` was started at 07:29 UTC on 2026-12-23 on a fresh clone of
commit 465c876 (the scan_en leaves of runs/route_sixth.rst) with an empty build folder, from the frozen RTL of
commit 2d38d63. The flow ran unbroken: one ECO round (check 1: 10 slack items; round 1: slew session 37 buffers,
105 threshold swaps and 3 hold cells in func, 57 hold cells in capture, 24 scan_out port buffers; incremental
route of 222 nets, 0 violations, no fallback), check 2 with no miss, rounds 2 and 3 skipped. The sign-off run
started at about 08:49 UTC. At 09:27 the make process was stopped by mistake, together with another run's make
that was being stopped; the sign-off command, already running, went on to its verdict (10:04 UTC), but the steps
that make would have run after it (workload IR maps, own checks) did not run. This run's --record went to its clone
only; runs/signoff.csv is not from it.

Verdict: **SIGNOFF FAIL**, 24 passed; failed: routing, lvs, parasitics; open: electrical. The three failures are one
open net, u_coeff_bank.g_word[2].staged_enable: the ECO slew session's repair_design resized its driver _102449_
from AO21x1 to AO21x2 in place, and the ECO's net snapshot, which held pins and locations only, did not send the net
to routing (fixed in commit d7b18d6, design review row TR11). Electrical was open on 29 pins at SS (26 TT, 31 FF), no
SE pin among them: 15 clock-gate ENA pins of realign's gate pipe on net15717 (51 loads) and 14 B1 pins on net11682
(32 loads), which repair_design left (fixed by the load split in the slew session, commit 9ec0c6d). Slack 72 of 72,
clocks 32 of 32, ir, drc and the rest passed.

Verdict lines as printed (item text cut at 230 characters)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  design       14 of 14 items passed, 68 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 295 s
    PASS  bench        16 of 16 items passed, 332 s
    PASS  coverage     5 of 5 items passed, 539 s
    PASS  grid         7 of 7 items passed, 973 s
    PASS  gatesim      24 of 24 items passed, 1080 s
    PASS  mutants      2 of 2 items passed, 1122 s
    FAIL  lvs          6 of 7 items passed, 1478 s
            fail opens: 1 of 61345 nets open: u_coeff_bank.g_word[2].staged_enable (_102449_/Y on M1 at 167.250 75.906 um does not reach u_coeff_bank.g_word[2].u_gate_staged.u_icg_part215/ENA)
    PASS  placement    4 of 4 items passed, 2358 s
    PASS  drc          3 of 3 items passed, 2434 s
    PASS  macros       11 of 11 items passed, 2526 s
    PASS  rtl          6 of 6 items passed, 2811 s
    FAIL  parasitics   0 of 3 items passed, 2934 s
            fail SS: 1 of 61343 loaded nets have no or partial parasitics (unrouted or open?): u_coeff_bank.g_word\[2\].staged_enable
            fail TT: 1 of 61343 loaded nets have no or partial parasitics (unrouted or open?): u_coeff_bank.g_word\[2\].staged_enable
            fail FF: 1 of 61343 loaded nets have no or partial parasitics (unrouted or open?): u_coeff_bank.g_word\[2\].staged_enable
    OPEN  electrical   13 of 25 items passed, 2935 s
            fail slew/func/SS: 29 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/ENA 0.3599 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/ENA 0.3594 ns (at most 0.32) [open: 147 pins over at SS (148 at
            fail slew/func/TT: 26 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/ENA 0.3589 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/ENA 0.3584 ns (at most 0.32) [open: 147 pins over at SS (148 at
            fail slew/func/FF: 31 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/ENA 0.3668 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/ENA 0.3663 ns (at most 0.32) [open: 147 pins over at SS (148 at
            fail slew/bist/SS: 29 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/ENA 0.3599 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/ENA 0.3594 ns (at most 0.32) [open: 147 pins over at SS (148 at
            fail slew/bist/TT: 26 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/ENA 0.3589 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/ENA 0.3584 ns (at most 0.32) [open: 147 pins over at SS (148 at
            fail slew/bist/FF: 31 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/ENA 0.3668 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/ENA 0.3663 ns (at most 0.32) [open: 147 pins over at SS (148 at
            fail slew/shift/SS: 29 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/ENA 0.3599 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/ENA 0.3594 ns (at most 0.32) [open: 147 pins over at SS (148 a
            fail slew/shift/TT: 26 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/ENA 0.3589 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/ENA 0.3584 ns (at most 0.32) [open: 147 pins over at SS (148 a
            fail slew/shift/FF: 31 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/ENA 0.3668 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/ENA 0.3663 ns (at most 0.32) [open: 147 pins over at SS (148 a
            fail slew/capture/SS: 29 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/ENA 0.3599 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/ENA 0.3594 ns (at most 0.32) [open: 147 pins over at SS (148
            fail slew/capture/TT: 26 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/ENA 0.3589 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/ENA 0.3584 ns (at most 0.32) [open: 147 pins over at SS (148
            fail slew/capture/FF: 31 pins over; worst u_realign.u_filter.u_gate_pipe.u_icg_part397/ENA 0.3668 ns (at most 0.32), u_realign.u_filter.u_gate_pipe.u_icg_part398/ENA 0.3663 ns (at most 0.32) [open: 147 pins over at SS (148
    PASS  slack        72 of 72 items passed, 2936 s
    PASS  corners      17 of 17 items passed, 2936 s
    PASS  crossings    13 of 13 items passed, 3031 s
    PASS  power        4 of 4 items passed, 3352 s
    PASS  ir           2 of 2 items passed, 4086 s
    PASS  clocks       32 of 32 items passed, 4274 s
    PASS  constrained  33 of 33 items passed, 4274 s
    PASS  exceptions   3 of 3 items passed, 4274 s
    PASS  sdc          39 of 39 items passed, 4275 s
    FAIL  routing      5 of 6 items passed, 4481 s
            fail opens: 1 of 61343 signal nets open: u_coeff_bank.g_word[2].staged_enable (_102449_/Y on M1 at 167.253 76.078 um does not reach u_coeff_bank.g_word[2].u_gate_staged.u_icg_part215/ENA)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rsb (not signed off): 24 passed; failed: routing, lvs, parasitics; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
