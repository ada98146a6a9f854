source flow/setup.tcl
read_stage
set_rc
set mode $::env(MODE)

# CONSTRAINTS
# A constraint that matches nothing only warns in OpenSTA, so any warning while the SDC is read fails the stage.
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/rsb_$mode.sdc"}]
tee -variable sdc_log -quiet [list read_sdc $sdc]
if {[regexp -line {^.*(WARNING|Warning|ERROR|Error).*$} $sdc_log line]} {
  puts $sdc_log
  error "$sdc: $line"
}
estimate_parasitics -placement

# OpenSTA passes no edge through an ICG whose ENA or SE is held at a constant (SE in shift, ENA of the bank ports
# in BIST), so their registers and macros look unclocked here although sign-off times them. Those are counted, not failed. The
# reset synchronizer's input is bounded by set_max_delay alone, which check_setup doesn't count.
proc behind_held_gate {cell} {
  foreach clock_pin [get_pins -of_objects $cell] {
    if {![string equal -nocase [get_property $clock_pin lib_pin_name] CLK]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
      set gate [get_cells -of_objects $driver]
      if {![string match ICG* [get_property $gate ref_name]]} {
        continue
      }
      foreach control [get_pins -of_objects $gate] {
        if {[get_property $control lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $control] in {0 1}} {
          return 1
        }
      }
    }
  }
  return 0
}

tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -loops -generated_clocks}
set unconstrained {}
set behind_held_gate 0
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set pattern [string map {[ \[ ] \]} $name]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $pattern]
  } elseif {[behind_held_gate [get_cells -of_objects $pin]]} {
    incr behind_held_gate
    continue
  }
  if {[llength $pin] != 1} {
    lappend unconstrained $name
    continue
  }

  # A macro input or an output port fed only from such registers has no clocked arrival either.
  set starts [get_fanin -to $pin -startpoints_only -only_cells -flat]
  set fed_from_held 0
  foreach start $starts {
    incr fed_from_held [behind_held_gate $start]
  }
  if {[llength $starts] > 0 && $fed_from_held == [llength $starts]} {
    incr behind_held_gate
    continue
  }

  tee -variable path -quiet [list report_checks -to $pin -format end]
  if {![regexp {\(MET\)|\(VIOLATED\)} $path]} {
    lappend unconstrained $name
  }
}
set report [open $::env(OUT) w]
puts $report "mode $mode, SS, ideal clocks, placement parasitics\n"
puts $report "check_setup:\n$setup_log"
puts $report "endpoints behind a clock gate that the case analysis holds: $behind_held_gate\n"
if {[llength $unconstrained] > 0} {
  close $report
  error "unconstrained or unclocked in $mode: [lrange $unconstrained 0 9]"
}

# TIMING
tee -variable wns -quiet {report_worst_slack -max -digits 1}
tee -variable tns -quiet {report_tns -digits 1}
tee -variable hold -quiet {report_worst_slack -min -digits 1}
puts $report "setup $wns\nsetup $tns\nhold $hold\n"
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $::env(OUT)
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(OUT)
puts [exec head -12 $::env(OUT)]
