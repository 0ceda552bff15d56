set odb $::env(ODB)
set output $::env(OUTPUT)
if {![file exists $odb]} {
  puts "odb_cells: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set table [open $output.partial w]

# ports, then one line a cell with its signal pins
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $table [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}

set fill_cells 0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isFiller]} {
    incr fill_cells
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins "[[$iterm getMTerm] getName]:[$iterm getIoType]:[$net getName]"
  }
  puts $table [join [list cell [$inst getName] [$master getName] [$master getType] [format %.4f $area] {*}$pins] \t]
}
puts $table [join [list fill $fill_cells [format %.4f $fill_area]] \t]
close $table
file rename -force $output.partial $output
puts "odb_cells: [llength [$block getInsts]] instances of $odb in $output"
