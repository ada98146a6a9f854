source flow/setup.tcl
read_stage

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / $dbu}]
set core_lly [expr {[$core yMin] / $dbu}]
set core_urx [expr {[$core xMax] / $dbu}]
set core_ury [expr {[$core yMax] / $dbu}]

# MACROS BY NAME
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_bank_s(\d)_b(\d)\..*u_macro$} $name -> slot bank]} {
    set sample($slot,$bank) $inst
  } elseif {[regexp {^u_tbank_p(\d)\..*u_macro$} $name -> pair]} {
    set timing($pair) $inst
  } else {
    error "macro $name is not in the floorplan"
  }
}
if {[array size sample] != 12 || [array size timing] != 2} {
  error "expected 12 sample and 2 timing macros, found [array size sample] and [array size timing]"
}

# The flipped pin edge puts clock, address and control at the bottom. Each macro is raised to the first height below
# the core's top at which its pins sit on M4 tracks (0.012 um + k * 0.048 um).
proc flipped_y {inst top} {
  set master [$inst getMaster]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set height [expr {[$master getHeight] / $dbu}]
  set clock_box [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry]
  set pin_y [expr {([[lindex $clock_box 0] yMin] + [[lindex $clock_box 0] yMax]) / 2.0 / $dbu}]
  set residue [expr {fmod(0.012 - ($height - $pin_y), 0.048)}]
  if {$residue < 0} {
    set residue [expr {$residue + 0.048}]
  }
  return [expr {floor(($top - $height - $residue) / 0.048) * 0.048 + $residue}]
}

proc site_up {x} {
  return [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
}

proc site_down {x} {
  return [expr {floor($x / 0.054 + 1e-6) * 0.054}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# SAMPLE MACROS
# Facing pairs along the north edge: R180 on the west of a pair and MX on the east, so both pin edges face the
# channel between them. Pairs stand back to back. West to east: slot 0 (A, pair 0), slot 1 (B, pair 0), the
# centre, slot 3 (B, pair 1), slot 2 (A, pair 1).
set channel 11.0
set sample_width [expr {[[$sample(0,0) getMaster] getWidth] / $dbu}]
set offsets {}
set x 0.0
foreach orientation {R180 MX R180 MX R180 MX} {
  lappend offsets $x
  set x [site_up [expr {$x + $sample_width}]]
  if {$orientation eq "R180"} {
    set x [site_up [expr {$x + $channel}]]
  }
}
set group_width [expr {[lindex $offsets end] + $sample_width}]
set west_order {0,0 0,1 0,2 1,0 1,1 1,2}
set east_order {3,0 3,1 3,2 2,0 2,1 2,2}
set channels {}
foreach order [list $west_order $east_order] start [list $core_llx [site_down [expr {$core_urx - $group_width}]]] {
  foreach key $order orientation {R180 MX R180 MX R180 MX} offset $offsets {
    set inst $sample($key)
    set x [expr {$start + $offset}]
    place $inst $x [flipped_y $inst $core_ury] $orientation
    if {$orientation eq "R180"} {
      set channel_west [expr {$x + $sample_width}]
    } else {
      lappend channels [list $channel_west $x]
    }
  }
}

# TIMING MACROS
# Both face the ring channel at the centre, where the ring pins enter from the north.
set ring_channel 12.0
set timing_width [expr {[[$timing(0) getMaster] getWidth] / $dbu}]
set centre [expr {($core_llx + $core_urx) / 2.0}]
place $timing(0) [site_down [expr {$centre - $ring_channel / 2.0 - $timing_width}]] [flipped_y $timing(0) $core_ury] R180
place $timing(1) [site_up [expr {$centre + $ring_channel / 2.0}]] [flipped_y $timing(1) $core_ury] MX

check_macros

# KEEP-OUTS
# A halo of four rows and twenty sites around each macro keeps cells off the pin edges.
set halo 1.08

# The pin channels carry the bank ports at their south end, beside the clock, address and control pins. Above that
# the channel only carries wires to the data pins, so a soft blockage keeps the global placer from spreading logic up it.
set bank_port_zone 30.0
set macro_bottom [expr {[[$sample(0,0) getBBox] yMin] / $dbu}]
foreach span $channels {
  lassign $span left right
  set blockage [odb::dbBlockage_create $block [expr {round(($left + $halo) * $dbu)}] \
    [expr {round(($macro_bottom + $bank_port_zone) * $dbu)}] [expr {round(($right - $halo) * $dbu)}] [$core yMax]]
  $blockage setSoft
}

# TAPS
# ASAP7 asks for a well tap within 25 um along every row, and an end cap at each end.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

set report [open $::env(REPORTS_DIR)/macros.txt w]
set macros [concat [lmap {key inst} [array get sample] {set inst}] [lmap {key inst} [array get timing] {set inst}]]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set box [$inst getBBox]
  puts $report [format "%-32s %-5s %9.3f %9.3f" [$inst getName] [$inst getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
}
puts $report [format "pin channels       %s" $channels]
puts $report [format "logic band top     %.3f" [expr {$macro_bottom - $halo}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/macros.txt]

write_stage
