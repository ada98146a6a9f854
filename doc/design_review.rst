=============
Design review
=============

The plan has two design reviews, each of which reported only faults shown with a concrete case: the first gave
DR1 to DR12, the second SR1 to SR5. A read of the third routed database and its scripts gave TR1 to TR8; TR9 and TR10 were found in runs route_fourth and route_fifth, TR11 in the second release run, TR12 in the release 1.0 run, TR13 to TR16 in run clock_fourth. The fourth clock design was reviewed on its own, from the requirements and the clock plan only, which gave CR1 to CR8. The fixes are in the RSB specification and the RSB interface. Each row names
the test or run that covers it.

====  ========  ========================================  ======================================  ==============================
id    severity  failing case                              fix                                     covered by
====  ========  ========================================  ======================================  ==============================
DR1   high      A modulo on the phase dropped the         With s = 128 phase + drift j, the       model/test_model.py,
                whole-sample part. At phase 0 and drift   phase set is s[14:11] and the whole     test=phase
                -1, 127 of 128 positions took phase set   shift is s >>> 15, as bit slices in
                15 for a true delay of -1/32768.          model and RTL.
DR2   high      A redetect right after det_last           The sequencer reads on into the head    test=commands, test=workload
                restarted the read pipeline, 8 or more    of the record, one redetect is queued,  (first_sample_cycles,
                cycles to the first sample and 3 lost     cmd_ready is low after a hold until     iteration_cycles)
                cycles an iteration.                      the head is loaded.
DR3   high      With pair 0 held and no gap, pair 1       Filling flag, align count and held      test=commands,
                fills sector k + 1 while k still aligns   flag per pair. A hold of a filling      model/test_model.py
                in it. One state per pair let a hold      pair is refused.
                through on a pair being rewritten.
DR4   medium    Timing words written four to a row came   Ingest rewrites the whole row on every  test=workload (align_cycles)
                late. Row 71 at beat 9,184 left 86        timing word.
                words, about 71 cycles after the last
                beat.
DR5   medium    The offset edges contradicted each        x = 0 where no B sample reaches.        test=offsets (d = -64, 0, +5,
                other, and at d = -64 ten words are       Realign follows ingest's count of       +63 over stale data),
                never written, so realign waiting for     final words and the sector end. Ingest  model/test_model.py
                them never finished.                      flushes at the last beat.
DR6   high      A zone change in mid-sector left stale B  Staged offset and coefficients with a   test=zone
                positions with good parity and filtered   commit. The offset travels with its
                about 1,000 cycles with mixed phase       sector, the coefficients load by
                sets.                                     generation.
DR7   high      scan_en falling while the shift clocks    scan_en changes only with all three     make shift-sim on the final
                ran switched group 2's root from a low    shift clocks stopped low. The AND-OR    netlist; its +break_protocol
                clock to a high one, an extra edge on a   mux gives no edge then.                 run fails, in groups 1 and 2
                third of the flops.                                                               (runs/route_third.rst)
DR8   medium    BIST started during an iteration with     The start is refused while a pair is    test=bist
                det_ready low dropped det_valid before    held, a response is owed, an iteration
                the beat was taken and left a response    runs or BIST runs.
                owed.
DR9   high      250 ps of insertion delay was out of      Flipped macros (R180, MX), a trunk      scripts/check_floorplan.py
                reach with the farthest macro clock pin   along the band, 300 ps budget, macro    (orientation),
                477 um from the clock pin, and an early   clocks balanced, hold delay cells in    scripts/clock_report.tcl,
                macro clock left the SRAM hold at about   the channels.                           which fails: insertion and
                0.                                                                                skew are not met (open)
DR10  high      A 0.95 ns target at placement already     Placement targets with ideal clocks     make place, placed timing in
                cost 1.0275 ns with derates and           and derates applied, now those of SR5.  runs/
                uncertainty, about -100 ps after the
                tree.
DR11  medium    The unit estimates summed to 42,000       The first synthesis counts cells by     make synth-count, record in
                cells at 8 taps, and 10 taps reached      unit and sets TAPS. Otherwise the       runs/
                only about 46,000.                        planned size is corrected, never
                                                          padded or cut.
DR12  medium    One macro power figure per type takes     Sign-off gets the highest per-instance  test=workload (access rates),
                the mean and misses the B slot being      rate, on every macro of the type. The   make signoff (ir), make
                filled, at 2/3 access a cycle beside the  IR maps are drawn from that run.        ir-maps-workload, make
                filter.                                                                           ir-maps-shift
SR1   high      At d = +63 word 21 has its raw data at    Fixed. Realign also waits for the       model/test_model.py,
                beat 18 but needs timing word 1 from      timing words of every position of a     test=offsets (d = +63, varying
                beat 32. About 40 positions a block took  word.                                   timing words)
                a stale phase.
SR2   high      Staging writes after a commit could be    Fixed. The offset is latched at         test=zone
                copied half old and half new at the next  commit, the set loads as soon as no
                sector. A rewritten offset had the same   old sector needs it, and staging
                fault.                                    writes get retry until then.
SR3   medium    BIST erased a landed pair that could      Fixed. BIST sets both pairs idle and    test=bist, model/test_model.py
                still be held. Redetect then delivered    cmd_ready stays low until it ends.
                zeros with good parity.
SR4   high      Bank-port registers along the whole pin   Open. The rule is that the registers    scripts/clock_report.tcl, run
                edge (167 um) put the far sinks 510 to    stand at the south end of the           route_second: 716.7 ps at SS,
                550 um from the clock pin, 370 to 395     channels; the placement does not hold   not met
                ps.                                       them there yet.
SR5   high      Accepting -50 ps at placement, with 50    Handled by placement targets, +75 ps    scripts/group_slack.tcl on
                to 75 ps still to come from the tree,     on paths between group muxes and +30    make place, run place_second
                ends at -100 to -125 ps between groups.   ps elsewhere.                           (worst +85.9 ps between
                                                                                                  groups, +6.4 ps within one)
TR1   high      The trunk ran from the west pin to the    Mux cluster at the band's middle,       scripts/clock_report.tcl by
                centre of all sinks and back out to each  trunk of three BUFx16f, equal spines    group with root-to-mux and
                group mux; the mux took about 100 ps; no  to the group centres, a 2W2S rule on    mux-to-leaf parts, runs
                rule on the clock nets; the trees were    the trunk, and a balance stage that     route_fourth, route_fifth and
                built apart and the gate copies trailed   pads early leaves on func arrivals (in  release run
                by a gate delay: 156.0 ps of skew at SS,  capture, group 0 came out about 35 ps
                77.9 ps of port skew.                     late in func, run route_fourth).
TR2   high      Nothing held the bank-port registers at   Bank-port registers set FIRM in a box   run route_fourth (layout and
                their channel mouths; the east group's    below each channel mouth during global  clock pictures); regions for
                sinks spread over 170 x 250 um.           placement; central-gap sinks get their  ingest and the detector port
                                                          own spine. Placement regions stop the   are not built (GPL-0301)
                                                          global placer (GPL-0301).
TR3   medium    The hold share counted only cells named   Each stage tags the cells it adds for   make test-cell-shares (a copy
                hold*, leaving out eco_hold_* and the     hold; the check counts tags, HB         with tagged cells under another
                scan_en delay chain. HB cells were        masters and hold names; HB cells are    prefix fails), run
                barred, so hold used BUFx2 stacks.        freed; margin 5 ps.                     route_fourth
TR4   high      scan_en in capture started near -568 ps   The scan_en root delay is sized on all  4_5_capture.log; sign-off
                of hold at every SE pin; 1.29 ns slew at  SE pins at both corners (5 HB4 cells).  electrical check, runs
                974 clock-gate SE pins.                   The capture session gives every         route_sixth (0 SE pins over
                                                          scan_en net of more than 24 SE pins     before the ECO; ECO trial
                                                          BUFx4f leaves, one per location group   electrical 25 of 25) and
                                                          of at most 24 (476 buffers on 138       release_1_0
                                                          nets); before them, nets of 53 to 72
                                                          SE pins behind one BUFx24 read up to
                                                          468 ps at their far pins. Each ECO
                                                          round opens with repair_design on
                                                          sign-off's parasitics, then splits the
                                                          loads of any net still over the limit
                                                          less the margin.
TR5   high      The ECO extracted one corner for all and  ECO rounds read sign-off's SS and FF    make eco (eco_N/misses.txt),
                routed the whole block again, so          parasitics, route only changed nets,    run route_fourth
                sign-off saw -3.0 ps setup and -5.0 ps    and check again, up to three rounds.
                hold that the ECO judged met.
TR6   high      VDD dropped 2.75% at a pin-channel mouth  M7 straps every 5.4 um (two pairs per   make macro-grid, sign-off ir
                under thin M5/M6 straps and one M7 pair.  channel); via count and M8 rows per     check, run route_fourth
                                                          macro reported.
TR7   low       Records gave figures without the run or   Each figure in the README names its     README, runs/route_fourth.rst
                tool that made them (54.9% against        run and the tool that counted it.
                54.5% utilization, 57,322 against 57,336
                cells).
TR8   low       The layout picture was a small grey       Colour picture by unit with labelled    make pictures, runs/pictures
                density view.                             macros, pin sides and scale; a clock
                                                          picture by arrival at SS.
TR9   high      ECO hold cells stood at their cell's      Each ECO hold cell stands at its pin's  sign-off electrical check,
                origin; at a macro that is up to 100 um   centre; legalization lets resized       runs route_fifth and
                from the pin, and an HB1 there drove the  cells move.                             release run (no HB output
                wire at 455 ps (run route_fourth).                                                among the slew misses)
TR10  medium    ECO routing stopped with DRT-1231 (an SE  eco_route.tcl catches DRT-1231 and      make test-eco (DRT-1231 and
                pin without an access point among the     DRT-0229 and routes again the changed   DRT-0229 planted on a small
                wires left in place), and routing again   and failing nets and every net within   routed block); the whole-block
                on the kept guides stalled at 189         3 um of a failing pin; any marker left  reroute is the last resort
                markers (run route_fifth).                fails the stage.                        (TR13)
TR11  high      The ECO slew session resized a cell in    The snapshot holds each cell's          sign-off parasitics and lvs,
                place (AO21x1 to AO21x2); the net         footprint too: a resize sends its nets  runs route_sixth (the open net
                snapshot held pins and locations only,    to the routing step, a threshold swap   shown) and release_1_0
                so the net kept wires to the old pin and  does not.
                was open (sign-off lvs, second release
                run).
TR12  high      The ECO passed a database that sign-off   Each ECO check also runs sign-off's     make test-eco (a failed routing,
                then failed (an open net, second release  routing and lvs, and a failed routing,  lvs or parasitics item, a
                run): its loop read slack items only,     lvs or parasitics item stops the ECO;   missing check and a marker each
                its routing step wrote the database       the routing step fails on any marker    stop it), run clock_fourth
                whatever the marker count, and its        and reroutes only the nets near the
                fallback took every wire off. A gap       failing pins; every inserted buffer
                spine buffer shared its net's name, so    and net is named apart where it is
                every check read parasitics as failed.    made, and a clash fails the stage.
TR13  high      On the fourth tree the ECO routing step   flow/eco_guides.tcl global-routes the   make test-eco (marker, second
                flooded (1,958 violations after the 0th   nets to route alone around the kept     and third failures), run
                iteration, then a router exception): the  wires; markers left get the local       clock_fourth (the tries and
                incremental global route gave no guide    reroute; the whole block is routed      their counts)
                to the 125 nets that earlier ECO          again only when that fails too, and
                sessions had made, and guides drawn over  any marker then stops the stage. Each
                their pins sent them across the mux       attempt runs in a session of its own.
                cluster on M1 to M3. A later reroute in
                the same session kept the same 43
                markers.
TR14  high      The workload's worst static drop stood    Region pads are BUFx4 ahead of the      sign-off ir, run clean_fourth
                in the mux cluster: 40 BUFx24 region      region driver's input, and the drivers
                pads beside about 30 BUFx24 region        stand on every fourth row. An estimate
                drivers drew about 1.5 mW in 12 x 4 um    on the final database moved the
                (VDD 2.45% against 2.4% in sign-off ir,   cluster from 14.7 to 8.9 mV.
                run clock_fourth).
TR15  high      One clock-gate copy drove 16 flops over   A copy takes at most 12 flops, not 20.  sign-off clocks, run
                23 um and gave 71.1 ps of clock slew at                                           clean_fourth
                TT at 6 pins (limit 60, sign-off clocks,
                run clock_fourth); every other copy
                drove at most 13 flops and stayed at or
                below 42.3 ps.
TR16  medium    The shift simulation drove each chain's   The first bit settles for 1 ns before   tests/scan/run.sh at seeds 1
                first bit in the same time step as group  the first edge.                         and 7 on run clock_fourth's
                0's first edge, so a chain of the                                                 final netlist (0 mismatches;
                longest length lost its first bit in its                                          the broken protocol still
                last flop (group 0's 397-flop chains of                                           fails), run clean_fourth
                the fourth tree: 1 to 5 mismatches by
                seed).
CR1   high      Twice the width (0.064 um) is in neither  The trunk rule is twice the spacing     run clock_fourth (sign-off drc)
                the M6/M7 width table (0.032, 0.16, ...)  on M6 and M7, at the default width.
                nor the M4/M5 one.
CR2   high      The mux (AO22x2 at most) driving 8        Each mux drives one BUFx24, the group   run clock_fourth (clock slew in
                region drivers gives 90 ps of slew at TT  driver, which drives the region         sign-off clocks)
                (limit 60) and 56 ps of delay at SS.      drivers.
CR3   high      A BUFx24 driving 199 um of region wire    A region wire over 120 um gets a        run clock_fourth (clock slew in
                reaches the root at 64.6 ps of slew at    BUFx24 halfway.                         sign-off clocks)
                TT at twice the width, 106 ps at one.
CR4   high      The segments sum to 281 ps, not 235,      Budget timed by segment at SS and FF    doc/plan.rst (Budget),
                and with the spread and 5% late derate    with derate; the far group 0 sinks are  scripts/clock_report.tcl on run
                to 321 ps, over the 320 ps target.        the worst case.                         clock_fourth
CR5   medium    At most 8 copies a net cannot hold where  No cap on copies; a feed net of more    4_1_tree.log of run
                gated flops crowd (a channel mouth of     than 16 loads is cut by location, each  clock_fourth (34 feed copies,
                106 gated flops gives 10 copies on one    part on a copy of its driver; emptied   busiest feed 39 loads before
                net); emptied leaves run 16 ps early.     leaves are padded round by round.       the cut)
CR6   medium    Ring flops shift on scan_clk_0, so they   No fault in the design: the ring mux    make scan-chains
                break the group counts and the chain      takes scan_clk_1 in shift, so ring      (scan_groups.txt), run
                links into group 1.                       flops count into group 1; the clock     clock_fourth
                                                          plan now says so.
CR7   low       The ring tree is not balanced against     Not balanced; capture hold between      sign-off slack (capture at FF),
                the core groups in capture; a shallower   ring and core flops is repaired in the  run clock_fourth
                ring region arrives 30 ps early at FF.    capture session.
CR8   low       The FF column was SS times 0.71, though   FF timed by segment; skew judged at FF  scripts/clock_report.tcl at FF,
                wire delays do not scale; a 20.6 ps pad   on the final database.                  run clock_fourth
                at SS adds only 14.1 ps at FF.
====  ========  ========================================  ======================================  ==============================
