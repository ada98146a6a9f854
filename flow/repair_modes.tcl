source flow/backend_setup.tcl
source flow/load_split.tcl
read_stage
set_rc
estimate_parasitics -placement
set mode $::env(MODE)
read_mode $mode
set_cell_choice

# The nets of the scan_en tree: from the port through buffers, inverters and delay cells.
proc scan_en_nets {block} {
  set found {}
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# HOLD IN ONE MODE
# One session holds one mode's constraints. Shift times the chain links and the scan ports against the three shift
# clocks, capture times the ring flops against the core flops on one clock, and neither shows in func.
report_mode "$mode before repair"

# SCAN ENABLE IN CAPTURE
# scan_en is timed from the capture clock's pin with no minimum delay, while the tree clocks every flop about its
# insertion delay later, so each SE pin starts that far short of hold. Delay cells between the port and its input
# buffer, common to every SE pin, clock gate and SRAM enable, add what the worst of them lacks, measured over all SE
# pins at both corners, and repair then mends the few that remain. Each delay cell drives one cell input, so that no
# slew repair resizes it: a delay cell behind the input buffer drove the root of the whole scan_en tree, and the
# func session's repair_design swapped it for a BUFx2 (run realign_mend, capture hold -78 ps at SS on 214 SE pins
# after routing).
if {$mode eq "capture"} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set input_buffer [[lindex [$port_net getITerms] 0] getInst]
  set scan_pins [get_pins -quiet */SE]
  set before [inst_names]
  for {set stage 0} {$stage < 40} {incr stage} {
    set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -to $scan_pins -group_path_count 1] 0] slack]]
    if {$worst > 10.0} {
      break
    }
    insert_buffer -net [get_nets [[[$block findBTerm scan_en] getNet] getName]] -buffer_cell HB4xp67_ASAP7_75t_R \
      -buffer_name scan_en_delay_$stage -net_name scan_en_delay_net_$stage \
      -location [lmap value [$input_buffer getLocation] {expr {$value / 1000.0}}]
    estimate_parasitics -placement
  }
  tag_hold_cells scan_en $before
  puts [format "scan_en delay cells: %d, worst SE hold slack %.1f ps" $stage $worst]

  # SCAN ENABLE LEAVES
  # placement's repair_design leaves the scan_en tree with about 140 nets of 50 to 100 SE pins each. On the routed
  # wire, the far pins of the largest of them were slow (up to 468 ps against the 320 ps limit at SS, with a BUFx24
  # driving at about 30 ps, release run), which repair_design, on its placement estimate, does not see. Each scan_en
  # net with more than 24 SE pins therefore gets a leaf level: its SE pins are cut by location into the fewest groups
  # of at most 24 (each cut across the longer side of the group's box, sizes in proportion), and each group gets a
  # BUFx4f at its centre. Other loads of the net stay where they are.
  set se_limit 24
  set scan_nets [scan_en_nets $block]
  set leaf_nets 0
  set leaf_buffers 0
  foreach net $scan_nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    if {[llength $loads] <= $se_limit} {
      continue
    }
    incr leaf_nets
    set groups [expr {([llength $loads] + $se_limit - 1) / $se_limit}]
    foreach group [split_by_location $loads $groups] {
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach load $group {
        lassign $load iterm x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/SE"]
      }
      set units [$block getDbUnitsPerMicron]
      set location [list [expr {$sx / [llength $group] / $units}] [expr {$sy / [llength $group] / $units}]]
      insert_buffer -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_R -location $location \
        -buffer_name scan_en_leaf_$leaf_buffers -net_name scan_en_leaf_net_$leaf_buffers
      incr leaf_buffers
    }
  }
  estimate_parasitics -placement
  puts "scan_en leaves: $leaf_buffers buffers on $leaf_nets of [llength $scan_nets] scan_en nets"
  report_mode "$mode after the scan_en delay"
}

# SLEW AND SETUP IN FUNC
# The gate copies and macro buffers load the enable and scan_en nets that placement buffered. scan_en switches in
# capture, so its case analysis is lifted while repair_design buffers those nets for slew and capacitance. Both func
# sessions run it, the second after the scan_en delay cells and the hold cells of shift and capture. The margins
# leave room for routed wires, which the placement estimate undercounts: with none, 310 pins were over the 320 ps
# limit on sign-off's extraction at SS (run signoff_route_fourth).
if {$mode eq "func"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 15 -cap_margin 10
  read_mode func
  repair_timing -setup -setup_margin 5
  report_mode "$mode after setup repair"
}

set before [inst_names]
repair_timing -hold -hold_margin 5
tag_hold_cells $mode $before
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_mode "$mode after repair"

write_stage
