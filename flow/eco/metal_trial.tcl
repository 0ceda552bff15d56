source flow/fdec/setup.tcl
source flow/eco/metal_lib.tcl

# A trial of the metal-only route on a release without spares: short nets near the east edge lose
# their wires, and one reset pin beside the register port moves to a tie-high cell at the east
# edge, which makes a net of the ECO's length without changing the function.
read_db $::env(START_ODB)
set block [ord::get_db_block]
write_def $build/metal_start.def

set core [$block getCoreArea]
set band_y [ord::microns_to_dbu 1360.0]
set strip [ord::microns_to_dbu 300.0]
set reach [ord::microns_to_dbu 100.0]

# short local nets
set local {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net getWire] eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 4} {
    continue
  }
  set inside 1
  foreach iterm $iterms {
    lassign [location $iterm] x y
    if {$x < [$core xMax] - $strip || abs($y - $band_y) > $reach || [[[$iterm getInst] getMaster] isBlock]} {
      set inside 0
    }
  }
  if {$inside && ![on_held_layers $net]} {
    lappend local $net
  }
  if {[llength $local] == 9} {
    break
  }
}
foreach net $local {
  touch $net
}

# the long net: the tie-high cell nearest the east edge in the band, and the tied reset pin nearest
# the register bank
set east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
    continue
  }
  lassign [$inst getLocation] x y
  set net [[$inst findITerm L_HI] getNet]
  if {abs($y - $band_y) < $reach && $net ne "NULL" && ![on_held_layers $net]
      && ($east eq "" || $x > [lindex [$east getLocation] 0])} {
    set east $inst
  }
}
set bank [centre_of [lmap inst [$block getInsts] {
  expr {[string match u_reg_bank.* [$inst getName]] ? [lindex [$inst getITerms] 0] : [continue]}
}]]
set far ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || $inst eq $east} {
    continue
  }
  set net [[$inst findITerm L_HI] getNet]
  if {$net eq "NULL" || [on_held_layers $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"
        && ($far eq "" || [distance [location $iterm] $bank] < [distance [location $far] $bank])} {
      set far $iterm
    }
  }
}
if {$east eq "" || $far eq ""} {
  error "metal trial: no tie-high cell in the band or no tied reset pin"
}
set east_net [[$east findITerm L_HI] getNet]
reconnect $far $east_net
puts [format "metal trial: %s/RESET_B moved to %s, %.0f um from its driver" [[$far getInst] getName] \
  [$east_net getName] [ord::dbu_to_microns [distance [location $far] [location [$east findITerm L_HI]]]]]

write_patch
