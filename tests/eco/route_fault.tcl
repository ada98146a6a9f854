# The ECO routing step with the fault that FAULT names in its detailed router. Run without ECO_ATTEMPT, this is the
# step itself, whose attempts run this file again; run with it, this is one attempt, whose router has the fault.
if {![info exists ::env(ECO_ATTEMPT)]} {
  set ::env(ECO_ATTEMPT_SCRIPT) [file normalize [info script]]
  source flow/eco_route.tcl
} else {
  rename detailed_route router_detailed_route
  proc detailed_route {args} {
    set attempt [lsearch -exact {first again whole} $::env(ECO_ATTEMPT)]
    set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
    if {$::env(FAULT) eq "access" || ($::env(FAULT) eq "access_once" && $attempt == 0)
        || ($::env(FAULT) eq "access_twice" && $attempt <= 1)} {
      router_detailed_route {*}$args
      utl::error DRT 1231 "Pin $::env(PIN) does not have access point"
    }
    router_detailed_route {*}$args
    if {$::env(FAULT) eq "marker" || ($::env(FAULT) eq "marker_once" && $attempt == 0)} {
      set file [open $report a]
      # at the NAND of lane 4, which the small block's placement puts among other cells
      set block [ord::get_db_block]
      set box [[$block findInst nand4] getBBox]
      puts $file [format "violation type: Short\n\tsrcs: a3 n4\n\tbbox = ( %.3f, %.3f ) - ( %.3f, %.3f ) on Layer M2" \
        [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]] [$block dbuToMicrons [$box xMax]] \
        [$block dbuToMicrons [$box yMax]]]
      close $file
    } elseif {$::env(FAULT) eq "no_report"} {
      file delete $report
    }
  }

  source flow/eco_attempt.tcl
}
