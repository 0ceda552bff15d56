# spare group 0 moved, as a whole, onto the middle of the history macro
read_db $::env(IN)
set block [ord::get_db_block]
set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match {g_spare\[0\].u_spare.u_*} $name]} {
    lappend members $inst
  } elseif {[[$inst getMaster] isBlock] && [string match *u_hist* $name]} {
    set macro [$inst getBBox]
  }
}
if {[llength $members] != 15 || ![info exists macro]} {
  error "move_spare_group: [llength $members] cells in group 0, history macro [info exists macro]"
}
lassign [[lindex $members 0] getLocation] x0 y0
set dx [expr {([$macro xMin] + [$macro xMax]) / 2 - $x0}]
set dy [expr {([$macro yMin] + [$macro yMax]) / 2 - $y0}]
foreach inst $members {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}
write_db $::env(OUT)
