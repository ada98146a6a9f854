# Changelog

## Unreleased: release candidate for 1.0

Version 1.0 is not marked yet. The release run (runs/release_run.rst) is `make signoff` from a clean checkout of
the flow scripts of commit f6f2665 on the RTL of commit 2d38d63, and its whole sign-off reads SIGNOFF OPEN: 26
checks passed, electrical open on its pending row, nothing failed. 1.0 waits for the electrical slew at the scan_en
SE pins (147 pins at SS, worst 468 ps against 320 ps) to be met or to stand after three attempts, and for a release
run that is one unbroken make invocation.

What a 1.0 would hold:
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

Figures of the release run: every setup and hold item met in four modes at SS, TT and FF (worst setup +18.8 ps,
worst hold +3.4 ps); clock skew 61.8 ps at SS and 58.9 ps at FF, insertion 392.8 ps at SS (limit 350 ps, open) and
283.2 ps at FF; clock slew 55.2 ps and port skew 13.4 ps; IR 1.60% VDD and 1.36% VSS at the workload (89.12 mW),
0.63% and 0.67% in shift at 1.25 times; SLVT 7.8% of cells, hold cells 2.2% of cell area; 60,371 cells, 53.6%
utilization.
