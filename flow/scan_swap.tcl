source flow/setup.tcl
read_stage

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# The SDFH has two more pins than the DFFHQN, so odb can't swap the master in place: each flop is rebuilt under its
# own name. Every DFFHQN becomes the SDFH of the same drive. Its scan enable joins scan_en, and until the chains are stitched its
# scan input loops back from its own QN, which loads QN as a chain link will.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "$left flops have no scan twin"
}
puts "scan flops: $swapped"
set report [open $::env(REPORTS_DIR)/scan.txt w]
puts $report "scan_flops          $swapped"
puts $report "chains              not stitched"
close $report

write_stage
