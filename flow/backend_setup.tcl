set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Timing repair and reports see both corners: SS for setup, FF for hold. The fakeram macros have only a typical
# view, which serves at both.
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeram_256x64.lef

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_2048x39.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

proc read_stage {} {
  read_db $::env(IN)
}

proc write_stage {} {
  write_db $::env(OUT)
}

# PARASITICS
# Clock nets are estimated on M5, whose 19 ohm/um is what the tree's long branches get, in place of the platform's
# 51 ohm/um. M8 and M9 carry only the grid, and the platform gives them no resistance.
proc set_rc {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# GLOBAL-ROUTE PARASITICS
# The clock tree is judged and balanced on a global route with the route stage's layers. Clock nets on M6 and M7
# alone overflowed the global route: the router counts the feed nets, whose loads are leaf buffers and gate copies,
# as upper tree nets, and stacked vias down to every load (first build of the fourth tree).
proc global_route_parasitics {} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  estimate_parasitics -placement
  read_mode func
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
}

# The SDC counts port budgets from the tree's mean arrival once it exists, so it is read after the parasitics.
proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/rsb_$mode.sdc
}

proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
  }
}

proc report_mode {title} {
  foreach corner $::corners {
    puts [format "%s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $title $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}

# HOLD CELLS
# Every cell that a stage adds for hold carries the stage's name in the property hold_stage, which the hold-buffer
# share counts. The kit's HB delay cells fall under the *xp* pattern that bars the weak cells, so they are freed.
proc set_cell_choice {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7*}]
}

proc inst_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc tag_hold_cells {stage before} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      odb::dbStringProperty_create $inst hold_stage $stage
      incr count
    }
  }
  puts "hold cells added by $stage: $count"
}
