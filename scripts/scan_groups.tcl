read_db $::env(IN)
set block [ord::get_db_block]
set chains_per_group 8
set groups 3

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# GROUP OF A FLOP
# Up the clock pin's net through buffers, inverters and clock gates to a group mux output.
set root_group [dict create core_clk_g0 0 core_clk_g1 1 core_clk_g2 2 ring_clk_g 1]
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $::root_group [$net getName]]} {
      return [dict get $::root_group [$net getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return -1
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return -1
    }
  }
  return -1
}

# TEST_MODE NETS
# test_mode reaches the chain gates through buffers, repair buffers too, so its nets are found forward from the port.
set mode_nets [dict create]
set pending [list [[$block findBTerm test_mode] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set mode_nets $net 1
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
      lappend pending [[$cell findITerm Y] getNet]
    }
  }
}

proc chain_input {gate} {
  foreach pin {A B} {
    set net [[$gate findITerm $pin] getNet]
    if {![dict exists $::mode_nets $net]} {
      return $net
    }
  }
  return ""
}

# TRACE
# Each chain is followed back from its scan_out gate to its scan_in gate, through any buffer that hold repair put on a
# link.
set failures {}
set on_chain [dict create]
set group_count [dict create 0 0 1 0 2 0]
set lengths {}
for {set chain 0} {$chain < $groups * $chains_per_group} {incr chain} {
  set group [expr {$chain / $chains_per_group}]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    lappend failures "scan_out\[$chain\] missing"
    continue
  }
  set flops {}
  set net [chain_input [[driver_of [$port getNet]] getInst]]
  set reached_head 0
  while {$net ne ""} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $cell
      set net [[$cell findITerm SI] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match AND2* $master]} {
      set reached_head 1
      set net [chain_input $cell]
      while {$net ne "" && [llength [$net getBTerms]] == 0} {
        set source [driver_of $net]
        if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
          break
        }
        set net [[[$source getInst] findITerm A] getNet]
      }
      set in_port [expr {$net eq "" ? "" : [lindex [$net getBTerms] 0]}]
      if {$in_port eq "" || [$in_port getName] ne "scan_in\[$chain\]"} {
        lappend failures "chain $chain does not start at scan_in\[$chain\]"
      }
      break
    } else {
      lappend failures "chain $chain passes through [$cell getName] ($master)"
      break
    }
  }
  if {!$reached_head} {
    lappend failures "chain $chain does not reach a scan_in gate"
  }
  if {[llength $flops] == 0} {
    lappend failures "chain $chain is empty"
    continue
  }
  if {[regexp {\.sync0} [[lindex $flops 0] getName]]} {
    lappend failures "chain $chain ends on the synchronizer stage [[lindex $flops 0] getName]"
  }
  foreach flop $flops {
    if {[dict exists $on_chain $flop]} {
      lappend failures "[$flop getName] is on chains [dict get $on_chain $flop] and $chain"
    }
    dict set on_chain $flop $chain
    set flop_group [clock_group $flop]
    if {$flop_group != $group} {
      lappend failures "chain $chain (group $group) holds [$flop getName] clocked from group $flop_group"
    }
    dict incr group_count $group
  }
  lappend lengths [llength $flops]
}

# BALANCE
set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr total
    if {![dict exists $on_chain $inst]} {
      lappend failures "[$inst getName] is on no chain"
    }
  }
}
set report [open $::env(OUT) w]
puts $report "scan flops $total, chains [llength $lengths], lengths [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}] to [tcl::mathfunc::max 0 {*}$lengths]"
set third [expr {$total / double($groups)}]
for {set group 0} {$group < $groups} {incr group} {
  set count [dict get $group_count $group]
  set off [expr {100.0 * ($count - $third) / $third}]
  puts $report [format "group %d: %d flops, %+.2f%% from a third (limit 5%%)" $group $count $off]
  if {abs($off) > 5.0} {
    lappend failures [format "group %d is %+.2f%% from a third" $group $off]
  }
}
if {[llength $lengths] != $groups * $chains_per_group} {
  lappend failures "[llength $lengths] chains, not [expr {$groups * $chains_per_group}]"
}
foreach failure [lrange $failures 0 19] {
  puts $report "FAIL $failure"
}
if {[llength $failures] > 20} {
  puts $report "FAIL and [expr {[llength $failures] - 20}] more"
}
puts $report [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
close $report
puts [exec cat $::env(OUT)]
if {[llength $failures] > 0} {
  exit 1
}
