source flow/backend_setup.tcl

# ROUTE MARKERS
# The detailed route can end with a few markers (one M2 spacing marker on the first route of the mended RTL, run
# realign_mend), and sign-off's routing check, and with it the first ECO check, fails on any. The nets within 3 um
# of each marker are then routed again by the ECO routing step's local reroute (flow/eco_attempt.tcl, attempt
# again), in a session of its own, which fails on any marker left. That attempt reads the first attempt's failure
# message, so the message is written here in its form. A route with no marker passes on unchanged.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[catch {open $report} file]} {
  error "route markers: no DRC report to read ($file)"
}
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
file delete $::env(OUT)

if {$markers == 0} {
  file copy $::env(IN) $::env(OUT)
  puts "route markers: none in $report"
} else {
  puts "route markers: $markers in $report; the nets around them are routed again"
  set base $::env(REPORTS_DIR)/[file rootname [file tail $::env(OUT)]]
  set file [open $base.first.failure w]
  puts $file "ECO routing: $markers markers in $report, left by the route stage"
  close $file
  close [open $base.first.guides w]
  set ::env(ECO_ATTEMPT) again
  set ::env(NET_LISTS) ""
  exec [info nameofexecutable] -no_init -exit flow/eco_attempt.tcl >@ stdout 2>@ stderr
  if {![file exists $::env(OUT)]} {
    error "route markers: the local reroute ended without writing $::env(OUT)"
  }
  puts "route markers: $::env(OUT) written with no marker"
}
