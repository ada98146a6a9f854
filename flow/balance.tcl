source flow/backend_setup.tcl
read_stage
set_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

global_route_parasitics
read_mode func

# ARRIVALS
# The latest rising arrival of core_clk at SS at every flop and macro clock pin, by leaf net.
proc sink_arrivals {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      set pin [get_pins -quiet "[$inst getName]/CLK"]
    } elseif {[$master isBlock]} {
      set pin [get_pins -quiet "[$inst getName]/clk"]
    } else {
      continue
    }
    foreach vertex [[lindex $pin 0] vertices] {
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock] \
            && $corner eq "slow" && $clock eq "core_clk"} {
          dict set arrivals [sta::sta_to_db_pin $pin] [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
  return $arrivals
}

proc leaf_means {arrivals} {
  set leaves [dict create]
  dict for {iterm time} $arrivals {
    dict lappend leaves [$iterm getNet] $time
  }
  set means [dict create]
  dict for {net times} $leaves {
    dict set means $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc spread {arrivals} {
  set times [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The region wire that a leaf hangs from: the net driven by a BUFx24 whose input is a group driver's net.
proc region_of {net} {
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[regexp {_region_\d+$} [$driver getName]]} {
      return $net
    }
    set input [input_of $driver]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

proc timing_update {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

sta::worst_slack_cmd max
set arrivals [sink_arrivals]
set means [leaf_means $arrivals]
lassign [spread $arrivals] earliest latest
puts [format "before balance: %d sinks on %d leaves, arrival %.1f to %.1f ps" [dict size $arrivals] [dict size $means] \
  $earliest $latest]
foreach {net mean} [lrange [lsort -stride 2 -index 1 -real -decreasing $means] 0 9] {
  puts [format "late leaf %s driven by %s: %.1f ps" [$net getName] [[driver_of $net] getName] $mean]
}

# LATE TAIL
# A leaf more than 15 ps later than the median leaf of its region gets a stronger driver: a leaf buffer becomes a
# BUFx16f and a gate copy an ICGx5.
set regions [dict create]
dict for {net mean} $means {
  dict lappend regions [region_of $net] $mean
}
global_route -start_incremental
estimate_parasitics -placement
set strengthened 0
dict for {net mean} $means {
  set region [region_of $net]
  set sorted [lsort -real [dict get $regions $region]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  if {$mean - $median <= 15.0} {
    continue
  }
  set driver [driver_of $net]
  set name [[$driver getMaster] getName]
  if {[regexp {^BUFx(4|8|12)_} $name]} {
    $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    incr strengthened
  } elseif {[string match ICGx4_* $name]} {
    $driver swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    incr strengthened
  }
}
timing_update
puts "late tail: $strengthened leaf drivers strengthened"

# TARGET
# The latest leaf mean less 35 ps, so that with about 10 ps of spread inside a leaf the skew stays near 50 ps.
set arrivals [sink_arrivals]
set means [leaf_means $arrivals]
set target [expr {[tcl::mathfunc::max {*}[dict values $means]] - 35.0}]
puts [format "target leaf mean %.1f ps" $target]

# REGION PADS
# A region whose earliest leaf lies a pad delay or more below the target gets a BUFx4 ahead of its driver's input,
# one a round, so that the regions near the cluster are delayed once, above their leaves. The pad drives only the
# driver's input, and the driver still drives the region wire. Pads of BUFx24 on the region wire, 40 of them beside
# the region drivers in the mux cluster, set the worst static drop of the workload (15.4 mV, 2.45% against 2.4%, at
# the cluster in run clock_fourth). A region pad must leave the region's latest leaf at or below the latest of all,
# or it raises the insertion (first balance of this tree: 346.5 to 366.1 ps).
set region_pad 20.0
set pads 0
for {set round 0} {$round < 6} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest_leaf [dict create]
  set latest_leaf [dict create]
  dict for {net mean} $means {
    set region [region_of $net]
    if {$region eq "NULL"} {
      continue
    }
    if {![dict exists $earliest_leaf $region] || $mean < [dict get $earliest_leaf $region]} {
      dict set earliest_leaf $region $mean
    }
    if {![dict exists $latest_leaf $region] || $mean > [dict get $latest_leaf $region]} {
      dict set latest_leaf $region $mean
    }
  }
  global_route -start_incremental
  estimate_parasitics -placement
  set padded 0
  dict for {region mean} $earliest_leaf {
    if {$target - $mean < $region_pad || $latest - [dict get $latest_leaf $region] < $region_pad} {
      continue
    }
    set driver [driver_of $region]
    insert_buffer -load_pins [get_pins "[$driver getName]/[[[input_of $driver] getMTerm] getName]"] \
      -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name region_pad_$pads -net_name region_pad_net_$pads \
      -location [lmap value [$driver getLocation] {expr {$value / double($dbu)}}]
    incr pads
    incr padded
  }
  timing_update
  set means [leaf_means [sink_arrivals]]
  puts "region pads round $round: $padded"
  if {$padded == 0} {
    break
  }
}

# LEAF PADS
# A leaf whose mean lies below the target by three quarters of a pad delay or more gets a BUFx4 ahead of its
# driver's clock input, so the driver still drives the leaf. A tree buffer's leaf can also carry gate copies, whose
# own leaves the pad delays as well, so the test takes the latest leaf below the driver, not the leaf alone. A pad
# judged on the leaf alone put 17.5 ps ahead of 11 gate copies at 334 ps and set the insertion at 350 ps. Within a
# round, a leaf above or below one padded in that round waits for the next.
proc nets_above {net} {
  set above {}
  for {set step 0} {$step < 16} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [regexp {_region_\d+$} [$driver getName]]} {
      break
    }
    set input [input_of $driver]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    lappend above $net
  }
  return $above
}

proc latest_below {means} {
  set latest $means
  dict for {net mean} $means {
    foreach above [nets_above $net] {
      if {![dict exists $latest $above] || [dict get $latest $above] < $mean} {
        dict set latest $above $mean
      }
    }
  }
  return $latest
}

set leaf_pad 14.0
set leaf_pads 0
for {set round 0} {$round < 6} {incr round} {
  global_route -start_incremental
  estimate_parasitics -placement
  set padded 0
  set below [latest_below $means]
  set padded_nets [dict create]
  set above_padded [dict create]
  dict for {net mean} $means {
    if {$target - [dict get $below $net] < 0.75 * $leaf_pad || [dict exists $above_padded $net]} {
      continue
    }
    set above [nets_above $net]
    set waits 0
    foreach other $above {
      if {[dict exists $padded_nets $other]} {
        set waits 1
      }
    }
    if {$waits} {
      continue
    }
    set driver [driver_of $net]
    set input [input_of $driver]
    if {$driver eq "NULL" || $input eq "NULL"} {
      continue
    }
    insert_buffer -load_pins [get_pins "[$driver getName]/[[$input getMTerm] getName]"] -buffer_cell BUFx4_ASAP7_75t_SL \
      -buffer_name leaf_pad_$leaf_pads -net_name leaf_pad_net_$leaf_pads \
      -location [lmap value [$driver getLocation] {expr {$value / double($dbu)}}]
    dict set padded_nets $net 1
    foreach other $above {
      dict set above_padded $other 1
    }
    incr leaf_pads
    incr padded
  }
  timing_update
  set arrivals [sink_arrivals]
  set means [leaf_means $arrivals]
  lassign [spread $arrivals] earliest latest
  puts [format "leaf pads round %d: %d, arrival %.1f to %.1f ps" $round $padded $earliest $latest]
  if {$padded == 0} {
    break
  }
}
lassign [spread $arrivals] earliest latest
puts [format "balanced: %d region pads, %d leaf pads; func arrival at SS %.1f to %.1f ps, skew %.1f ps" $pads $leaf_pads \
  $earliest $latest [expr {$latest - $earliest}]]

detailed_placement
check_placement -verbose
global_connect
check_supplies

write_stage
