source flow/backend_setup.tcl
read_stage
set_rc
read_sdc constraints/rsb_func.sdc

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# MACRO CLOCK PINS
# The tree builder puts the SRAMs on a tree of their own, which clocks them well before their bank-port registers.
# They come off before the tree and go back on a leaf of their group's register tree after it.
set macro_roots [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock [$inst findITerm clk]
  dict set macro_roots $inst [$clock getNet]
  $clock disconnect
}

# CLOCK ROOTS
# The three core muxes stand together at the centre of all core_clk sinks, at the end of the trunk from the west pin,
# and the ring mux at the centre of its own flops. Each drives its tree at twice the strength synthesis chose.
set dbu_per_um [$block getDbUnitsPerMicron]
proc sink_centre {nets} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lassign [sink_centre [list [[$inst findITerm GCLK] getNet]]] x y weight
      } else {
        lassign [$inst getLocation] x y
        set weight 1
      }
      set sum_x [expr {$sum_x + $x * $weight}]
      set sum_y [expr {$sum_y + $y * $weight}]
      incr count $weight
    }
  }
  return [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}] $count]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set core_roots {}
foreach group {0 1 2} {
  lappend core_roots [$block findNet core_clk_g$group]
}
lassign [sink_centre $core_roots] core_x core_y
set ring_root [$block findNet ring_clk_g]
lassign [sink_centre [list $ring_root]] ring_x ring_y
foreach net [concat $core_roots [list $ring_root]] {
  set mux [driver_of $net]
  set stronger [[ord::get_db] findMaster [string map {x1_ x2_} [[$mux getMaster] getName]]]
  if {$stronger ne "NULL"} {
    $mux swapMaster $stronger
  }
  if {$net eq $ring_root} {
    $mux setLocation [expr {int($ring_x)}] [expr {int($ring_y)}]
  } else {
    $mux setLocation [expr {int($core_x)}] [expr {int($core_y)}]
  }
}

# GATES BY LOCATION
# A clock gate whose flops spread over the block (a bank port's registers run from its macro's pins to the logic at
# the centre) would need a deep tree of its own behind it, and the builder then delays every other branch to match.
# Its flops are cut into 40 um tiles instead, tiles of fewer than 8 flops join the nearest larger one, and each tile
# gets a copy of the gate with the same enables, standing at the tile's centre.
set tile [expr {40 * $dbu_per_um}]
set smallest_tile 8
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set gates {}
foreach net $core_roots {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
}
set gate_copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set tiles [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $iterm
    }
  }
  set large [dict filter $tiles script {key members} {expr {[llength $members] >= $smallest_tile}}]
  if {[dict size $large] == 0} {
    set large [dict create [lindex [dict keys $tiles] 0] {}]
  }
  dict for {key members} $tiles {
    if {[dict exists $large $key] && [llength $members] >= $smallest_tile} {
      continue
    }
    set nearest ""
    foreach other [dict keys $large] {
      set distance [expr {abs([lindex $other 0] - [lindex $key 0]) + abs([lindex $other 1] - [lindex $key 1])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $other
        set best $distance
      }
    }
    dict set large $nearest [concat [dict get $large $nearest] $members]
  }
  set first 1
  dict for {key members} $large {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    if {$first} {
      $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      set first 0
      continue
    }
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_tile$gate_copies"]
    set copy_net [odb::dbNet_create $block "[$gated getName]_tile$gate_copies"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
global_connect
puts "clock gates [llength $gates], copies by location $gate_copies"

# TRUNK
# The west pin drives the three core muxes through a chain of strong buffers, east along the band and then north to
# the muxes, one every 70 um, so no stretch of the trunk has a long unbuffered wire. The tree builder passes through
# buffers, so it keeps the trunk and starts its trees at the mux outputs.
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set trunk_east [expr {$core_x / $dbu}]
set trunk_north [expr {$core_y / $dbu}]
set length [expr {$trunk_east + abs($trunk_north - $trunk_y)}]
set step 70.0
set stops [list [list 1.0 $trunk_y]]
for {set distance $step} {$distance < $length - $step / 2.0} {set distance [expr {$distance + $step}]} {
  if {$distance <= $trunk_east} {
    lappend stops [list $distance $trunk_y]
  } else {
    set rise [expr {$distance - $trunk_east}]
    lappend stops [list $trunk_east [expr {$trunk_y + ($trunk_north > $trunk_y ? $rise : -$rise)}]]
  }
}

# insert_buffer appends a number to the names it is given, so the trunk is followed through a mux input pin.
set trunk_net [$block findNet core_clk]
foreach iterm [[driver_of [$block findNet core_clk_g0]] getITerms] {
  if {[$iterm getNet] eq $trunk_net} {
    set trunk_end $iterm
  }
}
set index 0
foreach stop $stops {
  insert_buffer -net [get_nets [$trunk_net getName]] -buffer_cell BUFx16f_ASAP7_75t_L \
    -buffer_name core_clk_trunk_$index -net_name core_clk_trunk_net_$index -location $stop
  set trunk_net [$trunk_end getNet]
  incr index
}
detailed_placement

# TREE
# Each mux output gets its own tree, and the builder balances the three and the gated branches behind them by
# delay buffers. Leaf clusters of at most 16 sinks within 30 um keep the leaf wires short.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -apply_ndr none

# MACROS ON THE REGISTER TREE
# Each macro clock pin joins the ungated leaf of its own group's tree whose buffer stands nearest the pin.
proc ungated_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match SDFH* [$master getName]]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

dict for {inst root} $macro_roots {
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf [ungated_leaves $root] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $leaf
          set best $distance
        }
      }
    }
  }
  if {$nearest eq ""} {
    error "[$inst getName]: [$root getName] has no ungated leaf"
  }
  [$inst findITerm clk] connect $nearest
  puts [format "[$inst getName] on [$nearest getName], buffer %.1f um away" [expr {$best / 1000.0}]]
}

# CHAIN ORDER BY CLOCK LEAF
# A chain link between two leaves of the tree sees their skew as hold, at every corner and in every mode, while a
# link within one leaf sees none. So each chain keeps its flops, and its order is regrouped leaf by leaf, leaves in
# the order the scan stage met them. A synchronizer's first stage keeps its second stage right behind it.
source flow/scan_description.tcl
set chains_per_group 8
dict for {chain entry} [scan_chains $block [expr {3 * $chains_per_group}]] {
  lassign $entry head tail flops
  set by_leaf [dict create]
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set unit [list $flop]
    if {[regexp {\.u_\w*sync\w*\.sync0} [$flop getName]]} {
      incr index
      lappend unit [lindex $flops $index]
    }
    dict lappend by_leaf [[$flop findITerm CLK] getNet] {*}$unit
  }
  set previous $head
  foreach flop [concat {*}[dict values $by_leaf]] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
}
write_scan_description $block $::env(REPORTS_DIR)/scan_chains.json $chains_per_group

# TIMING REPAIR
# The SDC is read again now that the tree exists, so the port budgets count from the mean register arrival.
estimate_parasitics -placement
read_mode func
report_clock_skew -setup -digits 1
report_mode "func after the tree"

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
report_mode "func after repair"

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_mode "func legalized"

write_stage
