# the three tie-lows of one spare group merged into its first, which then drives all 21 inputs
read_db $::env(IN)
set block [ord::get_db_block]
set group "g_spare\\\[$::env(GROUP)\\\].u_spare"
set kept [$block findInst $group.u_tielo0]
if {$kept eq "NULL"} {
  error "merge_ties: no $group.u_tielo0 in $::env(IN)"
}
set target [[$kept findITerm L_LO] getNet]

# dont_touch forbids both the reconnection and the removal
foreach name {u_tielo1 u_tielo2} {
  set tie [$block findInst $group.$name]
  if {$tie eq "NULL"} {
    error "merge_ties: no $group.$name in $::env(IN)"
  }
  set net [[$tie findITerm L_LO] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $tie} {
      continue
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $target
    $inst setDoNotTouch $touch
  }
  $tie setDoNotTouch 0
  $net setDoNotTouch 0
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
puts "merge_ties: [string map {\\ ""} $group].u_tielo0 drives [expr {[llength [$target getITerms]] - 1}] inputs"
write_db $::env(OUT)
