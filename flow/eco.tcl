source flow/backend_setup.tcl
source flow/load_split.tcl
read_stage
set_rc
set_cell_choice
set block [ord::get_db_block]
set mode $::env(MODE)
set round $::env(ROUND)

# SIGN-OFF PARASITICS
# Each corner reads the sign-off command's own extraction of the round's routed database. Nets that an earlier mode
# of the round added are missing from it and keep the placement estimate made first.
estimate_parasitics -placement
foreach corner $corners {
  set spef [string map [list CORNER $corner] $::env(SPEF)]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
read_mode [expr {$mode eq "slew" ? "func" : $mode}]

# SLACK REPORT
# Worst and total negative slack and the failing endpoints, per corner, on the parasitics read above
proc report_slack {title} {
  set report [open $::env(REPORTS_DIR)/eco_${::round}_$::mode.txt a]
  foreach corner $::corners {
    set line [format "%-7s %-14s %-4s" $::mode $title $corner]
    foreach {side word} {max setup min hold} {
      set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
        -corner $corner]
      set total [tcl::mathop::+ 0.0 {*}[lmap end $ends {expr {[$end slack] * 1e12}}]]
      append line [format "  %s WNS %7.1f ps TNS %8.1f ps %5d endpoints" $word \
        [sta::worst_slack -scene $corner -$side] $total [llength $ends]]
    }
    puts $line
    puts $report $line
  }
  close $report
}
report_slack before

# SETUP ROOM
# A hold cell that one mode adds delays the pin in every mode, so each session leaves the setup slack of its near
# endpoints at SS for the later modes of the round, which never take more than the least of them.
set room_file [file dirname $::env(OUT)]/eco_$round/setup_room.txt
set room [dict create]
if {[file exists $room_file]} {
  set file [open $room_file]
  foreach {name slack} [read $file] {
    dict set room $name $slack
  }
  close $file
}
foreach end [find_timing_paths -path_delay max -slack_max 300 -group_path_count 100000 -endpoint_path_count 1 \
  -corner slow] {
  set name [get_full_name [$end pin]]
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $room $name] || [dict get $room $name] > $slack} {
    dict set room $name $slack
  }
}

# NET SNAPSHOT
# A net whose pins change, whose cells move or whose cells change footprint loses its wires in the routing step that
# follows. A threshold swap keeps the footprint, so it changes no wire; a resize moves the pins within the cell. In
# the second release run repair_design resized an AO21x1 to an AO21x2 in place, its net kept the wires that led to
# the old output pin, and sign-off's lvs found the net open.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} name
  return $name
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set place "[join [$inst getLocation] ,]:[footprint [$inst getMaster]]"
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@$place"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# LEGALIZATION AND CHANGED NETS
# Only the cells that this session added or resized may move, into free sites, so the routed neighbours keep their
# wires; a resized cell may have grown over its neighbour. The nets whose pins changed or whose cells moved are
# written for the routing step, which takes their wires off and routes them again.
proc master_names {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc finish_session {cells_before before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $::masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  check_supplies

  set after [net_pins $block]
  set changed [open [file rootname $::env(OUT)].nets w]
  set count 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      puts $changed $name
      incr count
    }
  }
  close $changed
  puts "ECO $::mode: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $count nets to route again"
  write_stage
}

set before [net_pins $block]
set cells_before [inst_names]
set masters_before [master_names]

# SLEW AND CAPACITANCE
# The slew session of a round comes first and mends the pins over the Liberty slew limit (320 ps), and over the
# capacitance limit, on the sign-off parasitics, with a margin for the wires that the routing step lays again. Its
# constraints are func's with scan_en and test_mode free, so that the scan_en nets to the clock-gate SE pins are
# repaired too; repair_design leaves the clock nets alone.
if {$mode eq "slew"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 15 -cap_margin 10
  puts "ECO slew: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added by repair_design"

  # LOAD SPLIT
  # repair_design buffers on its own estimate of the new wires and leaves some nets over the limit on the sign-off
  # parasitics: in the second release run two functional nets, of 51 loads over 36 x 51 um (clock-gate ENA pins of
  # realign's gate pipe) and 32 loads over 44 x 28 um, driven by a BUFx12f and a BUFx10, read up to 360 ps at their
  # far pins. Each net with a pin still over the limit less the margin (272 ps) at either corner has its cell loads
  # cut by location into groups of at most 12, at least two, and each group gets a BUFx4f at its centre. The cells
  # are made in the database after all nets are found, since timing a net whose annotated pins have changed stops
  # the session.
  set_max_transition [expr {0.85 * 320}] [current_design]
  set split_nets [dict create]
  foreach corner $corners {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -max_count 100000 -scenes $corner
    set lines [split [sta::redirect_string_end] "\n"]
    foreach line $lines {
      if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        puts "ECO slew: no pin named $name"
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      dict set split_nets [[$iterm getNet] getName] 1
    }
  }
  set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set split_buffers 0
  dict for {name _} $split_nets {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $loads] < 4} {
      puts "ECO slew: $name left to repair_design ([llength $loads] loads)"
      continue
    }
    set groups [expr {max(2, ([llength $loads] + 11) / 12)}]
    foreach group [split_by_location $loads $groups] {
      set sx 0
      set sy 0
      set buffer [odb::dbInst_create $block $buffer_master eco${round}_split_$split_buffers]
      set split [odb::dbNet_create $block eco${round}_split_net_$split_buffers]
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $split
        incr sx $x
        incr sy $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $split
      $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr split_buffers
    }
    puts "ECO slew: $name, [llength $loads] loads split into $groups groups"
  }
  puts "ECO slew: $split_buffers buffers on [dict size $split_nets] nets over the limit less the margin"
  finish_session $cells_before $before
  exit
}

# SETUP BY THRESHOLD SWAPS
# Every cell on a path at SS with less than 3 ps of slack that has an SLVT twin gets it. Flops and clock cells keep
# their threshold. Path slack comes back in seconds, while -slack_max takes picoseconds.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

set setup_margin 3.0
set swaps 0
for {set pass 0} {$pass < 8} {incr pass} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 \
    -endpoint_path_count 1 -corner slow]
  if {[llength $ends] == 0} {
    break
  }
  # The path objects live only until timing changes, so their pins are read out before the first swap.
  set path_pins [lmap end $ends {[$end path] pins}]
  set swapped_now 0
  foreach pins $path_pins {
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || ![[$inst getMaster] isCore]} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {[string match SDF* $name] || [string match ICG* $name] || [string match DFF* $name]} {
        continue
      }
      if {[string match clkbuf* [$inst getName]] || [string match *trunk* [$inst getName]]} {
        continue
      }
      set twin [slvt_twin [$inst getMaster]]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swaps
        incr swapped_now
      }
    }
  }
  if {$swapped_now == 0} {
    break
  }
}
puts "ECO $mode: $swaps threshold swaps for setup"

# HOLD BY DELAY CELLS
# Each endpoint short of the hold margin gets a chain of HB delay cells in front of its pin, chosen from their
# Liberty delays at a 10 ps slew into 1.4 fF (the low end at FF, the high end at SS), but only as much as keeps setup
# at SS 5 ps above zero in this mode and in the modes before it. The cells are made in the database, since
# insert_buffer refuses a net with read parasitics (EST-0104), and all of them from one timing, since timing a net
# whose annotated pins have changed stops the session. The next round sees what is left.
set hold_margin 4.0
set setup_floor 5.0
set hold_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set hold_delay [dict create \
  HB1xp67_ASAP7_75t_R {fast 13 slow 36} HB2xp67_ASAP7_75t_R {fast 20 slow 50} \
  HB3xp67_ASAP7_75t_R {fast 27 slow 67} HB4xp67_ASAP7_75t_R {fast 35 slow 85}]

proc chain_delay {chain corner} {
  tcl::mathop::+ 0 {*}[lmap cell $chain {dict get $::hold_delay $cell $corner}]
}

# The largest cell while the miss is wider than it, then the smallest that covers the rest
proc hold_chain {need corner} {
  set chain {}
  while {$need > 0 && [llength $chain] < 6} {
    set pick [lindex $::hold_cells 0]
    foreach cell [lrange $::hold_cells 1 end] {
      if {[dict get $::hold_delay $cell $corner] >= $need} {
        set pick $cell
      }
    }
    lappend chain $pick
    set need [expr {$need - [dict get $::hold_delay $pick $corner]}]
  }
  return $chain
}

set chains [dict create]
set short [dict create]
foreach corner $corners {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 20000 \
    -endpoint_path_count 1 -corner $corner]
  set misses [lmap end $ends {list [$end pin] [expr {[$end slack] * 1e12}]}]
  foreach miss $misses {
    lassign $miss pin slack
    set name [get_full_name $pin]
    if {[get_cells -quiet -of_objects $pin] eq ""} {
      dict set short $name "an output port"
      continue
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} {
      set setup 1e6
    }
    if {[dict exists $room $name]} {
      set setup [expr {min($setup, [dict get $room $name])}]
    }
    set chain [hold_chain [expr {$hold_margin - $slack}] $corner]
    while {[llength $chain] > 0 && [chain_delay $chain slow] > $setup - $setup_floor} {
      set last [lindex $chain end]
      set index [lsearch $hold_cells $last]
      if {$index == [llength $hold_cells] - 1} {
        set chain [lrange $chain 0 end-1]
      } else {
        lset chain end [lindex $hold_cells [expr {$index + 1}]]
      }
    }
    if {[chain_delay $chain $corner] < $hold_margin - $slack} {
      dict set short $name [format "%.1f ps hold at %s, %.1f ps setup" $slack $corner $setup]
    }
    if {[llength $chain] == 0} {
      continue
    }
    if {![dict exists $chains $name] || [chain_delay [lindex [dict get $chains $name] 1] fast] < [chain_delay $chain fast]} {
      dict set chains $name [list $pin $chain]
    }
  }
}

# The cells stand at the pin itself, not at its cell's origin: a macro's pins lie up to 100 um from its origin, and a
# delay cell left there drives that length of wire slowly.
set count 0
dict for {name entry} $chains {
  lassign $entry pin chain
  set iterm [sta::sta_to_db_pin $pin]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach cell $chain {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco${round}_hold_${mode}_$count]
    set buffered [odb::dbNet_create $block eco${round}_hold_${mode}_net_$count]
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  if {[dict exists $room $name]} {
    dict set room $name [expr {[dict get $room $name] - [chain_delay $chain slow]}]
  }
}
tag_hold_cells eco_$mode $cells_before
puts "ECO $mode: $count hold cells at [dict size $chains] endpoints"
dict for {name reason} $short {
  puts "ECO $mode: hold short at $name ($reason)"
}

set file [open $room_file w]
dict for {name slack} $room {
  puts $file "$name $slack"
}
close $file

# PORT BUFFERS
# The chain stitch leaves each scan_out port on the output of its test_mode AND gate, and a port must see a buffer.
# The buffer stands at the port and goes in during the shift session, whose constraints time that path.
if {$mode eq "shift"} {
  set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set port_buffers 0
  foreach port [$block getBTerms] {
    if {![string match {scan_out*} [$port getName]]} {
      continue
    }
    set net [$port getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver ne "" && [string match BUF* [$driver getName]]} {
      continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $port_master eco${round}_port_$port_buffers]
    set buffered [odb::dbNet_create $block eco${round}_port_net_$port_buffers]
    $port disconnect
    $port connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
  puts "ECO $mode: $port_buffers port buffers"
}

finish_session $cells_before $before
