# The detailed router with the fault that FAULT names
rename detailed_route router_detailed_route
set routes 0
proc detailed_route {args} {
  incr ::routes
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  if {$::env(FAULT) eq "access" || ($::env(FAULT) eq "access_once" && $::routes == 1)
      || ($::env(FAULT) eq "access_twice" && $::routes <= 2)} {
    router_detailed_route {*}$args
    utl::error DRT 1231 "Pin $::env(PIN) does not have access point"
  }
  router_detailed_route {*}$args
  if {$::env(FAULT) eq "marker" || ($::env(FAULT) eq "marker_once" && $::routes == 1)} {
    set file [open $report a]
    # at the NAND of lane 4, which the small block's placement puts among other cells
    set box [[[ord::get_db_block] findInst nand4] getBBox]
    set block [ord::get_db_block]
    puts $file [format "violation type: Short\n\tsrcs: a3 n4\n\tbbox = ( %.3f, %.3f ) - ( %.3f, %.3f ) on Layer M2" \
      [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]] [$block dbuToMicrons [$box xMax]] \
      [$block dbuToMicrons [$box yMax]]]
    close $file
  } elseif {$::env(FAULT) eq "no_report"} {
    file delete $report
  }
}

source flow/eco_route.tcl
