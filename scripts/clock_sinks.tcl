# Clock sinks and their groups, shared by scripts/clock_report.tcl and scripts/clock_picture.tcl, so that the report
# and the picture count the same sinks.
#
# A sink is the clock pin of a scan flop (SDFH*) or of a macro. Its group is the group mux output that it hangs from
# (core_clk_g0 to core_clk_g2, or ring_clk_g), found by walking back from the sink through buffers, inverters and
# clock gates. Clock gates are no sinks.

namespace eval clock_sinks {}

# Group mux outputs: a dict of driving instance to net
proc clock_sinks::muxes {} {
  set muxes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^(core_clk_g\d+|ring_clk_g)$} [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set muxes [$iterm getInst] $net
        }
      }
    }
  }
  if {[dict size $muxes] == 0} {
    error "no driver of core_clk_g* or ring_clk_g found"
  }
  return $muxes
}

# Every sink's clock pin as a database pin
proc clock_sinks::sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      lappend sinks [$inst findITerm CLK]
    } elseif {[$master isBlock]} {
      lappend sinks [$inst findITerm clk]
    }
  }
  return $sinks
}

# The group mux output net that a sink hangs from, or "none" when the walk back reaches a port, a cell with more
# than one clock input other than a clock gate, or no driver.
proc clock_sinks::group {iterm muxes} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {[dict exists $muxes $driver]} {
      return [[dict get $muxes $driver] getName]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
    if {[llength $inputs] != 1} {
      return none
    }
    set net [[lindex $inputs 0] getNet]
  }
  return none
}

# The latest rising arrival of a clock at a pin, one value a corner, in ps: a dict of corner to time
proc clock_sinks::arrivals {pin clock} {
  set times [dict create]
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner path_clock]} {
        continue
      }
      if {$path_clock ne $clock} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $times $corner] || $time > [dict get $times $corner]} {
        dict set times $corner $time
      }
    }
    $paths finish
  }
  return $times
}

# The STA pin of a cell's output
proc clock_sinks::output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_sinks::sta_pin $iterm]
    }
  }
  error "[$inst getName] has no output"
}

proc clock_sinks::sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# min, mean and max of a list of times
proc clock_sinks::spread {times} {
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
