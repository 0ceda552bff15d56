# instance outlines with their signal nets, and the supply pins, of a database for the drop reports
read_db $::env(ODB)
set block [ord::get_db_block]

set out [open $::env(OUT) w]
puts $out "instance\tmaster\tclass\tx0_um\ty0_um\tx1_um\ty1_um\tnets"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  puts $out [join [list [$inst getName] [$master getName] [$master getType] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [join $nets " "]] "\t"]
}
close $out

# supply pins, which the drop analysis takes as its sources on their highest layer
set out [open $::env(OUT_PINS) w]
puts $out "net\tlayer\tx0_um\ty0_um\tx1_um\ty1_um"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $out [join [list [$net getName] [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] "\t"]
        incr count
      }
    }
  }
}
close $out

puts "ir cells: [llength [$block getInsts]] instances and $count supply pin shapes"
