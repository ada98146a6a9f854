source flow/backend_setup.tcl
read_stage
set_rc

# LAYERS
# Signals route on M2 to M7 and clocks on M5 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# The router takes clock nets from the constraints, so they are read first, or the clocks route as signals.
estimate_parasitics -placement
read_mode func
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/5_grt_congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# The routes replace the placement estimate, so func setup and hold are repaired once more, and only the nets that
# changed are routed again.
estimate_parasitics -global_routing
report_mode "func at global route"
global_route -start_incremental
repair_timing -setup -setup_margin 5
set before [inst_names]
repair_timing -hold -hold_margin 10
tag_hold_cells grt $before
detailed_placement
check_placement -verbose
global_connect
check_supplies
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_grt_congestion_repaired.rpt
estimate_parasitics -global_routing
report_mode "func after repair at global route"

write_stage
