set level $::env(LEVEL)
foreach input {NETLIST ODB} {
  if {![info exists ::env($input)] || ![file exists $::env($input)]} {
    puts "spare grid: no $input file for $level"
    exit 1
  }
}
set reach 150.0
set cluster_width 50.0
set cluster_height 12.0

# groups of the netlist
set netlist [open $::env(NETLIST)]
set netlist_groups {}
foreach {line group} [regexp -all -inline -line {^\s*sg13g2_\w+\s+\\g_spare\[([0-9]+)\]\.u_spare\.u_\w+\s+\(} [read $netlist]] {
  dict set netlist_groups $group 1
}
close $netlist

# groups of the database, each with its cells' bounding box
read_db $::env(ODB)
set block [ord::get_db_block]
set boxes {}
set cells {}
foreach inst [$block getInsts] {
  if {![regexp {^g_spare\[([0-9]+)\]\.u_spare\.u_} [string map {\\ ""} [$inst getName]] -> group]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend cells $group $inst
  if {![dict exists $boxes $group]} {
    dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign [dict get $boxes $group] x0 y0 x1 y1
    dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set failures 0
if {[dict size $boxes] != [dict size $netlist_groups] || [dict size $boxes] == 0} {
  puts "  groups: [dict size $boxes] in the database, [dict size $netlist_groups] in the netlist"
  incr failures
}

# Compact clusters, placed and fixed. The flop is not dont_touch, and a repair that sizes it may leave
# it placed rather than fixed: it is listed, and the cluster's span holds it to its group.
set centres {}
set spread 0
set loose 0
dict for {group box} $boxes {
  lassign $box x0 y0 x1 y1
  lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  if {$x1 - $x0 > [ord::microns_to_dbu $cluster_width] || $y1 - $y0 > [ord::microns_to_dbu $cluster_height]} {
    puts [format "  group %d spans %.2f x %.2f um" $group [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
    incr spread
  }
  foreach inst [dict get $cells $group] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "  group $group: [string map {\\ ""} [$inst getName]] is [$inst getPlacementStatus]"
      if {![string match *.u_flop [string map {\\ ""} [$inst getName]]]} {
        incr loose
      }
    }
  }
}

# macros with their halos, and blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $margins west south east north
    lappend obstacles [list [$inst getName] [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
      [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set covered 0
dict for {group members} $cells {
  foreach inst $members {
    set box [$inst getBBox]
    foreach obstacle $obstacles {
      lassign $obstacle name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        puts "  group $group: [string map {\\ ""} [$inst getName]] over $name"
        incr covered
      }
    }
  }
}

# every row, sampled every 10 um and at its ends, within reach of a group's centre
set sample [ord::microns_to_dbu 10.0]
set worst 0.0
set worst_point {0 0}
set rows 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set points {}
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $sample} {
    lappend points $x
  }
  lappend points [$box xMax]
  foreach x $points {
    set nearest Inf
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
}
if {$rows == 0} {
  puts "  no rows in $::env(ODB)"
  incr failures
}
set worst_um [expr {$worst / [$block getDbUnitsPerMicron]}]
if {$worst_um > $reach} {
  incr failures
}
puts [format "spare grid: %s %d groups (netlist %d), worst row point %.1f um from a group centre at %.1f %.1f um, %d cells over a macro, halo or blockage, %d groups wider than %.0f x %.0f um, %d cells but flops not fixed" \
  $level [dict size $boxes] [dict size $netlist_groups] $worst_um \
  [expr {[lindex $worst_point 0] / [$block getDbUnitsPerMicron]}] [expr {[lindex $worst_point 1] / [$block getDbUnitsPerMicron]}] \
  $covered $spread $cluster_width $cluster_height $loose]
incr failures [expr {$covered + $spread + $loose}]
if {$failures} {
  puts "spare grid: $level fails, limit $reach um"
  exit 1
}
puts "spare grid: $level passes, limit $reach um"
