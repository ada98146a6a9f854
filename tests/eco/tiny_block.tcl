source flow/backend_setup.tcl
read_verilog tiny.v
link_design tiny
read_sdc constraints/rsb_func.sdc

# FLOORPLAN AND PLACEMENT
initialize_floorplan -site asap7sc7p5t -die_area {0 0 30 30} -core_area {1.08 1.08 28.92 28.92}
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach name {VDD VSS} {
  [[ord::get_db_block] findNet $name] setSpecial
}
global_placement -skip_initial_place -density 0.5
detailed_placement

# ROUTING
set_routing_layers -signal M2-M7 -clock M4-M7
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/tiny_drc.rpt -save_guide_updates
if {[drt::detailed_route_num_drvs] > 0} {
  error "the small block routed with [drt::detailed_route_num_drvs] markers"
}
write_db $::env(OUT)
