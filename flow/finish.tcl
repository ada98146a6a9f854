source flow/backend_setup.tcl
read_stage
set_rc

# FILL
# Only fillers after routing: they carry nothing but the rails, where decap cells could break spacing to wires.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
check_supplies

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
write_stage
set base [file rootname $::env(OUT)]
write_def $base.def
write_verilog -remove_cells {FILLER* TAPCELL*} $base.v

# PARASITICS AND VIEWS
# ASAP7 has one set of extraction rules, so both corners get the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef ${base}_slow.spef
file copy -force ${base}_slow.spef ${base}_fast.spef
write_abstract_lef -bloat_occupied_layers $base.lef
