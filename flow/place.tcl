source flow/setup.tcl
read_stage
read_sdc constraints/rsb_func.sdc
set_rc

# Signals route on M2 to M7 and clocks on M5 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# PORT BUFFERS
# ABC's own buffers go first: the timing-driven placer otherwise removes and rebuffers them one net at a time, which
# took over 15 minutes at this size. No clock tree exists yet, so nothing else is a buffer.
remove_buffers

# buffer_ports skips inputs held by case analysis, so test_mode and scan_en get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {test_mode scan_en} {
  insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_input_buffer
}

# BANK PORTS AT THE CHANNEL MOUTHS
# Each pin channel's two bank ports must stand in the band just below its mouth, beside the macros' clock, control
# and address pins, so that the channel's clock leaves stay short. Their registers are set out evenly over that box
# and held FIRM through global placement, which then places their logic around them. Placement regions would serve
# better, but the global placer takes the area of the channels' soft blockages from every region's free area and
# stops (GPL-0301).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set mouth_depth 20.0
set mouth_margin 10.0
set halo 1.08

set channels [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  set edge [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? [$box xMin] : [$box xMax]}]
  set key $edge
  foreach other [dict keys $channels] {
    if {abs($other - $edge) < 15 * $dbu} {
      set key $other
    }
  }
  dict lappend channels $key [list [lindex [split [$inst getName] .] 0] $edge [$box yMin]]
}

set held {}
dict for {key banks} $channels {
  set edges [lmap bank $banks {lindex $bank 1}]
  set left [expr {max([$core xMin], [tcl::mathfunc::min {*}$edges] - round($mouth_margin * $dbu))}]
  set right [expr {min([$core xMax], [tcl::mathfunc::max {*}$edges] + round($mouth_margin * $dbu))}]
  set top [expr {[tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 2}]] - round(($halo + 0.3) * $dbu)}]
  set bottom [expr {$top - round($mouth_depth * $dbu)}]
  set registers {}
  foreach bank $banks {
    foreach inst [$block getInsts] {
      if {[string match "[lindex $bank 0].*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend registers $inst
      }
    }
  }
  set columns [expr {int(ceil(sqrt([llength $registers] * double($right - $left) / ($top - $bottom))))}]
  set rows [expr {int(ceil([llength $registers] / double($columns)))}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    set x [expr {$left + ($index % $columns) * ($right - $left) / $columns}]
    set y [expr {$bottom + ($index / $columns) * ($top - $bottom) / $rows}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr index
  }
  puts [format "channel mouth at x %.1f um: %s, %d registers" [expr {$key / double($dbu)}] \
    [join [lmap bank $banks {lindex $bank 0}] ", "] [llength $registers]]
}

# GLOBAL PLACEMENT
# The cells fill a fifth of the free core, so a target density of 0.6 keeps each unit compact in the logic band.
global_placement -timing_driven -density 0.6
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# REPAIR
# repair_design leaves nets held by case analysis alone, and scan_en drives every SE pin. Both test ports switch in
# the test modes, so they are released for the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# LEGALIZATION
# Legality and supplies are checked in a session of their own (check_place.tcl).
detailed_placement
global_connect

write_stage
write_def [file rootname $::env(OUT)].def
