source flow/backend_setup.tcl
read_stage
set_rc

# PARASITICS
# SPEF when the stage has it, one file a corner, else the estimate of the stage.
if {[info exists ::env(SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
  }
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  global_route_parasitics
} else {
  estimate_parasitics -placement
}
read_mode func

set insertion_limit 350.0
set skew_limit 80.0

# SINKS
# Every flop clock pin and every macro clock pin, each with the group mux that it hangs from (scripts/clock_sinks.tcl,
# which the clock picture shares). Clock gates are no sinks.
source [file join [file dirname [info script]] clock_sinks.tcl]
set muxes [clock_sinks::muxes]
set sinks {}
set sink_group [dict create]
foreach iterm [clock_sinks::sinks] {
  set pin [clock_sinks::sta_pin $iterm]
  lappend sinks $pin
  if {$pin ne ""} {
    dict set sink_group [get_full_name $pin] [clock_sinks::group $iterm $muxes]
  }
}

# ARRIVALS
# The latest rising arrival of core_clk at each sink and corner, from the port, with the SDC's derates, and at each
# group mux output.
sta::worst_slack_cmd max
set arrivals [dict create]
set unclocked 0
foreach pin $sinks {
  if {$pin eq ""} {
    incr unclocked
    continue
  }
  dict for {corner time} [clock_sinks::arrivals $pin core_clk] {
    dict set arrivals [list $corner [get_full_name $pin]] $time
  }
}
set mux_arrivals [dict create]
dict for {mux net} $muxes {
  set pin [clock_sinks::output_pin $mux]
  dict for {corner time} [clock_sinks::arrivals $pin core_clk] {
    dict set mux_arrivals [list $corner [$net getName]] $time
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
  # By group: the sinks' arrivals, the group mux output's arrival (root to mux) and the rest (mux to leaf)
  set by_group [dict create]
  dict for {key time} $arrivals {
    lassign $key sink_corner name
    if {$sink_corner eq $corner} {
      dict lappend by_group [dict get $sink_group $name] $time
    }
  }
  foreach group [lsort [dict keys $by_group]] {
    lassign [clock_sinks::spread [dict get $by_group $group]] low mean high
    set line [format "%s group %s: %d sinks, insertion min / mean / max %.1f / %.1f / %.1f ps, skew %.1f ps" $corner \
      $group [llength [dict get $by_group $group]] $low $mean $high [expr {$high - $low}]]
    if {[dict exists $mux_arrivals [list $corner $group]]} {
      set root [dict get $mux_arrivals [list $corner $group]]
      append line [format "; root to mux %.1f ps, mux to leaf min / mean / max %.1f / %.1f / %.1f ps" $root \
        [expr {$low - $root}] [expr {$mean - $root}] [expr {$high - $root}]]
    }
    puts $report $line
  }
  if {[dict exists $by_group none]} {
    lappend failed "$corner: [llength [dict get $by_group none]] sinks hang from no group mux"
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
puts $table "corner\tsink\tgroup\tarrival_ps"
dict for {key time} $arrivals {
  lassign $key corner name
  puts $table [format "%s\t%s\t%s\t%.1f" $corner $name [dict get $sink_group $name] $time]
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
