source flow/backend_setup.tcl
read_stage
set_rc

# PARASITICS
# SPEF when the stage has it, one file a corner, else the stage's own estimate.
if {[info exists ::env(SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
  }
} elseif {[info exists ::env(ROUTED)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set mode $::env(MODE)
read_mode $mode

set report [open $::env(OUT) w]
foreach corner $corners {
  puts $report [format "%s %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps TNS %.1f ps" $mode $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(OUT)
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $::env(OUT)
}
puts [exec head -2 $::env(OUT)]
