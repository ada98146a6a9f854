# Run as: IN=stage.odb OUT=picture.png [SPEF=6_final_CORNER.spef] openroad -no_init -exit scripts/clock_picture.tcl
source [file join [file dirname [info script]] layout_picture_view.tcl]

# TIMING AT SS
set ::env(CORNERS) slow
source flow/backend_setup.tcl
read_stage
set_rc

# PARASITICS
if {[info exists ::env(SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
  }
  set parasitics "SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
read_mode func

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ROOTS
# The group muxes drive core_clk_g0 to core_clk_g2 and ring_clk_g.
set muxes [dict create]
foreach net [$block getNets] {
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

proc drives_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# TRUNK
# Every net from a clock port forward to the group muxes, through the trunk and feed buffers, which are the only
# single-input cells on the way.
set trunk_nets {}
foreach port {core_clk ring_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $trunk_nets} {
      continue
    }
    lappend trunk_nets $net
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[$load isInputSignal] && ![dict exists $muxes $inst] && [llength $inputs] == 1} {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
}

# TREE AND SINKS
# The tree's nets and cells, from each mux output through buffers and clock gates to the flops and macros
set tree_nets {}
set tree_cells {}
set sinks {}
dict for {mux root} $muxes {
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $tree_nets} {
      continue
    }
    lappend tree_nets $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match SDFH* [$master getName]] \
          || ([$master isSequential] && ![drives_clock_pin $inst])} {
        continue
      }
      lappend tree_cells $inst
      lappend nets {*}[output_nets $inst]
    }
  }
}

# The sinks are those of the clock report, each with its group mux (scripts/clock_sinks.tcl).
source [file join [file dirname [info script]] clock_sinks.tcl]
foreach iterm [clock_sinks::sinks] {
  lappend sinks [list $iterm [clock_sinks::group $iterm $muxes]]
}

# ARRIVALS
# The latest rising arrival of core_clk at each sink at the slow corner, with the SDC's derates. Sinks of the ring
# clock have none and are drawn grey. The slack query runs the full arrival search first.
sta::worst_slack_cmd max
set arrivals [dict create]
foreach entry $sinks {
  lassign $entry iterm group
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    continue
  }
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        continue
      }
      if {$corner ne "slow" || $clock ne "core_clk"} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $arrivals $iterm] || $time > [dict get $arrivals $iterm]} {
        dict set arrivals $iterm $time
      }
    }
    $paths finish
  }
}
if {[dict size $arrivals] == 0} {
  error "core_clk reaches no sink"
}

# SUMMARY
proc spread {times} {
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

set by_group [dict create]
set macro_times {}
foreach entry $sinks {
  lassign $entry iterm group
  if {[dict exists $arrivals $iterm]} {
    dict lappend by_group $group [dict get $arrivals $iterm]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_times [dict get $arrivals $iterm]
    }
  }
}
lassign [spread [dict values $arrivals]] earliest mean latest
set summary [list [format "core_clk sinks %d (%d macro clock pins), %s, slow corner" [dict size $arrivals] \
  [llength $macro_times] $parasitics]]
lappend summary [format "arrival min %.1f ps, mean %.1f ps, max %.1f ps, spread %.1f ps" $earliest $mean $latest \
  [expr {$latest - $earliest}]]
foreach group [lsort [dict keys $by_group]] {
  set times [dict get $by_group $group]
  lappend summary [format "%s: %d sinks, min / mean / max %.1f / %.1f / %.1f ps" $group [llength $times] \
    {*}[spread $times]]
}
if {[llength $macro_times] > 0} {
  lappend summary [format "macro clock pins: min / mean / max %.1f / %.1f / %.1f ps" {*}[spread $macro_times]]
}
set unreached 0
set ring_sinks 0
foreach entry $sinks {
  lassign $entry iterm group
  if {[string match core_clk* $group] && ![dict exists $arrivals $iterm]} {
    incr unreached
  } elseif {![string match core_clk* $group]} {
    incr ring_sinks
  }
}
lappend summary [format "tree cells %d, ring_clk sinks %d, core_clk sinks without an arrival %d" \
  [llength $tree_cells] $ring_sinks $unreached]
puts [join $summary \n]

# FRAME
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set scale [expr {1250.0 / $die_width}]
set left 20
set top 44
set die_right [expr {$left + round($die_width * $scale)}]
set die_bottom [expr {$top + round($die_height * $scale)}]
set panel [expr {$die_right + 40}]
picture::create [expr {$panel + 300}] [expr {$die_bottom + 24 + 22 * [llength $summary]}] #ffffff
picture::map_die $die $dbu $scale $left $top

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [picture::x [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [picture::y [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# Flight lines from each driver to its loads, port pins included
proc draw_net {net rgb thickness} {
  set driver ""
  foreach port [$net getBTerms] {
    set box [[lindex [$port getBPins] 0] getBBox]
    set driver [list [picture::x [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
      [picture::y [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [centre $iterm]
    }
  }
  if {$driver eq ""} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      picture::line {*}$driver {*}[centre $iterm] $rgb $thickness
    }
  }
}

picture::fill $left $top $die_right $die_bottom #f4f4f4

# MACROS AND TREE
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x0 [picture::x [$box xMin]]
    set y0 [picture::y [$box yMax]]
    picture::frame $x0 $y0 [picture::x [$box xMax]] [picture::y [$box yMin]] #707070 2
  }
}
foreach net $tree_nets {
  draw_net $net #c4c4c4 1
}

# SINKS
# Colour runs from the earliest to the latest core_clk arrival.
set range [expr {max(1.0, $latest - $earliest)}]
foreach entry $sinks {
  set iterm [lindex $entry 0]
  lassign [centre $iterm] x y
  set size [expr {[[[$iterm getInst] getMaster] isBlock] ? 4 : 2}]
  if {[dict exists $arrivals $iterm]} {
    set rgb [picture::ramp [expr {([dict get $arrivals $iterm] - $earliest) / $range}]]
  } else {
    set rgb #a0a0a0
  }
  if {$size > 2} {
    picture::frame [expr {$x - $size - 1}] [expr {$y - $size - 1}] [expr {$x + $size}] [expr {$y + $size}] #000000
  }
  picture::fill [expr {$x - $size}] [expr {$y - $size}] [expr {$x + $size - 1}] [expr {$y + $size - 1}] $rgb
}

foreach inst $tree_cells {
  if {![dict exists $muxes $inst]} {
    lassign [$inst getLocation] x y
    set x [picture::x $x]
    set y [picture::y $y]
    picture::frame [expr {$x - 2}] [expr {$y - 2}] [expr {$x + 2}] [expr {$y + 2}] #202020
  }
}

# TRUNK AND MUXES
foreach net $trunk_nets {
  draw_net $net #a00000 4
}
set index 0
dict for {mux root} $muxes {
  set box [$mux getBBox]
  set x [picture::x [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [picture::y [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  picture::fill [expr {$x - 6}] [expr {$y - 6}] [expr {$x + 6}] [expr {$y + 6}] #000000
  picture::fill [expr {$x - 4}] [expr {$y - 4}] [expr {$x + 4}] [expr {$y + 4}] #ffd000
  set label "[$root getName] mux"
  set label_x [expr {$x + 16}]
  set label_y [expr {$y - 30 - 20 * $index}]
  picture::line [expr {$x + 6}] [expr {$y - 6}] $label_x [expr {$label_y + 7}] #000000
  picture::fill [expr {$label_x - 2}] [expr {$label_y - 3}] [expr {$label_x + [picture::text_width $label] + 2}] \
    [expr {$label_y + 16}] #ffffff
  picture::text $label_x $label_y $label #000000
  incr index
}

picture::frame $left $top $die_right $die_bottom #000000 2

# SCALE BAR
set bar_end [expr {$left + round(50 * $scale)}]
set bar_y [expr {$top - 14}]
picture::fill $left $bar_y $bar_end [expr {$bar_y + 3}] #000000
picture::text [expr {$bar_end + 10}] [expr {$bar_y - 5}] "50 um" #000000
picture::text [expr {$bar_end + 100}] [expr {$bar_y - 5}] \
  [format "%s  %s  core_clk tree" [$block getName] [file tail $::env(IN)]] #000000

# COLOUR BAR
set bar_top [expr {$top + 30}]
set bar_bottom [expr {$die_bottom - 200}]
picture::text $panel $top "arrival (ps)" #000000
for {set y $bar_top} {$y <= $bar_bottom} {incr y} {
  set fraction [expr {double($bar_bottom - $y) / ($bar_bottom - $bar_top)}]
  picture::fill $panel $y [expr {$panel + 24}] $y [picture::ramp $fraction]
}
picture::frame $panel $bar_top [expr {$panel + 24}] $bar_bottom #000000
foreach step {0 1 2 3 4} {
  set y [expr {round($bar_bottom - $step * ($bar_bottom - $bar_top) / 4.0)}]
  picture::fill [expr {$panel + 24}] $y [expr {$panel + 30}] $y #000000
  picture::text [expr {$panel + 36}] [expr {$y - 7}] [format "%.0f" [expr {$earliest + $step * $range / 4.0}]] #000000
}

# KEY
set y [expr {$bar_bottom + 30}]
picture::fill $panel $y [expr {$panel + 24}] [expr {$y + 3}] #a00000
picture::text [expr {$panel + 36}] [expr {$y - 5}] "trunk" #000000
incr y 22
picture::fill [expr {$panel + 6}] [expr {$y - 6}] [expr {$panel + 18}] [expr {$y + 6}] #000000
picture::fill [expr {$panel + 8}] [expr {$y - 4}] [expr {$panel + 16}] [expr {$y + 4}] #ffd000
picture::text [expr {$panel + 36}] [expr {$y - 7}] "group mux" #000000
incr y 22
picture::frame [expr {$panel + 10}] [expr {$y - 2}] [expr {$panel + 14}] [expr {$y + 2}] #202020
picture::text [expr {$panel + 36}] [expr {$y - 7}] "tree cell" #000000
incr y 22
picture::fill [expr {$panel + 10}] [expr {$y - 2}] [expr {$panel + 13}] [expr {$y + 1}] #a0a0a0
picture::text [expr {$panel + 36}] [expr {$y - 7}] "ring_clk sink" #000000
incr y 22
picture::fill [expr {$panel + 7}] [expr {$y - 5}] [expr {$panel + 16}] [expr {$y + 4}] #000000
picture::fill [expr {$panel + 8}] [expr {$y - 4}] [expr {$panel + 15}] [expr {$y + 3}] [picture::ramp 0.5]
picture::text [expr {$panel + 36}] [expr {$y - 7}] "macro clk pin" #000000

set y [expr {$die_bottom + 14}]
foreach line $summary {
  picture::text $left $y $line #000000
  incr y 22
}

picture::write $::env(OUT)
