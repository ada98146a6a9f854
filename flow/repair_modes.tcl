source flow/backend_setup.tcl
read_stage
set_rc
estimate_parasitics -placement
set mode $::env(MODE)
read_mode $mode
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# HOLD IN ONE MODE
# One session holds one mode's constraints. Shift times the chain links and the scan ports against the three shift
# clocks, capture times the ring flops against the core flops on one clock, and neither shows in func.
report_mode "$mode before repair"

# SCAN ENABLE IN CAPTURE
# scan_en is timed from the shift clock's pin with no minimum delay, while the tree holds every flop's clock several
# hundred ps later, so each SE pin misses hold by about the insertion delay. A chain of buffers right behind the port
# buffer, common to every SE pin, clock gate and SRAM enable, delays them all at once until the flops' SE pins meet
# hold; repair then mends the few that remain.
if {$mode eq "capture"} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set scan_pins {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [llength $scan_pins] < 200} {
      lappend scan_pins [get_pins "[$inst getName]/SE"]
    }
  }
  for {set stage 0} {$stage < 60} {incr stage} {
    set worst 1e9
    foreach pin $scan_pins {
      set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
    if {$worst > 20} {
      break
    }
    set root [[$port_buffer findITerm Y] getNet]
    insert_buffer -net [get_nets [$root getName]] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_en_delay_$stage \
      -net_name scan_en_delay_net_$stage -location [list {*}[lmap value [$port_buffer getLocation] {expr {$value / 1000.0}}]]
    foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    set port_buffer $next
  }
  puts "scan_en delay stages: $stage, worst SE hold slack of the sample [format %.1f $worst] ps"
  report_mode "$mode after the scan_en delay"
}
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_mode "$mode after repair"

write_stage
