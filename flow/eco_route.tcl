source flow/backend_setup.tcl
read_stage
set_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# CHANGED NETS
# Each ECO session of the round listed the nets whose pins changed or whose cells moved.
set changed {}
foreach list [split $::env(NET_LISTS)] {
  set file [open $list]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      dict set changed $name 1
    }
  }
  close $file
}
puts "ECO routing: [dict size $changed] nets changed"

# INCREMENTAL GLOBAL ROUTE
# The router starts from the routed database and routes again only the nets that it is told of while incremental.
# The edits were made in earlier sessions, so each changed net loses its wires here and has one pin taken off and
# put back, which marks it for the router. Every other net keeps its wires and guides.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
dict for {name _} $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/[file rootname [file tail $::env(OUT)]]_congestion.rpt

# NETS WITHOUT GUIDES
# The incremental router gives no guide to a net that it did not know before, such as the one between a hold cell
# and its pin, and the detailed router skips a net without guides in silence. Each such net gets guides over the box
# of its pins, from M1 up to the layer of its highest pin (M4 at a macro).
set tech [ord::get_db_tech]
set guided 0
dict for {name _} $changed {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] > 0} {
    continue
  }
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  set top 3
  foreach iterm [$net getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
        set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set area [odb::new_Rect [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
  for {set level 1} {$level <= $top} {incr level} {
    set layer [$tech findRoutingLayer $level]
    odb::dbGuide_create $net $layer $layer $area 0
  }
  incr guided
}
puts "ECO routing: $guided new nets given guides over their pins"

# DETAILED ROUTE
# On a routed block the detailed router can stop with DRT-1231, a pin without an access point, when the wires left in
# place block every access to a pin of a changed net (seen on the first ECO round of run route_fifth), or with
# DRT-0229, a guide that it cannot split (second ECO round of the release run). Every signal
# and clock wire then comes off and the block is routed again from a full global route, as the route stage does: the
# same run's detailed route on the kept guides alone stalled at 189 markers around the mux cluster.
proc route_detail {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $::env(OUT)]]_drc.rpt -save_guide_updates \
    -verbose 1
}
if {[catch route_detail message]} {
  if {![regexp {DRT-(1231|0229)} $message]} {
    error $message
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO routing: $message on the routed block; $destroyed nets lose their wires and are routed again"
  # The global router takes the clock nets from the constraints.
  estimate_parasitics -placement
  read_mode func
  global_route -congestion_iterations 50 \
    -congestion_report_file $::env(REPORTS_DIR)/[file rootname [file tail $::env(OUT)]]_congestion_full.rpt -verbose
  route_detail
}
check_antennas -report_file $::env(REPORTS_DIR)/[file rootname [file tail $::env(OUT)]]_antenna.rpt

write_stage
