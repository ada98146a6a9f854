source flow/setup.tcl
read_stage

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chains_per_group 8

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# GROUP CLOCK ROOTS
# The RTL names the mux outputs core_clk_g0 to core_clk_g2 and ring_clk_g.
foreach group {0 1 2} {
  set root_net($group) [$block findNet core_clk_g$group]
  if {$root_net($group) eq "NULL"} {
    error "no net core_clk_g$group"
  }
  set group_of_root([$root_net($group) getName]) $group
}
set ring_root [$block findNet ring_clk_g]
if {$ring_root eq "NULL"} {
  error "no net ring_clk_g"
}

# FLOPS AND THEIR CLOCK GATES
# A flop hangs on a group mux directly or through one ICG. Ring-domain flops stay on ring_clk_g.
set flops {}
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [driver_of $clock_net]
  set gate($inst) NULL
  if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
    set gate($inst) $driver
    set clock_net [[$driver findITerm CLK] getNet]
  }
  if {$clock_net eq $ring_root} {
    lappend ring_flops $inst
  } elseif {[info exists group_of_root([$clock_net getName])]} {
    lappend core_flops $inst
  } else {
    error "[$inst getName] is clocked from [$clock_net getName], not from a group mux"
  }
}

# SYNCHRONIZER PAIRS
# Each first stage is followed in its chain by its own second stage, so no chain ends on a first stage and the
# first stage feeds nothing but the second.
set second_stages {}
foreach inst $flops {
  set name [$inst getName]
  if {![regexp {^(.*\.u_\w*sync\w*\.)sync0(\[\d+\])?\$} $name -> prefix bit]} {
    continue
  }
  set partners {}
  foreach other $flops {
    set other_name [$other getName]
    if {$other ne $inst && [string first $prefix $other_name] == 0 && ![string match *sync0* $other_name]
        && ($bit eq "" || [string first $bit $other_name] >= 0)} {
      lappend partners $other
    }
  }
  if {[llength $partners] != 1} {
    error "$name: [llength $partners] second stages found"
  }
  set second_stage($inst) [lindex $partners 0]
  lappend second_stages [lindex $partners 0]
}

# GROUPS BY LOCATION
# Core flops sorted west to east give a third of all flops to group 0 and a third to group 2. The ring flops stay on
# ring_clk_g, whose mux takes scan_clk_1 in shift, so they belong to group 1 wherever they stand. A clock gate keeps
# the few flops it has across a boundary, so that no clone drives a handful of flops. That moves flops between
# groups, so the two boundaries are shifted until each group holds its third again.
set total [llength $flops]
set third [expr {int(round($total / 3.0))}]
set by_x [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $core_flops]

# CENTRAL GAP
# Every core flop above the band between the two sample macros that bound the central gap belongs to group 1, so
# that one group's tree reaches up the gap. The band boundaries then balance the groups around it.
set macro_edges {}
set band_top 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *g_sample* [$inst getName]]} {
    set box [$inst getBBox]
    lappend macro_edges [list [$box xMin] [$box xMax]]
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set macro_edges [lsort -integer -index 0 $macro_edges]
set gap_west 0
set gap_east 0
for {set index 1} {$index < [llength $macro_edges]} {incr index} {
  set west [lindex $macro_edges [expr {$index - 1}] 1]
  set east [lindex $macro_edges $index 0]
  if {$east - $west > $gap_east - $gap_west} {
    set gap_west $west
    set gap_east $east
  }
}
set gap_flops [dict create]
foreach inst $core_flops {
  if {[centre_y $inst] > $band_top && [centre_x $inst] > $gap_west && [centre_x $inst] < $gap_east} {
    dict set gap_flops $inst 1
  }
}
puts [format "central gap from %.1f to %.1f um above %.1f um: %d core flops in group 1" [expr {$gap_west / $dbu}] \
  [expr {$gap_east / $dbu}] [expr {$band_top / $dbu}] [dict size $gap_flops]]
set gated_flops [dict create]
foreach inst $core_flops {
  if {$gate($inst) ne "NULL"} {
    dict lappend gated_flops $gate($inst) $inst
  }
}
set smallest_clone 16
set west_boundary $third
set east_boundary [expr {[llength $by_x] - $third}]
for {set round 0} {$round < 20} {incr round} {
  set index 0
  foreach inst $by_x {
    set location_group($inst) [expr {$index < $west_boundary ? 0 : ($index >= $east_boundary ? 2 : 1)}]
    incr index
  }
  foreach inst $ring_flops {
    set location_group($inst) 1
  }
  dict for {inst _} $gap_flops {
    set location_group($inst) 1
  }
  foreach first [array names second_stage] {
    set location_group($second_stage($first)) $location_group($first)
  }
  dict for {icg members} $gated_flops {
    set count [dict create 0 0 1 0 2 0]
    foreach inst $members {
      dict incr count $location_group($inst)
    }
    set main [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
    set main_group($icg) $main
    foreach inst $members {
      if {[dict get $count $location_group($inst)] < $smallest_clone} {
        set location_group($inst) $main
      }
    }
  }
  dict for {inst _} $gap_flops {
    set location_group($inst) 1
  }
  set group_count [dict create 0 0 1 0 2 0]
  foreach inst $flops {
    dict incr group_count $location_group($inst)
  }
  set west_error [expr {$third - [dict get $group_count 0]}]
  set east_error [expr {$third - [dict get $group_count 2]}]
  if {abs($west_error) <= 8 && abs($east_error) <= 8} {
    break
  }
  incr west_boundary $west_error
  incr east_boundary [expr {-$east_error}]
}

# RE-HOME CLOCKS
# A flop or clock gate whose group differs from its RTL mux moves to its group's mux. A gate whose flops stand in two
# groups gets a clone, with the same enables, for the flops of the second group.
set rehomed_flops 0
set rehomed_gates 0
set clones 0
proc move_clock {iterm net} {
  $iterm disconnect
  $iterm connect $net
}
foreach inst $core_flops {
  if {$gate($inst) ne "NULL"} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne $root_net($location_group($inst))} {
    move_clock [$inst findITerm CLK] $root_net($location_group($inst))
    incr rehomed_flops
  }
}
dict for {icg members} $gated_flops {
  set main $main_group($icg)
  set clock [$icg findITerm CLK]
  if {[$clock getNet] ne $root_net($main)} {
    move_clock $clock $root_net($main)
    incr rehomed_gates
  }
  foreach other {0 1 2} {
    if {$other == $main} {
      continue
    }
    set moved {}
    foreach inst $members {
      if {$location_group($inst) == $other} {
        lappend moved $inst
      }
    }
    if {[llength $moved] == 0} {
      continue
    }
    set clone [odb::dbInst_create $block [$icg getMaster] "[$icg getName]_g$other"]
    set gated [odb::dbNet_create $block "[[[$icg findITerm GCLK] getNet] getName]_g$other"]
    [$clone findITerm CLK] connect $root_net($other)
    [$clone findITerm ENA] connect [[$icg findITerm ENA] getNet]
    [$clone findITerm SE] connect [[$icg findITerm SE] getNet]
    [$clone findITerm GCLK] connect $gated
    set sum_x 0
    set sum_y 0
    foreach inst $moved {
      move_clock [$inst findITerm CLK] $gated
      incr sum_x [centre_x $inst]
      incr sum_y [centre_y $inst]
    }
    $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}

# CHAIN ORDER
# Each group is cut west to east into eight strips of equal count, one chain each. A chain runs north up the west half
# of its strip and back south down the east half, so it starts and ends near the south edge, where its ports are.
proc by_y {a b} {
  expr {[centre_y $a] - [centre_y $b]}
}
set chain_flops [dict create]
foreach g {0 1 2} {
  set members {}
  foreach inst $flops {
    if {$location_group($inst) == $g && [lsearch -exact $second_stages $inst] < 0} {
      lappend members $inst
    }
  }
  set members [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $members]
  set count [llength $members]
  for {set strip 0} {$strip < $chains_per_group} {incr strip} {
    set first [expr {($strip * $count) / $chains_per_group}]
    set last [expr {(($strip + 1) * $count) / $chains_per_group - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set north [lsort -command by_y [lrange $members $first [expr {$middle - 1}]]]
    set south [lsort -decreasing -command by_y [lrange $members $middle $last]]
    set order {}
    foreach inst [concat $north $south] {
      lappend order $inst
      if {[info exists second_stage($inst)]} {
        lappend order $second_stage($inst)
      }
    }
    dict set chain_flops [expr {$chains_per_group * $g + $strip}] $order
  }
}

# STITCH
# In the netlist scan_out[c] is the AND of test_mode and the buffered scan_in[c]. That gate becomes the chain's tail,
# and a new AND of the same two nets becomes its head, so both ends stay closed outside the test modes.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
dict for {chain order} $chain_flops {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tail_gate [driver_of [$out_port getNet]]
  if {$tail_gate eq "NULL" || ![string match AND2* [[$tail_gate getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by an AND gate"
  }
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal]} {
      set in_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set gate_data NULL
  set gate_mode NULL
  foreach pin {A B} {
    set net [[$tail_gate findITerm $pin] getNet]
    if {$net eq $in_net} {
      set gate_data [$tail_gate findITerm $pin]
    } else {
      set gate_mode $net
    }
  }
  if {$gate_data eq "NULL"} {
    error "scan_out\[$chain\]: its gate does not take scan_in\[$chain\]"
  }

  set head_gate [odb::dbInst_create $block $and_master "scan_in_gate_$chain"]
  set head_net [odb::dbNet_create $block "scan_head_$chain"]
  [$head_gate findITerm A] connect $gate_mode
  [$head_gate findITerm B] connect $in_net
  [$head_gate findITerm Y] connect $head_net
  set buffer [driver_of $in_net]
  $head_gate setLocation {*}[$buffer getLocation]
  $head_gate setPlacementStatus PLACED

  set previous $head_net
  foreach inst $order {
    move_clock [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
  }
  move_clock $gate_data $previous
}

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose
check_supplies

# CHAIN AND GROUP DESCRIPTION
# Written from the database, so it shows the chains as stitched. The clock tree stage orders each chain again by
# clock leaf and writes it anew.
source flow/scan_description.tcl
write_scan_description $block $::env(REPORTS_DIR)/scan_chains.json $chains_per_group

set group_count [dict create 0 0 1 0 2 0]
set group_west [dict create]
set group_east [dict create]
foreach inst $flops {
  set g $location_group($inst)
  dict incr group_count $g
  set x [expr {[centre_x $inst] / $dbu}]
  if {![dict exists $group_west $g] || $x < [dict get $group_west $g]} {
    dict set group_west $g $x
  }
  if {![dict exists $group_east $g] || $x > [dict get $group_east $g]} {
    dict set group_east $g $x
  }
}
set report [open $::env(REPORTS_DIR)/scan_stitch.txt w]
puts $report "scan_flops          $total"
puts $report "chains              [dict size $chain_flops]"
foreach g {0 1 2} {
  puts $report [format "group_%d             %d flops, x %.1f to %.1f um" $g [dict get $group_count $g] \
    [dict get $group_west $g] [dict get $group_east $g]]
}
puts $report "rehomed_flops       $rehomed_flops"
puts $report "rehomed_gates       $rehomed_gates"
puts $report "cloned_gates        $clones"
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_stitch.txt]

write_stage
