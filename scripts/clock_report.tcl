source flow/backend_setup.tcl
read_stage
set_rc

# PARASITICS
# SPEF when the stage has it, one file a corner, else the estimate of the stage.
if {[info exists ::env(SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
  }
} elseif {[info exists ::env(ROUTED)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_mode func

set insertion_limit 350.0
set skew_limit 80.0

# SINKS
# Every flop clock pin and every macro clock pin that core_clk reaches. Clock gates are no sinks.
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend sinks [get_pins -quiet "[$inst getName]/CLK"]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sinks [get_pins -quiet "[$inst getName]/clk"]
  }
}

# ARRIVALS
# The latest rising arrival of core_clk at each sink and corner, from the port, with the SDC's derates.
sta::worst_slack_cmd max
set arrivals [dict create]
set unclocked 0
foreach pin $sinks {
  if {$pin eq ""} {
    incr unclocked
    continue
  }
  set found 0
  foreach vertex [[lindex $pin 0] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        continue
      }
      if {$clock ne "core_clk"} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      set key [list $corner [get_full_name $pin]]
      if {![dict exists $arrivals $key] || $time > [dict get $arrivals $key]} {
        dict set arrivals $key $time
      }
      set found 1
    }
    $paths finish
  }
}

set report [open $::env(OUT) w]
set failed {}
foreach corner $corners {
  set latest ""
  set earliest ""
  set count 0
  set macro_latest ""
  set macro_earliest ""
  dict for {key time} $arrivals {
    lassign $key sink_corner name
    if {$sink_corner ne $corner} {
      continue
    }
    incr count
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time $name]
    }
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time $name]
    }
    if {[string match */clk $name]} {
      if {$macro_latest eq "" || $time > [lindex $macro_latest 0]} {
        set macro_latest [list $time $name]
      }
      if {$macro_earliest eq "" || $time < [lindex $macro_earliest 0]} {
        set macro_earliest [list $time $name]
      }
    }
  }
  if {$count == 0} {
    lappend failed "$corner: core_clk reaches no sink"
    continue
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts $report [format "%s sinks %d" $corner $count]
  puts $report [format "%s insertion %.1f ps (limit %.0f) at %s" $corner $insertion $insertion_limit [lindex $latest 1]]
  puts $report [format "%s earliest %.1f ps at %s" $corner [lindex $earliest 0] [lindex $earliest 1]]
  puts $report [format "%s skew %.1f ps (limit %.0f)" $corner $skew $skew_limit]
  if {$macro_latest ne ""} {
    puts $report [format "%s macro clock pins %.1f to %.1f ps" $corner [lindex $macro_earliest 0] [lindex $macro_latest 0]]
  }
  if {$insertion > $insertion_limit} {
    lappend failed [format "%s insertion %.1f ps" $corner $insertion]
  }
  if {$skew > $skew_limit} {
    lappend failed [format "%s skew %.1f ps" $corner $skew]
  }
}
puts $report "sinks without a core_clk arrival: [expr {[llength $sinks] - [dict size $arrivals] / [llength $corners]}]"

# Every sink's arrival, for the spread by group and by clock gate
set table [open [file rootname $::env(OUT)].tsv w]
puts $table "corner\tsink\tarrival_ps"
dict for {key time} $arrivals {
  puts $table [format "%s\t%s\t%.1f" {*}$key $time]
}
close $table

if {[llength $failed] > 0} {
  puts $report "FAIL [join $failed {, }]"
} else {
  puts $report "PASS"
}
close $report
puts [exec cat $::env(OUT)]
if {[llength $failed] > 0} {
  exit 1
}
