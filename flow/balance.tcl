source flow/backend_setup.tcl
read_stage
set_rc
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# BALANCE
# The own check of insertion and skew judges core_clk in func, where each group's clock comes from the trunk through
# the func input of its mux, so the func arrivals at SS are what is balanced: in capture, which runs every group on
# scan_clk_0 through the mux cluster, group 0 came out balanced and then arrived about 30 ps after groups 1 and 2 in
# func (run route_fourth). Each leaf net whose sinks are early on average gets a buffer at its driver, one a round,
# until every leaf lies within three quarters of a buffer delay below the target, the 95th percentile of the leaves'
# means before any padding. Macro clock pins count as sinks. The ring flops run on ring_clk in func and are not
# padded. A pad buffer drives the leaf's sinks from then on, so it takes the leaf driver's own buffer where that is
# stronger than BUFx4: a BUFx4 pad on a 68 um leaf gave 67.5 ps of clock slew at TT (limit 60 ps, run route_fourth).
proc sink_arrivals {corner clock} {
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
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock] \
            && $path_corner eq $corner && $path_clock eq $clock} {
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

read_mode func
set pad_step 20.0
set pads 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [sink_arrivals slow core_clk]
  set means [leaf_means $arrivals]
  lassign [spread $arrivals] earliest latest
  if {$round == 0} {
    set core_means [lsort -real [dict values $means]]
    set target [lindex $core_means [expr {int(0.95 * ([llength $core_means] - 1))}]]
    foreach {net mean} [lrange [lsort -stride 2 -index 1 -real -decreasing $means] 0 9] {
      puts [format "late leaf %s driven by %s: %.1f ps" [$net getName] [[driver_of $net] getName] $mean]
    }
  }
  puts [format "balance round %d: %d sinks on %d leaves, arrival %.1f to %.1f ps, target leaf mean %.1f ps" \
    $round [dict size $arrivals] [dict size $means] $earliest $latest $target]
  set padded 0
  dict for {net mean} $means {
    if {$target - $mean < 0.75 * $pad_step} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set pad_cell BUFx4_ASAP7_75t_SL
    if {[regexp {^BUFx(\d+)} [[$driver getMaster] getName] -> drive] && $drive > 4} {
      set pad_cell [[$driver getMaster] getName]
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $pad_cell -buffer_name clkpad_$pads \
      -net_name clkpad_net_$pads -location [lmap value [$driver getLocation] {expr {$value / 1000.0}}]
    incr pads
    incr padded
  }
  if {$padded == 0} {
    break
  }
}
puts "balance: $pads pad buffers"
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [spread [sink_arrivals slow core_clk]] earliest latest
puts [format "balanced: func arrival at SS %.1f to %.1f ps, skew %.1f ps" $earliest $latest [expr {$latest - $earliest}]]
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_stage
