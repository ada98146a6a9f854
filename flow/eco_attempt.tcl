# ECO ROUTING ATTEMPT
# One attempt of the ECO's routing step, in a session of its own, which flow/eco_route.tcl starts: ECO_ATTEMPT names
# it (first, again or whole). Each attempt starts from the step's input, so that no router state of an earlier
# attempt carries over.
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

# GUIDES
# The nets to route again lose their wires and guides and take those that flow/eco_guides.tcl finds for them, in a
# session of its own on a copy of this session's database, by a global route of them alone around every other net's
# wires; every other net keeps its wires and guides. The incremental global route gave no guide to a net that an earlier session had made, and guides drawn
# over such a net's pins took it through the mux cluster on M1 to M3 alone (round 1 of run clock_fourth: 125 such
# nets, 1,958 violations after the 0th iteration, then a router exception).
proc global_guides {names name} {
  set ::guide_file $::base.$name.guides
  set list $::base.$name.nets
  set file [open $list w]
  puts $file [join $names "\n"]
  close $file
  file delete $::guide_file
  write_db $::base.$name.odb
  set input $::env(IN)
  set ::env(IN) $::base.$name.odb
  set ::env(NETS) $list
  set ::env(GUIDES) $::guide_file
  set ::env(CONGESTION) $::base.$name.congestion.rpt
  set failed [catch {exec [info nameofexecutable] -no_init -exit flow/eco_guides.tcl >@ stdout 2>@ stderr} message]
  set ::env(IN) $input
  if {$failed} {
    error "ECO routing: flow/eco_guides.tcl failed: $message"
  }
  if {![file exists $::guide_file]} {
    error "ECO routing: no guides from flow/eco_guides.tcl ($::guide_file)"
  }
  file delete $::base.$name.odb
}

proc replace_routes {names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name {}
  }
  set file [open $::guide_file]
  while {[gets $file line] >= 0} {
    if {[dict exists $wanted [lindex $line 0]]} {
      dict lappend wanted [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
  set guides 0
  dict for {name records} $wanted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [llength $records] == 0} {
      error "ECO routing: the global route gave net $name no guide"
    }
    foreach record $records {
      lassign $record layer via x1 y1 x2 y2 congested
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x1 $y1 $x2 $y2] \
        $congested
      incr guides
    }
  }
  puts "ECO routing: [dict size $wanted] nets lose their wires and take $guides guides of the global route"
}

# DETAILED ROUTE
# The router's log is captured as it prints, since DRT-1231 names its pin only there. Any marker left, or a DRC report
# that cannot be read, stops the stage before the database is written.
# A route of the changed nets or of the nets around a failing place stops after 24 iterations, since the whole block
# follows if it fails.
proc route_detail {report {iterations 64}} {
  file delete $report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -save_guide_updates -verbose 1 -droute_end_iter $iterations} \
    message]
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

# Each marker of the router's DRC report as a place: its first signal net, its box and no guide
proc marker_places {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set places {}
  foreach item [lrange [regexp -all -inline -indices -line {^\s*violation type:} $text] 0 end] {
    set start [lindex $item 0]
    set next [string first "violation type:" $text [expr {[lindex $item 1] + 1}]]
    set entry [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $entry -> x1 y1 x2 y2]} {
      error "ECO routing: a marker in $report has no box: [string trim $entry]"
    }
    set name ""
    if {[regexp {srcs:([^\n]*)} $entry -> sources]} {
      foreach source $sources {
        regsub {^net:} $source {} source
        set net [$block findNet $source]
        if {$net ne "NULL" && ![$net isSpecial]} {
          set name $source
          break
        }
      }
    }
    lappend places [list $name [lmap value [list $x1 $y1 $x2 $y2] {$block micronsToDbu $value}] ""]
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
# After DRT-1231, DRT-0229 or markers left in the first attempt, the changed nets and every net with a pin or wire
# within 3 um of a failing place or marker lose their wires and guides, take new guides, and are routed again in
# detail; a guide at fault goes with its net's others. The first attempt's guides are put back first, since a guide
# at fault for DRT-0229 is one of them.
proc route_again {} {
  set block [ord::get_db_block]
  set ::guide_file $::base.first.guides
  replace_routes [dict keys $::changed]
  set file [open $::base.first.failure]
  set message [read -nonewline $file]
  close $file
  if {[regexp {DRT-(1231|0229)} $message]} {
    set file [open $::base.first.log]
    set log [read $file]
    close $file
    set places [failing_places $log]
  } elseif {[regexp {^ECO routing: \d+ markers in (\S+),} $message -> report]} {
    set places [marker_places $report]
  } else {
    error "ECO routing: the first attempt failed with $message, which no local reroute serves"
  }
  if {[llength $places] == 0} {
    error "ECO routing: $message, and no failing pin, guide or marker was found to route around"
  }
  set label [expr {[regexp {DRT-\d+} $message found] ? $found : "marker"}]
  set reach [$block micronsToDbu 3.0]
  set reroute $::changed
  set boxes {}
  foreach place $places {
    lassign $place name box guide
    lassign $box x1 y1 x2 y2
    puts [format "ECO routing: %s at net %s, %.3f %.3f to %.3f %.3f um" $label \
      [expr {$name eq "" ? "(none)" : $name}] [$block dbuToMicrons $x1] [$block dbuToMicrons $y1] \
      [$block dbuToMicrons $x2] [$block dbuToMicrons $y2]]
    if {$name ne ""} {
      dict set reroute $name 1
    }
    lappend boxes [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  }
  foreach name [nets_near $boxes] {
    dict set reroute $name 1
  }
  puts "ECO routing: $label; [dict size $reroute] nets, [dict size $::changed] of them changed, are routed again"
  global_guides [dict keys $reroute] again
  replace_routes [dict keys $reroute]
}

# ROUTING THE WHOLE BLOCK AGAIN
# The last resort, as the route stage routes: every signal and clock wire comes off, and a full global route and a
# detailed route follow. The ECO is then not metal-only, and the next check judges its timing on the new wires.
proc route_whole {} {
  set block [ord::get_db_block]
  set file [open $::base.again.failure]
  set message [read -nonewline $file]
  close $file
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO routing: the local reroute failed ($message); $destroyed nets lose their wires and the block is\
    routed again"
  # The global router takes the clock nets from the constraints.
  set_global_routing_layer_adjustment M2-M7 0.25
  estimate_parasitics -placement
  read_mode func
  global_route -congestion_iterations 50 -congestion_report_file ${::base}_congestion_whole.rpt -verbose
}

# THE ATTEMPT
# The first attempt routes only the changed nets. Routing every net that met a cell added, moved or resized as well
# (1,229 nets in round 1 of run clock_fourth) did worse: 15,376 violations after the 0th iteration and 1,302 after
# the 1st, against 1,788 and 71 for the 231 changed nets alone, since the router keeps every other net's wires fixed
# through its first three iterations and so routes more nets into the same space. A failed detailed route leaves its
# message and the router's log for the next attempt and fails the session.
set attempt $::env(ECO_ATTEMPT)
file delete $base.$attempt.failure
switch $attempt {
  first {
    global_guides [dict keys $changed] first
    replace_routes [dict keys $changed]
    set report ${base}_drc.rpt
    set iterations 24
  }
  again {
    route_again
    set report ${base}_drc_again.rpt
    set iterations 24
  }
  whole {
    route_whole
    set report ${base}_drc_whole.rpt
    set iterations 64
  }
  default {
    error "ECO routing: no attempt $attempt"
  }
}
set ::route_log ""
if {[catch {route_detail $report $iterations} message]} {
  set file [open $base.$attempt.log w]
  puts -nonewline $file $::route_log
  close $file
  set file [open $base.$attempt.failure w]
  puts $file $message
  close $file
  error $message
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
