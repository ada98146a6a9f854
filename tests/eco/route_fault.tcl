# The detailed router with the fault that FAULT names
rename detailed_route router_detailed_route
set routes 0
proc detailed_route {args} {
  incr ::routes
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  if {$::env(FAULT) eq "access" || ($::env(FAULT) eq "access_once" && $::routes == 1)} {
    router_detailed_route {*}$args
    utl::error DRT 1231 "Pin $::env(PIN) does not have access point"
  }
  router_detailed_route {*}$args
  if {$::env(FAULT) eq "marker"} {
    set file [open $report a]
    puts $file "violation type: Short\n\tsrcs: a3 n4\n\tbbox = ( 4.0, 2.6 ) - ( 4.1, 2.7 ) on Layer M2"
    close $file
  } elseif {$::env(FAULT) eq "no_report"} {
    file delete $report
  }
}

source flow/eco_route.tcl
