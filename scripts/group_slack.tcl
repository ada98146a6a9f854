# Run as: IN=stage.odb openroad -no_init -exit scripts/group_slack.tcl
# Worst setup slack at SS between the registers of each pair of clock groups, in func mode. A register belongs to
# the group whose root net (core_clk_g0, core_clk_g1, core_clk_g2) reaches its clock pin, directly or through a
# clock gate. Paths between groups must keep 75 ps at placement, since the tree adds skew between the roots.
source flow/setup.tcl
read_db $::env(IN)
set_rc
read_sdc constraints/rsb_func.sdc
estimate_parasitics -placement

set margin_ps 75.0

# GROUP MEMBERSHIP
proc root_of {net} {
  set name [get_full_name $net]
  if {[regexp {^core_clk_g[0-2]$} $name]} {
    return $name
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
        return [root_of [get_nets -of_objects $pin]]
      }
    }
  }
  return ""
}

array set members {}
foreach cell [all_registers -cells] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
    set root [root_of [get_nets -of_objects $pin]]
    if {$root ne ""} {
      lappend members($root) $cell
    }
  }
}

# WORST SLACK FROM EACH GROUP TO EACH OTHER
set failed 0
foreach from {core_clk_g0 core_clk_g1 core_clk_g2} {
  puts [format "%-12s %6d registers" $from [llength $members($from)]]
}
foreach from {core_clk_g0 core_clk_g1 core_clk_g2} {
  foreach to {core_clk_g0 core_clk_g1 core_clk_g2} {
    if {$from eq $to} {
      continue
    }
    set paths [find_timing_paths -from $members($from) -to $members($to) -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "%s -> %s: no path" $from $to]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    set verdict [expr {$slack >= $margin_ps ? "met" : "MISSED"}]
    if {$slack < $margin_ps} {
      set failed 1
    }
    puts [format "%s -> %s: worst slack %.1f ps at %s (%s)" $from $to $slack $endpoint $verdict]
  }
}
if {$failed} {
  puts "FAIL: a path between groups has less than $margin_ps ps"
  exit 1
}
puts "PASS: every path between groups keeps $margin_ps ps"
