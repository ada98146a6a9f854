source flow/backend_setup.tcl
read_stage
set_rc

# FILL
# Only fillers after routing: they carry nothing but the rails, where decap cells could break spacing to wires.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
check_supplies

# NAMES
# Verilog keeps instances and nets in one name space. Every stage names the cells and nets that it makes apart, so an
# instance that shares a net's name is an error, not a rename.
set block [ord::get_db_block]
set clashes {}
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    lappend clashes [$inst getName]
  }
}
if {[llength $clashes] > 0} {
  error "[llength $clashes] instances share a net's name: [join $clashes {, }]"
}

# The ECO buffers each scan_out port on a new net and leaves the old one, which still bears the port's name, on
# the AND gate. In Verilog that name is the port, so the two nets swap names.
foreach port [$block getBTerms] {
  set net [$port getNet]
  set named [$block findNet [$port getName]]
  if {$named ne "NULL" && $named ne $net} {
    set old_name [$net getName]
    $named rename "${old_name}_in"
    $net rename [$port getName]
    puts "net of port [$port getName] takes its name from the gate's net"
  }
}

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
