source flow/setup.tcl
read_stage
read_sdc constraints/rsb_func.sdc
set_rc

# Signals route on M2 to M7, clocks from M4 up. M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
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

# GLOBAL PLACEMENT
# The cells fill a fifth of the free core, so a target density of 0.6 keeps each unit compact in the logic band.
global_placement -timing_driven -density 0.6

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
