read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set cells 0
set cell_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    incr macros
  } else {
    incr cells
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
puts [format "instances %d (macros %d), area %.0f um2, utilization %.1f%%" $cells $macros $cell_area [expr {100.0 * $cell_area / $core_area}]]
