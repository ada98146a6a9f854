# Changelog

## Unreleased

- Release 1.1: `make signoff` of commit 0a37da5 from a clean checkout (run release_1_1) reads SIGNOFF PASS with 28
  checks and every own check passing: setup +11.5 ps, hold +4.0 ps, 334.2 / 58.2 ps of insertion and skew at SS,
  IR drop 2.01% / 1.85% in the workload. Its figures fill the README table, the integration notes, the IR maps and
  runs/signoff.csv.
- Integration notes: the sections Port budgets (minimum and maximum delays, what each counts from, drivers and the
  10 fF output load), Resets and the ring (with the power-up order of the two resets and its reason), Memory BIST
  and Scan test (the chain and group description, flop and chain counts, and the shift simulation and BIST results
  on the final netlist) are back, with the figures of release 1.1.
- Zone walk and zone alone (make bench-zone-walk, in `make ci`): a zone change at a random beat of each of 40
  back-to-back sectors into one pair while the other is held, at one beat a cycle or at mixed ingest patterns, and a
  sector alone at each of 16 offsets. Run zone_latency measures a worst land latency of 48 cycles (mixed ingest, at
  d = -64 or -63) and 47 at one beat a cycle; a sector alone lands 16 to 42 cycles after its last beat. The RSB
  specification and the README give the limit of 64 as the only bound and these figures as measured, with their
  cases. On the RTL before the realign mends the zone walk fails.

## 1.1 (commit 0a37da5)

- Run se_delay: the build of the scan_en delay change with the new bench checks reads SIGNOFF PASS with 28 checks
  and every own check passing (setup +11.5 ps, hold +4.0 ps, 334.2 / 58.2 ps at SS, 23 ECO hold cells); its
  figures are in runs/signoff.csv.
- Capture scan_en delay: the delay cells go between the scan_en port and its input buffer, where each drives one
  input. Behind the buffer the cell drove the root of the scan_en tree, and the func session's slew repair swapped it
  for a BUFx2, so run mended_signoff missed capture hold by up to 83.7 ps before its ECO.
- Run mended_signoff: `make signoff` of the mended RTL (commit 2148e0d, development build folder) reads SIGNOFF PASS
  with 28 checks and every own check passing, 331.9 / 56.0 ps of insertion and skew at SS and 228.7 / 31.1 ps at FF,
  worst setup +17.9 ps and hold +0.5 ps, IR drop 1.98% / 1.85% in the workload; its figures fill the README table,
  the integration notes and the IR maps.
- Bench: the check that no land_valid comes before a sector's last beat runs at zone offsets +4, +20, +40 and -37
  as well as +63 (test=offsets), and test=reset_ring puts a ring response out at edge r + 1, r + 2 and r + 3 of a
  ring reset. The monitor fails a sector allocated to a pair that still has two sectors to land. test=long, run by
  make bench-long in `make ci` and not by sign-off, streams 500 sectors back to back with commits and held pairs,
  and passes in about five minutes. On the RTL before the mends of run realign_mend, the new offsets +4, +20 and +40
  land during the pause, the response at r + 2 is lost, and test=long lands a sector 66 cycles after its last beat.
- Fourth clock design (RSB specification, section Clock tree and insertion delay; review rows CR1 to CR8): a trunk
  of two BUFx24, a group driver behind each mux, 30 regions each fed from the mux cluster by its own BUFx24 with a
  tree rooted in the region, gate copies as leaf drivers, clock nets that drive no sink on M5 to M7, every core flop
  of the central gap in group 1, and a balance on global-route parasitics that pads early regions at their driver.
  Run clock_fourth: 343.0 / 61.4 ps of insertion and skew at SS and 240.7 / 42.2 ps at FF on the routed database
  before the ECO (release 1.0: 394.6 / 68.8 and 285.3 / 64.8), 342.8 / 61.2 and 240.6 / 42.2 ps after its one ECO
  round, whose check passed all 72 slack items of sign-off with routing, lvs and parasitics.
- ECO stage: each check also runs sign-off's routing and lvs, and a failed routing, lvs or parasitics item stops the
  ECO; the routing step fails on any marker and reroutes only the nets near a failing pin instead of the whole block;
  an instance that shares a net's name fails the stage instead of being renamed late (make test-eco).
- ECO routing: the nets to route take guides from a global route of them alone around the kept wires
  (flow/eco_guides.tcl), in place of the incremental global route, which gave no guide to nets made by earlier ECO
  sessions; markers left after the first route get the local reroute too, and the whole block is routed again only
  when that fails as well; each attempt runs in a session of its own, since the detailed router carried 43 markers
  from one run to the next within a session (review row TR13, run clock_fourth).
- Clean-checkout `make signoff` of commit 35edb28 (run clean_fourth): SIGNOFF PASS with 28 checks and every own
  check passing, 326.1 / 48.1 ps of insertion and skew at SS and 227.4 / 31.7 ps at FF, after the fixes of commit
  b3bd954 (region pads as BUFx4 ahead of the region drivers, drivers on every fourth row, gate copies of at most 12
  flops, shift testbench settling the first bit). Not marked as a release, since its RTL has the faults below.
- RTL mends (run realign_mend): realign keeps an abandon across a queue move and matches sectors to ingest's fill by
  3-bit sequence numbers; an abandoning first beat takes the abandoned sector's entry in the slot manager's queue;
  realign writes a sector's last word only after ingest has taken its last beat; realign's reads and writes may take
  the word after the oldest first, so it catches up behind ingest in the same pair (worst land 46 cycles after the
  last beat in the bench, against 716 and rising before); the ring output register clears on the unit's registered
  reset, so a ring reset drops frames from r + 3 as specified. The bench has a test for each.
- Flow: placement routes clocks on M5 to M7; the balance judges a leaf pad on the latest leaf below its driver
  (tree stage of the mended RTL 337.2 ps at SS instead of 350.3 ps); a stage after the detailed route reroutes the
  nets around any marker left.
- Interface and integration notes: cmd_ready's low cycles, det_valid through an iteration, the ring response bound,
  nack data bits, parity counting, exact BIST cycles and accesses, port clocks per mode and the power-up reset order.
- The layout of the mended RTL is not signed off yet.

## 1.0 (commit d7b18d6)

Release 1.0 is commit d7b18d6, RTL of commit 2d38d63. Its clean-checkout `make NUM_CORES=8 -k signoff
SIGNOFF_FLAGS=--record` (runs/release_1_0.rst) reads SIGNOFF PASS: 28 checks passed, nothing open or failed. One own
check misses its limit and stands in signoff/pending after three clock designs, as the requirements allow: core_clk
insertion at SS, 394.6 ps against 350 ps. The block is therefore not signed off in full.

Since the first release run: scan_en leaves in the capture session (every scan_en net of more than 24 SE pins cut
by location, 476 BUFx4f), a load split in each ECO slew session for nets still over the slew limit on the sign-off
parasitics, and the cell footprint in the ECO's net snapshot, so that a resized cell's net is routed again.

What 1.0 holds:
- RTL of the RSB, frozen at commit 2d38d63: two readers' sample banks on twelve fakeram7_2048x39 macros, timing
  words on two fakeram_256x64 macros, realign with a 6-tap fractional-delay filter, the detector read port with
  redetect, the ring node with its registers, staggered-shift scan in 24 chains and three groups, and a March C-
  memory BIST over all 14 macros.
- The reference model, unit benches and the self-checking top-level bench with coverage and mutants.
- The flow from synthesis to GDS as restartable make stages: floorplan and power grid, scan swap and stitch, the
  clock tree with its trunk, mux cluster, spines and balance on func arrivals, hold repair per mode, routing, ECO
  rounds on the sign-off command's parasitics with a slew session, final, and the hand-off views (make views) with
  their checker.
- Own checks: clock insertion and skew by group with root-to-mux and mux-to-leaf parts, cell shares, scan groups,
  shift links, staggered shift simulation, shift IR, four-state, the layout and clock pictures.
- Records of every routed run and sign-off run in runs/, the specification, interface, design review, test plan and
  integration notes in doc/.

Figures of the release 1.0 run: every setup and hold item met in four modes at SS, TT and FF (worst setup +5.4 ps,
worst hold +2.5 ps); electrical 25 of 25; clock skew 68.8 ps at SS and 64.8 ps at FF, insertion 394.6 ps at SS
(limit 350 ps, open) and 285.3 ps at FF; clock slew 55.2 ps and port skew 12.6 ps; IR 1.60% VDD and 1.37% VSS at the
workload (89.12 mW), 0.63% and 0.67% in shift at 1.25 times; SLVT 7.8% of cells, hold cells 2.1% of cell area;
60,685 cells, 53.7% utilization.
