# Standard cells over the rows that hold them: the local density that the macros and halos leave,
# where utilization counts the macros over the whole core.
set odb $::env(ODB)
if {![file exists $odb]} {
  puts "row density: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {$row_area <= 0.0} {
  puts "row density: $odb has no rows"
  exit 1
}
puts [format "row density: %s cells %.0f um2 over rows %.0f um2, %.1f%%" $odb $cell_area $row_area \
  [expr {100.0 * $cell_area / $row_area}]]
