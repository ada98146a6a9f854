source flow/setup.tcl
read_stage

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set core [$block getCoreArea]
set core_lly [expr {[$core yMin] / $dbu}]

# The logic band runs below the lowest macro, and the ring channel between the two timing macros.
set band_top $die_width
set ring_west $die_width
set ring_east 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set band_top [expr {min($band_top, [$box yMin] / $dbu)}]
  if {[string match u_tbank_p* [$inst getName]]} {
    set ring_west [expr {min($ring_west, [$box xMin] / $dbu)}]
    set ring_east [expr {max($ring_east, [$box xMax] / $dbu)}]
  }
}
set band_middle [expr {($core_lly + $band_top) / 2.0}]
set third [expr {$die_width / 3.0}]

# WEST: INGEST AND CORE CLOCK
# core_clk enters at the middle of the logic band, where the trunk runs east along it.
set_io_pin_constraint -pin_names {core_clk} -region left:[expr {$band_middle - 1.0}]-[expr {$band_middle + 1.0}]
set_io_pin_constraint -pin_names [lmap p [get_ports {core_rst_n ing_*}] {get_name $p}] -region left:$core_lly-$band_top

# EAST: DETECTOR, COMMANDS, LANDING
set_io_pin_constraint -pin_names [lmap p [get_ports {det_* cmd_* land_*}] {get_name $p}] -region right:$core_lly-$band_top

# NORTH: RING, ABOVE THE RING CHANNEL
set_io_pin_constraint -pin_names [lmap p [get_ports ring_*] {get_name $p}] -region top:$ring_west-$ring_east

# SOUTH: SCAN AND TEST
# Each scan group's chain ports sit below its third of the block, the shared test controls in the middle.
foreach group {0 1 2} {
  set names {}
  for {set bit [expr {8 * $group}]} {$bit < 8 * $group + 8} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names -region bottom:[expr {$group * $third}]-[expr {($group + 1) * $third}]
}
set_io_pin_constraint -pin_names {scan_clk_0 scan_clk_1 scan_clk_2 scan_en test_mode} \
  -region bottom:[expr {$third + 0.25 * $third}]-[expr {2 * $third - 0.25 * $third}]

place_pins -hor_layers M4 -ver_layers M5

write_stage
