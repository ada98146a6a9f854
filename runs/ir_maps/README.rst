IR maps
=======

Generated files: each CSV and PNG here is written by scripts/ir_map.py (make ir-maps-shift, make
ir-maps-workload) from the grid solver's node voltages of the release 1.0 run (runs/release_1_0.rst; RTL of commit
2d38d63, flow scripts of commit d7b18d6), and copied here from build/flow/reports/ir_maps. Each CSV row is one 5 um
bin: its lower-left corner, size, and the worst drop in the bin in mV and in percent of 0.63 V. The PNG draws the
same bins; grey bins hold no node of the rail.

- shift_VDD, shift_VSS: static drop at the shift power (one load of random chain data from the shift simulation,
  21.14 mW), with the locked bump sources, from scripts/ir_shift.tcl. Worst 3.17 mV (0.50%) on VDD at (195.6, 46.7)
  um and 3.38 mV (0.54%) on VSS at (203.6, 52.9) um. The shift check itself is held at 1.25 times that power: 0.63%
  and 0.67%, limit 3%.
- workload_VDD, workload_VSS: the sign-off command's own drop at the workload power (89.12 mW), from its ir check of
  the release 1.0 run. Worst 10.1 mV (1.60%) on VDD at (128.4, 88.8) um, the mouth of the pin channel between reader B's
  banks 1 and 2 of pair 0, and 8.61 mV (1.37%) on VSS at (253.6, 86.4) um; limit 2.4%. On route_third, with half
  the M7 straps, VDD read 17.3 mV (2.75%) at the same mouth.
