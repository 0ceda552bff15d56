# nets whose pins change, to be routed again
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre_of {iterms} {
  if {![llength $iterms]} {
    error "centre_of: no pins"
  }
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [location $iterm] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# held masks: Via4 and everything above it
set held_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
proc on_held_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $::held_layers} {
          return 1
        }
      }
    }
  }
  return 0
}

# The touched nets lose their wires, and the patched layout goes out as DEF with their list: the
# route is made in a session read from that DEF.
proc write_patch {} {
  set names [lsort [dict keys $::touched]]
  set held 0
  dict for {name net} $::touched {
    if {[on_held_layers $net]} {
      puts "held-layer wires on the changed net $name"
      incr held
    }
  }
  if {$held} {
    error "metal patch: $held changed nets have wires on Via4 or above, which the ECO must not change"
  }
  dict for {name net} $::touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_outline $::build/metal_start.outline
  set listing [open $::build/eco_nets.txt w]
  puts $listing [join $names \n]
  close $listing
  write_def $::build/metal_patch.def
  puts "metal patch: [llength $names] nets to route, listed in $::build/eco_nets.txt"
}

# DEF carries no core area, so the outline goes to a file of its own
proc write_outline {file} {
  set block [ord::get_db_block]
  set outline [open $file w]
  foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $outline "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $outline
}
