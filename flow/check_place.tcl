source flow/setup.tcl
read_stage

# CELLS
# check_placement fails on overlapping cells, on cells off their rows and sites, and on cells over a macro.
check_placement -verbose

# MACROS
set macros [check_macros]

# SUPPLIES
# A pin that no net reaches fails check_supplies, and an instance or strap that the grid doesn't reach fails
# check_power_grid.
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set report [open $::env(OUT) w]
puts $report "placement           legal"
puts $report "macros              $macros placed, locked, inside the core, apart"
puts $report "supplies            every supply pin connected, VDD and VSS grids connected"
close $report
puts [exec cat $::env(OUT)]
