source flow/backend_setup.tcl
source flow/load_split.tcl
read_stage
set_rc
read_sdc constraints/rsb_func.sdc

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
set_cell_choice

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

proc point_along {corners distance} {
  set walked 0.0
  for {set index 1} {$index < [llength $corners]} {incr index} {
    lassign [lindex $corners [expr {$index - 1}]] x0 y0
    lassign [lindex $corners $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked + $length >= $distance - 1e-6 && $length > 0} {
      set part [expr {($distance - $walked) / $length}]
      return [list [expr {$x0 + ($x1 - $x0) * $part}] [expr {$y0 + ($y1 - $y0) * $part}]]
    }
    set walked [expr {$walked + $length}]
  }
  return [lindex $corners end]
}

proc slvt_twin {name} {
  regsub {x1_ASAP7} $name {x2_ASAP7} name
  regsub {_ASAP7_75t_(R|L|SL)$} $name {_ASAP7_75t_SL} name
  return [[ord::get_db] findMaster $name]
}

set core_roots {}
foreach group {0 1 2} {
  lappend core_roots [$block findNet core_clk_g$group]
}
set ring_root [$block findNet ring_clk_g]
set group_roots [concat $core_roots [list $ring_root]]

# GATES BY CLUSTER
# A clock gate whose flops spread over the block (a bank port's registers run from its macro's pins to the logic at
# the centre) needs a tree of its own behind it, and the builder then delays every free branch to match. Instead each
# gate's flops are split in halves across their longer side until a part holds at most 12 flops within 24 um, and
# each part gets its own copy of the gate, standing at the part's centre and driving its flops directly. The copies
# are leaves of the group's tree, one gate delay behind the free flops. With 20 flops a part, one copy drove 16 flops
# over 23 um and reached 71.1 ps of clock slew at TT (limit 60 ps), while every other copy drove at most 13 flops and
# stayed at or below 42.3 ps (run clock_fourth, final database).
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set largest_part 12
set widest_part [expr {24 * $dbu_per_um}]
proc split_part {iterms largest widest} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $largest && max($width, $height) <= $widest} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_part [lrange $sorted 0 [expr {$half - 1}]] $largest $widest] \
                 [split_part [lrange $sorted $half end] $largest $widest]]
}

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
  set members {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend members $iterm
    }
  }
  set first 1
  foreach part [split_part $members $largest_part $widest_part] {
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $part]
    if {$first} {
      $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      set first 0
      continue
    }
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_part$gate_copies"]
    set copy_net [odb::dbNet_create $block "[$gated getName]_part$gate_copies"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
global_connect
puts "clock gates [llength $gates], copies by cluster $gate_copies"

# MUX CLUSTER
# The four group muxes stand together at the middle of the band, where the south shift-clock pins and the trunk
# meet, so that capture's scan_clk_0 reaches all of them on one short net and core_clk on one trunk. The gates of
# each mux, which synthesis shares between muxes, are swapped to their SLVT twins at twice the strength it chose.
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set cluster_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set index 0
proc mux_cone {inst depth} {
  set cone [list $inst]
  if {$depth == 0} {
    return $cone
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL" && [regexp {^(AO|OA|AND|OR|INV|NAND|NOR)} [[$driver getMaster] getName]]} {
      lappend cone {*}[mux_cone $driver [expr {$depth - 1}]]
    }
  }
  return $cone
}

foreach net $group_roots {
  set mux [driver_of $net]
  foreach gate [lsort -unique [mux_cone $mux 2]] {
    set stronger [slvt_twin [[$gate getMaster] getName]]
    if {$stronger ne "NULL"} {
      $gate swapMaster $stronger
    }
  }
  $mux setLocation [expr {round(($cluster_x + 1.0) * $dbu)}] [expr {round(($trunk_y + 0.27 * (2 * $index - 3)) * $dbu)}]
  incr index
}

# NON-DEFAULT RULE
# The trunk, the feeds, the region wires and the upper levels of each region tree carry many sinks' clock, so they
# get twice the spacing on M6 and M7, where the router puts them. Twice the width is no width that the M6 and M7
# width tables allow, and on M4 and M5 wide jogs broke the Rect Only rule (fourth routed database).
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set trunk_nets {}

# TRUNK
# The west pin drives the core muxes through two BUFx24, one at the pin and one halfway to the cluster.
set trunk_net [$block findNet core_clk]
set trunk_end {}
foreach iterm [[driver_of [$block findNet core_clk_g0]] getITerms] {
  if {[$iterm getNet] eq $trunk_net} {
    set trunk_end $iterm
  }
}
set index 0
foreach x [list 1.0 [expr {$cluster_x / 2.0}]] {
  insert_buffer -net [get_nets [$trunk_net getName]] -buffer_cell BUFx24_ASAP7_75t_SL \
    -buffer_name core_clk_trunk_$index -net_name core_clk_trunk_net_$index -location [list $x $trunk_y]
  lappend trunk_nets $trunk_net
  set trunk_net [$trunk_end getNet]
  incr index
}
lappend trunk_nets $trunk_net

# SHIFT-CLOCK FEEDS
# Each shift clock's port buffer is made a strong SLVT buffer halfway between its south pin and the mux cluster.
foreach port {scan_clk_0 scan_clk_1 scan_clk_2} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    $buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {round($trunk_y * $dbu / 2.0)}]
    lappend trunk_nets [[$buffer findITerm Y] getNet]
  }
}

# RING CLOCK FEED
# ring_clk enters on the north edge over the central gap and comes down to the ring mux in the cluster through
# strong buffers, one every 63 um.
set step 63.0
set ring_mux [driver_of $ring_root]
set ring_net [[$block findBTerm ring_clk] getNet]
foreach iterm [$ring_mux getITerms] {
  if {[$iterm getNet] eq $ring_net} {
    set ring_end $iterm
  }
}
set pin [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
set ring_top [expr {[$core yMax] / double($dbu) - 1.0}]
lassign [lmap value [$ring_mux getLocation] {expr {$value / double($dbu)}}] mux_x mux_y
set length [expr {abs($ring_x - $mux_x) + $ring_top - $mux_y}]
set corners [list [list $ring_x $ring_top] [list $ring_x $mux_y] [list $mux_x $mux_y]]
set index 0
for {set distance 0.0} {$distance < $length - $step / 2.0} {set distance [expr {$distance + $step}]} {
  insert_buffer -net [get_nets [$ring_net getName]] -buffer_cell BUFx16f_ASAP7_75t_SL \
    -buffer_name ring_clk_feed_$index -net_name ring_clk_feed_net_$index -location [point_along $corners $distance]
  lappend trunk_nets $ring_net
  set ring_net [$ring_end getNet]
  incr index
}
lappend trunk_nets $ring_net

# REGIONS
# Each group's sinks are cut in halves across their longer side until a region holds at most 600 sinks within 60 um
# each way, and each region gets a BUFx24 beside its group's mux, whose wire runs to the region, where the tree
# builder roots the region's tree. The flops of each clock gate copy stand in for it while the tree is built, so
# that the builder clusters gated and free flops alike; the copy takes them back afterwards. The region drivers stand
# in columns of four, 1.6 um apart, on every fourth row, not every second: at twice the density, with the pads beside
# them, the cluster drew about 1.5 mW in 12 x 4 um and set the worst static drop (run clock_fourth).
set region_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set largest_region 600
set widest_region [expr {60 * $dbu}]
set region_nets {}
set gate_flops [dict create]
set gate_root [dict create]
set region_count 0
set region_spot [dict create]
foreach root $group_roots {
  set sinks {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      set members {}
      foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
          lappend members $load
        }
      }
      dict set gate_flops $inst $members
      dict set gate_root $inst $root
      $iterm disconnect
      foreach load $members {
        $load disconnect
        lappend sinks $load
      }
    } else {
      $iterm disconnect
      lappend sinks $iterm
    }
  }
  set mux [driver_of $root]
  lassign [$mux getLocation] mux_x mux_y
  set group_driver [odb::dbInst_create $block $region_master "[$root getName]_driver"]
  set group_net [odb::dbNet_create $block "[$root getName]_driver_net"]
  $group_net setSigType CLOCK
  [$group_driver findITerm A] connect $root
  [$group_driver findITerm Y] connect $group_net
  $group_driver setLocation [expr {$mux_x + round(1.0 * $dbu)}] $mux_y
  $group_driver setPlacementStatus PLACED
  dict set region_spot $group_driver [$group_driver getLocation]
  set index 0
  foreach region [split_part $sinks $largest_region $widest_region] {
    set driver [odb::dbInst_create $block $region_master "[$root getName]_region_$index"]
    set net [odb::dbNet_create $block "[$root getName]_region_net_$index"]
    $net setSigType CLOCK
    [$driver findITerm A] connect $group_net
    [$driver findITerm Y] connect $net
    foreach iterm $region {
      $iterm connect $net
    }
    $driver setLocation [expr {round(($cluster_x + 3.0 + 1.6 * ($region_count / 4)) * $dbu)}] \
      [expr {round(($trunk_y + 1.08 * (($region_count % 4) - 2)) * $dbu)}]
    $driver setPlacementStatus PLACED
    dict set region_spot $driver [$driver getLocation]
    lappend region_nets $net
    lappend trunk_nets $net
    lassign [sink_centre [list $net]] x y
    puts [format "%s: region %d, %d sinks, centre (%.1f, %.1f) um" [$root getName] $index [llength $region] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
    incr region_count
  }
}
puts "regions $region_count"
global_connect
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# TREE
# One tree for each region, in SLVT buffers.
set slvt_buffers [lmap size {4 8 12 16f} {string cat BUFx$size _ASAP7_75t_SL}]
clock_tree_synthesis -clk_nets [lmap net $region_nets {$net getName}] \
  -root_buf BUFx16f_ASAP7_75t_SL -buf_list $slvt_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -distance_between_buffers 80 -apply_ndr none

# The builder moves each region driver to its region, which leaves the whole group's wiring on the mux output; the
# drivers go back to the cluster, where the legalized spots are kept.
dict for {driver spot} $region_spot {
  $driver setLocation {*}$spot
}

# REGION REPEATERS
# A region wire of one width longer than about 140 um reaches its tree's root with more than the 60 ps clock slew at
# TT, so a wire over 120 um gets a BUFx24 halfway along its path.
set repeaters 0
foreach net $region_nets {
  set root_buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set root_buffer [$iterm getInst]
    }
  }
  lassign [lmap value [[driver_of $net] getLocation] {expr {$value / double($dbu)}}] x0 y0
  lassign [lmap value [$root_buffer getLocation] {expr {$value / double($dbu)}}] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length <= 120.0} {
    continue
  }
  set corners [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx24_ASAP7_75t_SL \
    -buffer_name [$net getName]_repeater -net_name [$net getName]_repeated -location [point_along $corners [expr {$length / 2.0}]]
  incr repeaters
}
puts "region repeaters: $repeaters"

# GATE COPIES AS LEAF DRIVERS
# Each copy takes back its flops and goes on the net that feeds the leaf buffer that held most of them, so a gated
# flop has the depth of a free one. A leaf buffer left without sinks is removed.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set feed_nets [dict create]
dict for {gate members} $gate_flops {
  set votes [dict create]
  foreach iterm $members {
    dict incr votes [driver_of [$iterm getNet]]
  }
  set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  set feed [input_net $leaf]
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $gated
  }
  [$gate findITerm CLK] connect $feed
  dict set feed_nets $feed 1
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}

# FEED SPLIT
# The copies outnumber the leaf buffers where most flops are gated (251 copies on 12 feed nets in group 1 of the
# first build), and 290 gate pins on one net gave 630 ps in an earlier design. A feed net with more than 16 loads is
# therefore cut by location, and each part gets a copy of the feed's driver on the same input net, so no load moves
# deeper.
set feed_limit 16
set feed_copies 0
set busiest 0
dict for {feed _} $feed_nets {
  set loads {}
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set busiest [expr {max($busiest, [llength $loads])}]
  set parts [expr {int(ceil([llength $loads] / double($feed_limit)))}]
  if {$parts < 2} {
    continue
  }
  set driver [driver_of $feed]
  set source [input_net $driver]
  set first 1
  foreach part [split_by_location $loads $parts] {
    set sum_x 0
    set sum_y 0
    foreach item $part {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set count [llength $part]
    if {$first} {
      $driver setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      set first 0
      continue
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_feed_$feed_copies"]
    set net [odb::dbNet_create $block "[$feed getName]_feed_$feed_copies"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $net
    foreach item $part {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    incr feed_copies
  }
}
puts "gate copies on leaf feeds: [dict size $gate_flops], $removed empty leaf buffers removed, busiest feed $busiest loads, $feed_copies feed driver copies"
global_connect

# UPPER LEVELS
# A tree net that drives only buffers gets the trunk rule.
set upper 0
foreach net $region_nets {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set only_buffers 1
    set next {}
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      } else {
        set only_buffers 0
      }
    }
    if {$only_buffers && $current ni $region_nets} {
      assign_ndr -ndr clock_trunk -net [$current getName]
      incr upper
    }
    lappend queue {*}$next
  }
}
puts "tree nets on the trunk rule: $upper"

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets a BUFx24 of its own at the pin, one level above the nearest leaf buffer of its group's
# tree: the pin's 25 fF made the macro pins the latest sinks at the flops' depth (first build of this tree), and the
# balance pads them back. An early macro clock also adds to the SRAM inputs' hold margin.
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set drives_sinks 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [string match {SDFH*} [[[$load getInst] getMaster] getName]]} {
          set drives_sinks 1
        }
      }
      if {$drives_sinks} {
        lappend leaves $inst
      } else {
        lappend nets $output
      }
    }
  }
  return $leaves
}

set macro_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
dict for {inst root} $macro_roots {
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "[$inst getName]: [$root getName] has no leaf buffer"
  }
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_[$inst getName]"]
  set net [odb::dbNet_create $block "clk_macro_[$inst getName]"]
  $net setSigType CLOCK
  set feed_driver [driver_of [[$nearest findITerm A] getNet]]
  [$buffer findITerm A] connect [input_net $feed_driver]
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  set outline [$inst getBBox]
  if {$pin_x < ([$outline xMin] + [$outline xMax]) / 2} {
    $buffer setLocation [expr {[$outline xMin] - 3 * $dbu_per_um}] $pin_y
  } else {
    $buffer setLocation [expr {[$outline xMax] + 2 * $dbu_per_um}] $pin_y
  }
  $buffer setPlacementStatus PLACED
  puts [format "[$inst getName] beside [$nearest getName], %.1f um away" [expr {$best / double($dbu_per_um)}]]
}
global_connect
detailed_placement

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

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_stage
