source flow/backend_setup.tcl
read_stage
set_rc
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
set base $::env(REPORTS_DIR)/[file rootname [file tail $::env(OUT)]]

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

# CLOCK NETS
# The global router takes the clock nets from the constraints. The nets routed again around a failing pin can be
# clock nets, which must stay on the clock layers.
estimate_parasitics -placement
read_mode func

# INCREMENTAL GLOBAL ROUTE
# The router starts from the routed database and routes again only the nets that it is told of while incremental.
# The edits were made in earlier sessions, so each net to route loses its wires here and has one pin taken off and
# put back, which marks it for the router and gets it new guides. Every other net keeps its wires and guides.
set_global_routing_layer_adjustment M2-M7 0.25
proc route_global {names report} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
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
  global_route -end_incremental -congestion_report_file $report
}

# NETS WITHOUT GUIDES
# The incremental router gives no guide to a net that it did not know before, such as the one between a hold cell
# and its pin, and the detailed router skips a net without guides in silence. Each such net gets guides over the box
# of its pins, from M1 up to the layer of its highest pin (M4 at a macro).
proc guide_pin_boxes {names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set guided 0
  foreach name $names {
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
}

route_global [dict keys $changed] ${base}_congestion.rpt
guide_pin_boxes [dict keys $changed]

# DETAILED ROUTE
# The router's log is captured as it prints, since DRT-1231 names its pin only there. Any marker left, or a DRC report
# that cannot be read, stops the stage before the database is written.
proc route_detail {report} {
  file delete $report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -save_guide_updates -verbose 1} message]
  set ::route_log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  if {[catch {open $report} file]} {
    error "ECO routing: no DRC report to read ($file)"
  }
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  set counted [drt::detailed_route_num_drvs]
  if {$markers > 0 || $counted > 0} {
    error "ECO routing: $markers markers in $report, $counted counted by the router"
  }
  puts "ECO routing: 0 markers ($report)"
}

# FAILING PLACES
# On a routed block the detailed router can stop with DRT-1231, a pin without an access point, when the wires left in
# place block every access to a pin (first ECO round of run route_fifth), or with DRT-0229, a guide that it cannot
# split (second ECO round of the release run). Routing every net again from a full global route took hours and
# once stalled at 189 markers, so only the nets around the failing places are routed again. DRT-0229 names only a
# layer: the guides at fault are those on it that reach no guide of their net on the layers beside it and no pin of
# the net, directly or through the guides that they touch, which leaves the router nothing to split them at.
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Touching counts unless overlap is asked for
proc meets {box boxes {overlap 0}} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other u1 v1 u2 v2
    if {$overlap ? ($x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2) :
        ($x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2)} {
      return 1
    }
  }
  return 0
}

proc loose_guides {layer_name} {
  set block [ord::get_db_block]
  set level [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set own {}
    set beside {}
    foreach guide [$net getGuides] {
      set distance [expr {abs([[$guide getLayer] getRoutingLevel] - $level)}]
      if {$distance == 0} {
        lappend own [corners [$guide getBox]]
        set guides([corners [$guide getBox]]) $guide
      } elseif {$distance == 1} {
        lappend beside [corners [$guide getBox]]
      }
    }
    if {[llength $own] == 0} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] == $level} {
            lappend pins [corners [$iterm getBBox]]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] == $level} {
            lappend pins [corners $box]
          }
        }
      }
    }
    set held {}
    set loose {}
    foreach box $own {
      if {[meets $box $beside 1] || [meets $box $pins]} {
        lappend held $box
      } else {
        lappend loose $box
      }
    }
    set grown 1
    while {$grown} {
      set grown 0
      set still {}
      foreach box $loose {
        if {[meets $box $held]} {
          lappend held $box
          set grown 1
        } else {
          lappend still $box
        }
      }
      set loose $still
    }
    foreach box $loose {
      lappend found [list [$net getName] $box $guides($box)]
    }
    array unset guides
  }
  return $found
}

# Each place as its net, its box and the guide at fault, if any
proc failing_places {log} {
  set block [ord::get_db_block]
  set places {}
  foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    if {[string match PIN/* $name]} {
      set bterm [$block findBTerm [string range $name 4 end]]
      if {$bterm eq "NULL"} {
        error "ECO routing: the router names port $name, which the block lacks"
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend places [list [[$bterm getNet] getName] [corners $box] ""]
        }
      }
      continue
    }
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$split + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO routing: the router names pin $name, which no net of the block reaches"
    }
    lappend places [list [[$iterm getNet] getName] [corners [$iterm getBBox]] ""]
  }
  foreach {line layer} [regexp -all -inline {DRT-0229\] genGuides_split split_indices is empty on (\w+)} $log] {
    lappend places {*}[loose_guides $layer]
  }
  return $places
}

# Every signal net with a pin or a wire that meets one of the boxes
proc nets_near {boxes} {
  set block [ord::get_db_block]
  set near [dict create]
  foreach inst [$block getInsts] {
    if {![meets [corners [$inst getBBox]] $boxes]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [meets [corners [$iterm getBBox]] $boxes]} {
        dict set near [$net getName] 1
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$bterm getNet] ne "NULL" && ![[$bterm getNet] isSpecial] && [meets [corners $box] $boxes]} {
          dict set near [[$bterm getNet] getName] 1
        }
      }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $near [$net getName]]} {
      continue
    }
    $paths begin [$net getWire]
    while {![dict exists $near [$net getName]] && [$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        if {[meets [corners [[$shape cget -shape] getBox]] $boxes]} {
          dict set near [$net getName] 1
          break
        }
      }
    }
  }
  return [dict keys $near]
}

# ROUTING AGAIN AROUND THE FAILING PLACES
# The changed nets and every net with a pin or wire within 3 um of a failing place lose their wires and are routed
# again, globally and then in detail, once. A second failure or any marker stops the stage. A guide at fault is taken
# off first, because the global router keeps the guides of a net whose route it does not change.
if {[catch {route_detail ${base}_drc.rpt} message]} {
  if {![regexp {DRT-(1231|0229)} $message]} {
    error $message
  }
  set places [failing_places $::route_log]
  if {[llength $places] == 0} {
    error "ECO routing: $message, and no failing pin or guide was found to route around"
  }
  set reach [$block micronsToDbu 3.0]
  set reroute $changed
  set dropped {}
  set boxes {}
  foreach place $places {
    lassign $place name box guide
    lassign $box x1 y1 x2 y2
    puts [format "ECO routing: %s at net %s, %.3f %.3f to %.3f %.3f um" $message $name \
      [$block dbuToMicrons $x1] [$block dbuToMicrons $y1] [$block dbuToMicrons $x2] [$block dbuToMicrons $y2]]
    dict set reroute $name 1
    if {$guide ne "" && ![dict exists $dropped $guide]} {
      dict set dropped $guide 1
      odb::dbGuide_destroy $guide
    }
    lappend boxes [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  }
  foreach name [nets_near $boxes] {
    dict set reroute $name 1
  }
  puts "ECO routing: $message; [dict size $reroute] nets, [dict size $changed] of them changed, are routed again"
  route_global [dict keys $reroute] ${base}_congestion_again.rpt
  guide_pin_boxes [dict keys $reroute]
  route_detail ${base}_drc_again.rpt
}
check_antennas -report_file ${base}_antenna.rpt

# NAMES
# Verilog keeps instances and nets in one name space, and every stage names its cells and nets apart, so a clash is
# an error here rather than a rename in the final stage.
set clashes {}
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    lappend clashes [$inst getName]
  }
}
if {[llength $clashes] > 0} {
  error "ECO routing: [llength $clashes] instances share a net's name: [join $clashes {, }]"
}

write_stage
