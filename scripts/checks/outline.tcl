set level $::env(LEVEL)
set odb $::env(ODB)
if {![file exists $odb]} {
  puts "outline: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# targets: utilization range in percent, aspect range (width over height)
set targets {
  fdec_lane {utilization {47.0 57.0} aspect {1.3 1.5}}
  fdec {utilization {} aspect {0.9 1.2}}
  fdec_lane_compact {utilization {60.0 70.0} aspect {1.3 1.5}}
  fdec_compact {utilization {} aspect {0.9 1.1}}
}
if {![dict exists $targets $level]} {
  puts "outline: no targets for $level"
  exit 1
}
set utilization_range [dict get $targets $level utilization]
set aspect_range [dict get $targets $level aspect]

# cell and macro area, fill and decap left out
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
if {$cells == 0 || $core_area <= 0.0 || $die_height <= 0.0} {
  puts "outline: $odb holds no placed design"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$die_width / $die_height}]

proc verdict {value range} {
  if {$range eq {}} {
    return "-"
  }
  lassign $range low high
  if {$value >= $low && $value <= $high} {
    return ok
  }
  incr ::misses
  return MISS
}

set misses 0
puts "outline of $level ($odb)"
puts [format "%-18s %14s %14s %s" figure value target result]
puts [format "%-18s %14d %14s %s" cells $cells - -]
puts [format "%-18s %14.0f %14s %s" cell_area_um2 $cell_area - -]
puts [format "%-18s %14.0f %14s %s" macro_area_um2 $macro_area - -]
puts [format "%-18s %14.0f %14s %s" core_area_um2 $core_area - -]
puts [format "%-18s %14s %14s %s" die_um [format "%.1f x %.1f" $die_width $die_height] - -]
puts [format "%-18s %14.1f %14s %s" utilization_pct $utilization [join $utilization_range -] [verdict $utilization $utilization_range]]
puts [format "%-18s %14.3f %14s %s" aspect $aspect [join $aspect_range -] [verdict $aspect $aspect_range]]
if {$misses} {
  puts "outline: $misses missed"
  exit 1
}
puts "outline: met"
