# ECO GUIDES
# Guides for the nets that the routing step routes again, which NETS lists. Those nets lose their wires and guides
# here, and the global router routes them alone: on a routed block it routes only the nets that have no guides, with
# the other nets' wires taken off the capacity of each tile. The routing step takes these guides and leaves every
# other net's guides and wires as they are. The incremental global route did not serve: it gave no guide to any net
# that an earlier ECO session had made (125 of 231 changed nets in round 1 of run clock_fourth, some 100 um long with
# 82 pins), and guides drawn over their pins' box took those nets on M1 to M3 through the crowded mux cluster, where
# the detailed route stood at 1,958 violations after its 0th iteration and then stopped on a router exception.
source flow/backend_setup.tcl
read_stage
set_rc
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]
set file [open $::env(NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO guides: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
puts "ECO guides: [llength $names] nets lose their wires and guides"
# The global router takes the clock nets from the constraints.
estimate_parasitics -placement
read_mode func
global_route -congestion_iterations 50 -congestion_report_file $::env(CONGESTION) -verbose

# One line a guide of a listed net, as a Tcl list: net, layer, via layer, box in database units, congested flag
set file [open $::env(GUIDES).tmp w]
set count 0
foreach name $names {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $file [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    incr count
  }
}
close $file
file rename -force $::env(GUIDES).tmp $::env(GUIDES)
puts "ECO guides: $count guides written to $::env(GUIDES)"
