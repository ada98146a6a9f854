source flow/setup.tcl
read_stage

# AREA
# The outline comes from the synthesized cells, the growth of every flop into its scan twin, and the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# OUTLINE
# 53% utilization at an aspect ratio of 1.5, snapped to rows (0.27 um) and sites (0.054 um).
set utilization [expr {[info exists ::env(CORE_UTILIZATION)] ? $::env(CORE_UTILIZATION) : 53.0}]
set aspect 1.5
set core_area [expr {($cell_area + $scan_growth + $macro_area) / ($utilization / 100.0)}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / 0.27) * 0.27}]
set core_width [expr {ceil($aspect * $core_height / 0.054) * 0.054}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2       %.1f" $cell_area]
puts $report [format "scan_growth_um2     %.1f" $scan_growth]
puts $report [format "macro_area_um2      %.1f" $macro_area]
puts $report [format "utilization_pct     %.1f" $utilization]
puts $report [format "core_um             %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um              %.3f x %.3f" $die_width $die_height]
puts $report [format "die_area_um2        %.1f" [expr {$die_width * $die_height}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/outline.txt]

write_stage
