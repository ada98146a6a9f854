# Run as: IN=good.odb OUT=bad.odb openroad -no_init -exit tests/flow/make_bad_shares.tcl
# Deliberately bad input for scripts/cell_shares.tcl: two of every five logic cells are swapped to SLVT.
read_db $::env(IN)
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name] && ![string match *_ASAP7_75t_L $name]} {
    continue
  }
  incr count
  if {$count % 5 >= 2} {
    continue
  }
  set slvt [$db findMaster [regsub {_(R|L)$} $name _SL]]
  if {$slvt != "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(OUT)
