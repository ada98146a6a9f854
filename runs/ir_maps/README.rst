IR maps
=======

Generated files: each CSV and PNG here is written by scripts/ir_map.py (make ir-maps-shift, make
ir-maps-workload) from the grid solver's node voltages of run clean_fourth (runs/clean_fourth.rst; RTL of commit
2d38d63, flow scripts of commit b3bd954), and copied here from build/flow/reports/ir_maps. Each CSV row is one 5 um
bin: its lower-left corner, size, and the worst drop in the bin in mV and in percent of 0.63 V. The PNG draws the
same bins; grey bins hold no node of the rail.

- shift_VDD, shift_VSS: static drop at the shift power (one load of random chain data from the shift simulation,
  21.77 mW), with the locked bump sources, from scripts/ir_shift.tcl. Worst 3.99 mV (0.63%) on VDD at (199.4, 44.5)
  um and 3.87 mV (0.61%) on VSS at (199.3, 44.8) um, in the mux cluster. The shift check itself is held at 1.25
  times that power: 0.79% and 0.77%, limit 3%.
- workload_VDD, workload_VSS: the sign-off command's own drop at the workload power (90.89 mW), from its ir check of
  run clean_fourth. Worst 13.1 mV (2.08%) on VDD at (127.9, 88.8) um, a leaf pad at the mouth of the pin channel
  between reader B's banks 1 and 2 of pair 0, and 11.0 mV (1.74%) on VSS at (199.4, 43.7) um, a region pad in the
  mux cluster; limit 2.4%. In release 1.0 the same mouth read 10.1 mV (1.60%), and on the fourth tree's first build
  the cluster read 15.4 mV (2.45%), with 40 BUFx24 region pads there.
