# Cuts the VDD rail of the row nearest the middle of a placed lane's core, so that every cell in that
# row loses its supply.
source flow/fdec_lane/setup.tcl
read_db $::env(IN)

set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set nearest ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal1"} {
      continue
    }
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$nearest eq "" || abs($y - $middle) < abs($nearest - $middle)} {
      set nearest $y
    }
  }
}
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal1" && ([$shape yMin] + [$shape yMax]) / 2 == $nearest} {
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
}
puts "removed $removed Metal1 VDD rail shapes at y [ord::dbu_to_microns $nearest] um"
write_db $::env(OUT)
