IR maps
=======

Generated files: each CSV and PNG here is written by scripts/ir_map.py (make ir-maps-shift, make
ir-maps-workload) from the grid solver's node voltages of release 1.1 (runs/release_1_1.rst, commit 0a37da5), and
copied here from build/flow/reports/ir_maps. Each CSV row is one 5 um bin: its lower-left corner, size, and the
worst drop in the bin in mV and in percent of 0.63 V. The PNG draws the same bins; grey bins hold no node of the
rail.

- shift_VDD, shift_VSS: static drop at the shift power (one load of random chain data from the shift simulation,
  21.35 mW), with the locked bump sources, from scripts/ir_shift.tcl. Worst 3.88 mV (0.62%) on VDD at (199.4, 44.5)
  um and 3.75 mV (0.59%) on VSS at (199.3, 44.8) um, in the mux cluster. The shift check itself is held at 1.25
  times that power: 0.77% and 0.74%, limit 3%.
- workload_VDD, workload_VSS: the sign-off command's own drop at the workload power (91.72 mW), from its ir check.
  Worst 12.7 mV (2.01%) on VDD and 11.7 mV (1.85%) on VSS, both at region driver core_clk_g1_region_3 (199.4, 44.6
  and 44.8 um) in the mux cluster; limit 2.4%.
