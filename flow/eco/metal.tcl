source flow/fdec/setup.tcl
source flow/eco/metal_lib.tcl

# Release 1.3.1 by metal alone: the spare flop of the group nearest the residual port registers
# holds D = Q | (res_valid & ~res_ready), and its Q reaches the register bank's read input for
# STATUS bit 4 through spare buffers; REVISION bit 0 moves to its tie-high cell. Every object is
# found by its connections or its name, and no cell is added, removed, moved or resized.
read_db $::env(START_ODB)
set block [ord::get_db_block]
write_def $build/metal_start.def

# DEF carries no dont_touch, so the kept cells are listed for the final database
set listing [open $build/metal_dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $listing [$inst getName]
  }
}
close $listing

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc find_plain {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : $driver}]
}

# residual port registers
# Each output port res_* is traced back through buffers to its flop, and the flop is kept if
# res_ready reaches its D pin through logic alone.
proc register_behind {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc reaches {net target} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 5000} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $target} {
        return 1
      }
    }
    set driver [driver_of $current]
    if {$driver eq "" || [is_register [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return 0
}

set registers {}
set valid_register ""
foreach bterm [$block getBTerms] {
  if {![string match res_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set register [register_behind [$bterm getNet]]
  if {$register eq "" || ![reaches [[$register findITerm D] getNet] res_ready]} {
    continue
  }
  dict set registers [$register getName] $register
  if {[$bterm getName] eq "res_valid"} {
    set valid_register $register
  }
}
if {![dict size $registers] || $valid_register eq ""} {
  error "metal: no residual port register whose D pin res_ready reaches"
}
set residual [centre_of [lmap inst [dict values $registers] {$inst findITerm CLK}]]
puts [format "metal: %d residual port registers around (%.1f, %.1f) um" [dict size $registers] \
  {*}[lmap value $residual {ord::dbu_to_microns $value}]]

# spare groups, by their flops
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^g_spare\[([0-9]+)\]\.u_spare\.u_flop$} [plain [$inst getName]] -> index]} {
    dict set groups $index [inst_point $inst]
  }
}
if {![dict size $groups]} {
  error "metal: no spare groups g_spare\[*\].u_spare"
}

proc spare {index cell} {
  return [find_plain "g_spare\[$index\].u_spare.$cell"]
}

proc tie_low_net {index} {
  return [[[spare $index u_tielo] findITerm L_LO] getNet]
}

# A spare is taken only as the group left it: its master as expected, every input on the group's
# tie-low net and, but for the flop, its output open.
proc check_spare {index cell master} {
  set inst [spare $index $cell]
  if {![string match $master [[$inst getMaster] getName]]} {
    error "metal: [$inst getName] is [[$inst getMaster] getName], not $master"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK RESET_B SCD SCE} && [$iterm getNet] ne [tie_low_net $index]} {
      error "metal: [$inst getName]/$pin is not on its group's tie-low net"
    }
    if {[$iterm isOutputSignal] && $cell ne "u_flop" && [$iterm getNet] ne "NULL"} {
      error "metal: [$inst getName]/$pin is in use"
    }
  }
  return $inst
}

set group ""
dict for {index point} $groups {
  if {$group eq "" || [distance $point $residual] < [distance [dict get $groups $group] $residual]} {
    set group $index
  }
}
# the patched RTL names the flag's group, and the layout must agree
if {![info exists ::env(FLAG_GROUP)] || $::env(FLAG_GROUP) ne $group} {
  error "metal: the nearest spare group is $group, the patched RTL's flag group is [expr {[info exists ::env(FLAG_GROUP)] ? $::env(FLAG_GROUP) : {not given}}]"
}
set flop [check_spare $group u_flop sg13g2_sdfrbpq_*]
set inv0 [check_spare $group u_inv0 sg13g2_inv_1]
set aoi [check_spare $group u_aoi sg13g2_a21oi_1]
set inv1 [check_spare $group u_inv1 sg13g2_inv_1]

# The signal is taken from the copy, behind the layout's buffers, whose driver is nearest, and from
# a net on a port only where no other copy serves, since that load counts against the port's budget.
# A net with wires on Via4 or above would have to change a held mask, so it is passed over.
proc nearest_copy {net point} {
  set best ""
  foreach copy [nets_through_buffers $net] {
    set driver [driver_of $copy]
    if {$driver eq "" || [on_held_layers $copy]} {
      continue
    }
    set rank [list [llength [$copy getBTerms]] [distance [location $driver] $point]]
    if {$best eq "" || [lindex $rank 0] < [lindex $best 1 0]
        || ([lindex $rank 0] == [lindex $best 1 0] && [lindex $rank 1] < [lindex $best 1 1])} {
      set best [list $copy $rank]
    }
  }
  if {$best eq ""} {
    error "metal: no copy of [$net getName] below Via4"
  }
  return [lindex $best 0]
}

set ready_net [nearest_copy [[$block findBTerm res_ready] getNet] [location [$inv0 findITerm A]]]
set valid_net [nearest_copy [[$valid_register findITerm Q] getNet] [location [$aoi findITerm A1]]]
set q_net [[$flop findITerm Q] getNet]
if {$q_net eq "NULL"} {
  error "metal: [$flop getName]/Q drives nothing, so it is on no scan chain"
}

# the read input of STATUS bit 4
set status_tie [find_plain u_reg_bank.g_status_reserved\[4\].u_bit.u_tielo]
set status_net [[$status_tie findITerm L_LO] getNet]
set read_inputs [lmap iterm [$status_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {![llength $read_inputs]} {
  error "metal: [$status_net getName] drives no read input"
}
set target [centre_of $read_inputs]

# Buffers from the flop to the read input: the group's own first, then each the spare buffer that
# comes nearest the read input within 0.8 mm of the stage before, and at least two in all. A spare
# sg13g2_buf_8 drives a millimetre of Metal3 and Metal4, so the spans keep a fifth in hand.
set span [ord::microns_to_dbu 800.0]
set chain [list $group]
set used [dict create $group 1]
while {1} {
  set last [inst_point [spare [lindex $chain end] u_buf]]
  if {[llength $chain] >= 2 && [distance $last $target] <= $span} {
    break
  }
  set best ""
  dict for {index point} $groups {
    set point [inst_point [spare $index u_buf]]
    if {[dict exists $used $index] || [distance $point $target] >= [distance $last $target]
        || [distance $last $point] > $span} {
      continue
    }
    if {$best eq "" || [distance $point $target] < [distance [inst_point [spare $best u_buf]] $target]} {
      set best $index
    }
  }
  if {$best eq ""} {
    error "metal: no spare buffer within 0.8 mm on the way to the read input"
  }
  lappend chain $best
  dict set used $best 1
}
set buffers [lmap index $chain {check_spare $index u_buf sg13g2_buf_8}]

# REVISION bit 0
set revision_low [[[find_plain u_reg_bank.g_revision\[0\].u_bit.u_tielo] findITerm L_LO] getNet]
set revision_high [[[find_plain u_reg_bank.g_revision\[0\].u_bit.u_tiehi] findITerm L_HI] getNet]
set revision_loads [lmap iterm [$revision_low getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {![llength $revision_loads]} {
  error "metal: [$revision_low getName] drives no read input"
}

# reconnection
proc new_net {iterm name} {
  set net [odb::dbNet_create $::block $name]
  $iterm connect $net
  touch $net
  return $net
}

# The floorplan made the combinational spares dont_touch, which forbids any reconnection. It is
# lifted on the cells used here and set again once they are connected.
set used_cells [list $inv0 $aoi $inv1 {*}$buffers]
foreach inst $used_cells {
  $inst setDoNotTouch 0
}

reconnect [$inv0 findITerm A] $ready_net
set ready_low [new_net [$inv0 findITerm Y] eco_res_ready_n]
reconnect [$aoi findITerm A1] $valid_net
reconnect [$aoi findITerm A2] $ready_low
reconnect [$aoi findITerm B1] $q_net
set hold_low [new_net [$aoi findITerm Y] eco_res_hold_n]
reconnect [$inv1 findITerm A] $hold_low
set hold [new_net [$inv1 findITerm Y] eco_res_hold]
reconnect [$flop findITerm D] $hold

set stage_net $q_net
foreach buffer $buffers stage [lsearch -all $buffers *] {
  reconnect [$buffer findITerm A] $stage_net
  set stage_net [new_net [$buffer findITerm X] eco_status_4_[expr {$stage + 1}]]
}
foreach iterm $read_inputs {
  reconnect $iterm $stage_net
}
foreach iterm $revision_loads {
  reconnect $iterm $revision_high
}

foreach inst $used_cells {
  $inst setDoNotTouch 1
}

# which spare serves as which gate, and why
set table [open $build/eco_spares.txt w]
puts $table [format "%-40s %-16s %-34s %s" spare cell gate reason]
set group_gap [format "%.0f um from the residual port registers" [ord::dbu_to_microns [distance [dict get $groups $group] $residual]]]
foreach {inst gate reason} [list \
    $flop "hold register" "flop of the nearest group, $group_gap" \
    $inv0 "~res_ready" "same group, beside the flop" \
    $aoi "~((res_valid & ~res_ready) | Q)" "same group, the only and-or gate in it" \
    $inv1 "D = Q | (res_valid & ~res_ready)" "same group, beside the flop"] {
  puts $table [format "%-40s %-16s %-34s %s" [plain [$inst getName]] [[$inst getMaster] getName] $gate $reason]
}
set from [inst_point $flop]
foreach buffer $buffers stage [lsearch -all $buffers *] {
  set point [inst_point $buffer]
  puts $table [format "%-40s %-16s %-34s %s" [plain [$buffer getName]] [[$buffer getMaster] getName] \
    "status 4 buffer [expr {$stage + 1}] of [llength $buffers]" \
    [format "%.0f um from the stage before, %.0f um from the read input" \
      [ord::dbu_to_microns [distance $from $point]] [ord::dbu_to_microns [distance $point $target]]]]
  set from $point
}
puts $table [format "%-40s %-16s %-34s %s" [plain [$status_tie getName]] sg13g2_tielo \
  "STATUS bit 4 off" "[llength $read_inputs] read inputs moved to the last status 4 buffer"]
puts $table [format "%-40s %-16s %-34s %s" [plain [[[$revision_high getFirstOutput] getInst] getName]] sg13g2_tiehi \
  "REVISION bit 0 = 1" "[llength $revision_loads] read inputs moved from the bit's tie-low cell"]
close $table
puts "metal: spares of group $group, [llength $buffers] buffers ([join $chain {, }]), listed in $build/eco_spares.txt"

write_patch
