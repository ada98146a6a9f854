# ECO ROUTING
# The routing step of an ECO round routes again the nets that the round's sessions changed. It runs up to three
# attempts, each in a session of its own from the step's input (flow/eco_attempt.tcl): the changed nets alone; after
# DRT-1231, DRT-0229 or markers left, those nets and every net within 3 um of a failing place; and, when that fails
# too, the whole block from a full global route. Any other failure, or a failure of the last attempt, stops the step
# without a database. Each attempt has its own session because the detailed router keeps its own copy of the block
# between runs in one session: in round 1 of run clock_fourth the local reroute and then the whole reroute, run in
# the session whose first route had stopped on DRT-1231, both ended on the same 43 markers, while the same whole
# reroute in a fresh session ended on none.
set base $::env(REPORTS_DIR)/[file rootname [file tail $::env(OUT)]]
set script [expr {[info exists ::env(ECO_ATTEMPT_SCRIPT)] ? $::env(ECO_ATTEMPT_SCRIPT) : "flow/eco_attempt.tcl"}]
file delete $::env(OUT)

# The attempt's failure message when its detailed route failed, nothing when it wrote the database; any other
# failure stops the step.
proc run_attempt {attempt} {
  set failure $::base.$attempt.failure
  file delete $failure
  set ::env(ECO_ATTEMPT) $attempt
  set failed [catch {exec [info nameofexecutable] -no_init -exit $::script >@ stdout 2>@ stderr} message]
  unset ::env(ECO_ATTEMPT)
  if {!$failed} {
    if {![file exists $::env(OUT)]} {
      error "ECO routing: the $attempt attempt ended without writing $::env(OUT)"
    }
    return ""
  }
  if {![file exists $failure]} {
    error "ECO routing: the $attempt attempt stopped ($message)"
  }
  set file [open $failure]
  set text [read -nonewline $file]
  close $file
  return $text
}

proc local {failure} {
  return [regexp {DRT-(1231|0229)|^ECO routing: \d+ markers in } $failure]
}

set failure [run_attempt first]
if {$failure ne ""} {
  puts "ECO routing: first route: $failure"
  if {![local $failure]} {
    error $failure
  }
  set failure [run_attempt again]
  if {$failure ne ""} {
    puts "ECO routing: local reroute: $failure"
    if {![local $failure]} {
      error $failure
    }
    set failure [run_attempt whole]
    if {$failure ne ""} {
      error $failure
    }
  }
}
puts "ECO routing: $::env(OUT) written"
