source flow/backend_setup.tcl
read_stage
set_rc
set_routing_layers -signal M2-M7 -clock M5-M7

# DETAILED ROUTE
# The global route's guides travel in the database.
detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -save_guide_updates -verbose 1

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this reports nothing there; the macros' pins have no values either.
check_antennas -report_file $::env(REPORTS_DIR)/5_route_antenna.rpt

write_stage
