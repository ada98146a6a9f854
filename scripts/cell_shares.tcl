# Run as: IN=stage.odb openroad -no_init -exit scripts/cell_shares.tcl
# Holds a database to the specification's SLVT share (28% of cells) and hold-buffer share (10% of cell area), and
# reports utilization. Exits with status 1 when a share is over its limit.
read_db $::env(IN)
set block [ord::get_db_block]

set slvt_limit_pct 28.0
set hold_limit_pct 10.0

# CELL COUNTS
# Standard cells only: macros, taps, fill and decap cells are left out of both shares.
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set other_area [expr {$other_area + $area}]
    continue
  }
  if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]] \
      || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    set other_area [expr {$other_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }

  # repair_timing -hold names its buffers hold*, and the scripted ECO stages keep that prefix.
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}

# The DBU is 1000 per um in this platform; areas above are in um2 after the 1e6 divide.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}

if {$cells == 0} {
  puts "cell_shares: no standard cells in $::env(IN)"
  exit 1
}
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "cells                %d" $cells]
puts [format "slvt_cells           %d (%.1f%%, limit %.0f%%)" $slvt_cells $slvt_pct $slvt_limit_pct]
puts [format "hold_buffers         %d, %.1f um2 (%.1f%% of cell area, limit %.0f%%)" $hold_cells $hold_area $hold_pct $hold_limit_pct]
puts [format "cell_area_um2        %.1f" $cell_area]
puts [format "utilization_pct      %.1f" $utilization_pct]

set failed 0
if {$slvt_pct > $slvt_limit_pct} {
  puts "FAIL: SLVT share over its limit"
  set failed 1
}
if {$hold_pct > $hold_limit_pct} {
  puts "FAIL: hold-buffer share over its limit"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS: cell shares within their limits"
