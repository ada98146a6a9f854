source flow/backend_setup.tcl
read_stage

# FILL
# Sign-off's lvs traces each n-well to a tap, and the gaps between cells in an unfilled row break the wells, so the
# check's copy is filled as the final stage fills.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
check_supplies

# DATABASE AND DEF
write_stage
write_def [file rootname $::env(OUT)].def
