# LOAD SPLIT
# Shared by the capture session (scan_en leaves) and the ECO slew session (loads of a net still over the slew limit).

# Cuts a list of {item x y} into the given number of groups by location: each cut goes across the longer side of the
# list's box, and the two parts take items in proportion to the groups that each is given.
proc split_by_location {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set first [expr {$groups / 2}]
  set count [expr {int(round([llength $items] * double($first) / $groups))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$count - 1}]] $first] \
    [split_by_location [lrange $sorted $count end] [expr {$groups - $first}]]]
}
