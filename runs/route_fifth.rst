Fifth routed database (trial): balance on func arrivals, slew margins, ECO slew session; stopped in ECO round 1
================================================================================================================

The frozen RTL (commit 2d38d63) with the flow scripts of commit 7b0d04d, at NUM_CORES=8, in the working build
folder: the stages through placement were kept from the route_fourth build (their inputs were unchanged), and every
stage from the scan stitch on ran again. The run was stopped in the first ECO round, and its stages were repeated
identically by the first release run (runs/release_run.rst), which is the record of the resulting database. This record
keeps what the trial found.

What changed and why
--------------------

- Balance (TR1). balance.tcl pads early leaves against core_clk in func at SS. In route_fourth the balance was done in
  capture, where scan_clk_0 reaches group 0's mux later than the others, so group 0's mux-to-leaf part came out
  about 35 ps longer than groups 1 and 2 (251.4 ps mean against 215.9 and 221.2 ps, scripts/clock_report.tcl by
  group on route_fourth's final extraction) and group 0 arrived late in func. A pad takes the leaf driver's buffer
  when that is stronger than BUFx4: a BUFx4 pad on a 68 um leaf gave route_fourth's 67.5 ps clock slew at TT.
- Slew (TR4). repair_design runs with 15% slew and 10% capacitance margins in both func sessions. Each ECO round opens
  with a slew session that runs repair_design on the sign-off command's SS and FF parasitics, and ECO hold cells
  stand at their pin: in route_fourth they stood at the macro's origin, up to 100 um from the macro's pin, and drove
  that wire at up to 455 ps.

Stages
------

==========================  ==========================================================================================
stage                       result
==========================  ==========================================================================================
balance                     517 pad buffers; func arrival at SS 371.0 to 405.0 ps (placement estimate), target leaf
                            mean 388.2 ps
clock after the tree        SS 405.0 ps insertion, 34.0 ps skew; FF 293.2 ps, 35.2 ps (placement estimate,
                            scripts/clock_report.tcl on 4_cts.odb); by group at SS: root to mux 151.1 to
                            151.7 ps, mux to leaf mean 230.9 to 233.6 ps
func repair                 func at SS -1,306.7 ps before repair_design (80 slew violations, 161 buffers), +5.0 ps
                            after; 1,348 hold cells
shift, capture hold         29 and 165 hold cells; 5 scan_en delay cells, worst SE hold +19.2 ps
global route                func at SS -141.1 ps, +3.1 ps after repair; 380 hold cells
detailed route              0 violations
ECO check 1 (sign-off)      10 slack items miss: func SS setup -61.1 ps (20 endpoints), capture FF hold -56.7 ps
ECO round 1                 slew session: 69 buffers on 110 nets; func: 81 threshold swaps, 13 hold cells; capture:
                            62 hold cells at 54 endpoints; shift: 24 scan_out port buffers; 298 nets changed
ECO routing, round 1        DRT-1231 one minute in: "Pin u_coeff_bank.g_word[7].active_word[3]$_SDFF_PP0_/SE does
                            not have access point", among the wires left in place
ECO routing, fallback 1     every wire taken off and routed again on the kept guides: stalled at 189 markers (52
                            shorts, 22 spacing, 32 end-of-line keep-out, 75 recheck, ...) around the mux cluster
                            after 64 iterations
ECO check 2 (sign-off)      on that database: capture FF hold -4.1 ps at 2 endpoints
==========================  ==========================================================================================

The second fallback, a full global route and then the detailed route (commit d588de5), is what the release run
used.

A second trial on the same build folder (NUM_CORES=6, from the capture stage on) tried a split of scan_en leaves in
the capture session: every net whose loads are all SE pins got one BUFx4f for each 20 um square of its loads, 165
buffers on 48 nets. Its routed database, before any ECO, still read 145 slew pins at SS in a parasitics and
electrical check of the sign-off command (worst 446 ps at a logic pin, 402 ps at a clock-gate SE pin of the
coefficient bank, 411 ps at FF at detector-port SE pins), because the nets that mix SE pins with other loads were
left whole. The change was therefore not kept; it is listed as the next step for the scan_en slew in the README.
