set level $::env(LEVEL)
foreach input {NETLIST ODB CHAINS} {
  if {![info exists ::env($input)] || ![file exists $::env($input)]} {
    puts "spare cells: no $input file for $level"
    exit 1
  }
}

# The compact outline's levels are built from the standard netlists, so they take their design's RTL
# parameters.
set designs {fdec_lane fdec_lane fdec fdec fdec_lane_compact fdec_lane fdec_compact fdec}
if {![dict exists $designs $level]} {
  puts "spare cells: no design for $level"
  exit 1
}
set design [dict get $designs $level]

# group count of the level from the package
set package [open rtl/common/fdec_pkg.sv]
set text [read $package]
close $package
set parameter [dict get {fdec_lane SPARE_GROUPS_LANE fdec SPARE_GROUPS_TOP} $design]
if {![regexp "parameter int $parameter = (\[0-9\]+);" $text -> group_count]} {
  puts "spare cells: no $parameter in rtl/common/fdec_pkg.sv"
  exit 1
}

# expected cells by name, with their masters in the netlist; scan insertion swaps the flop
set group_cells {
  u_tiehi sg13g2_tiehi u_tielo0 sg13g2_tielo u_tielo1 sg13g2_tielo u_tielo2 sg13g2_tielo
  u_inv0 sg13g2_inv_1 u_inv1 sg13g2_inv_1 u_nand0 sg13g2_nand2_1 u_nand1 sg13g2_nand2_1
  u_nor0 sg13g2_nor2_1 u_nor1 sg13g2_nor2_1 u_aoi sg13g2_a21oi_1 u_oai sg13g2_o21ai_1
  u_mux sg13g2_mux2_1 u_buf sg13g2_buf_8 u_flop sg13g2_dfrbpq_1
}
# tie-low of each spare's inputs, seven a tie
set tie_of {
  u_inv0 u_tielo0 u_inv1 u_tielo0 u_nand0 u_tielo0 u_nand1 u_tielo0 u_flop u_tielo0
  u_nor0 u_tielo1 u_nor1 u_tielo1 u_aoi u_tielo1 u_oai u_tielo2 u_mux u_tielo2 u_buf u_tielo2
}
set tie_limit 8
set expected {}
for {set group 0} {$group < $group_count} {incr group} {
  dict for {cell master} $group_cells {
    dict set expected "g_spare\[$group\].u_spare.$cell" $master
  }
}

# each metal-settable bit with the tie that it reads; revision 1 sets bit 0
set bits {}
if {$design eq "fdec"} {
  foreach {bit tie} {
    g_revision[0] u_tiehi g_revision[1] u_tielo g_revision[2] u_tielo g_revision[3] u_tielo
    g_status_reserved[5] u_tielo g_status_reserved[6] u_tielo g_status_reserved[7] u_tielo
  } {
    dict set bits u_reg_bank.$bit.u_bit $tie
    dict set expected u_reg_bank.$bit.u_bit.u_tiehi sg13g2_tiehi
    dict set expected u_reg_bank.$bit.u_bit.u_tielo sg13g2_tielo
  }
}
set pattern {^(g_spare\[[0-9]+\]\.u_spare\.u_[a-z0-9]+|u_reg_bank\.g_[a-z_]+\[[0-9]+\]\.u_bit\.u_tie(hi|lo))$}
set failures 0

proc compare {where found expected} {
  set missing 0
  set changed 0
  set extra 0
  dict for {name master} $expected {
    if {![dict exists $found $name]} {
      puts "  $where: $name missing"
      incr missing
    } elseif {![string match $master [dict get $found $name]]} {
      puts "  $where: $name is [dict get $found $name], not $master"
      incr changed
    }
  }
  dict for {name master} $found {
    if {![dict exists $expected $name]} {
      puts "  $where: $name ($master) not expected"
      incr extra
    }
  }
  puts "$where: [dict size $found] of [dict size $expected] cells, $missing missing, $changed changed, $extra not expected"
  return [expr {$missing + $changed + $extra}]
}

# Tie cells by name, each with its master and the inputs on its net. Any tie named under a group
# counts for it, so that one renamed or merged by a tool shows in its group's count.
proc count_ties {where ties group_count limit} {
  set groups {}
  set over 0
  set worst -1
  set worst_name ""
  dict for {name tie} $ties {
    lassign $tie master loads
    if {[regexp {^(g_spare\[[0-9]+\])\.u_spare\.} $name -> group]} {
      dict lappend groups $group [list $master $loads]
    }
    if {$loads > $limit} {
      puts "  $where ties: $name drives $loads inputs, over $limit"
      incr over
    }
    if {$loads > $worst} {
      set worst $loads
      set worst_name $name
    }
  }
  set short 0
  for {set index 0} {$index < $group_count} {incr index} {
    set group "g_spare\[$index\]"
    set low {}
    set high {}
    if {[dict exists $groups $group]} {
      foreach tie [dict get $groups $group] {
        lassign $tie master loads
        if {$master eq "sg13g2_tielo"} {
          lappend low $loads
        } else {
          lappend high $loads
        }
      }
    }
    set line [format "  %s ties: %-14s %d tie-low (%s), %d tie-high (%s)" $where $group [llength $low] \
      [join $low " "] [llength $high] [join $high " "]]
    if {[llength $low] != 3} {
      append line ", not three tie-lows"
      incr short
    }
    puts $line
  }
  puts "$where ties: $short of $group_count groups with other than three tie-lows, [dict size $ties] ties, worst fanout\
    $worst inputs ($worst_name), $over over the limit of $limit"
  return [expr {$short + $over}]
}

# synthesized netlist, every instance with its connections
set netlist [open $::env(NETLIST)]
set cells [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s+\(([^;]*)\);} [read $netlist]]
close $netlist
if {![llength $cells]} {
  puts "spare cells: no instance read from $::env(NETLIST)"
  exit 1
}
set found {}
set tie_cells {}
foreach {line master name body} $cells {
  set name [string map {\\ ""} $name]
  if {[string match sg13g2_* $master] && [regexp $pattern $name]} {
    dict set found $name $master
  }
  if {$master in {sg13g2_tielo sg13g2_tiehi} && [regexp {^(g_spare|u_reg_bank)} $name]} {
    set net ""
    regexp {\.L_(?:LO|HI)\(([^()]*)\)} $body -> net
    dict set tie_cells $name [list $master [string map {\\ "" " " ""} $net]]
  }
}
incr failures [compare "netlist $::env(NETLIST)" $found $expected]

# loads of the ties' nets, any pin but a tie output
set net_loads {}
dict for {name tie} $tie_cells {
  dict set net_loads [lindex $tie 1] 0
}
dict unset net_loads ""
foreach {line master name body} $cells {
  foreach {pin pin_name net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net [string map {\\ "" " " ""} $net]
    if {[dict exists $net_loads $net] && $pin_name ni {L_LO L_HI}} {
      dict incr net_loads $net
    }
  }
}
set ties {}
dict for {name tie} $tie_cells {
  lassign $tie master net
  dict set ties $name [list $master [expr {$net eq "" ? 0 : [dict get $net_loads $net]}]]
}
incr failures [count_ties netlist $ties $group_count $tie_limit]

# final database, the flop a scan flop of any drive, since repair may size it up for the chain's next
# flop like any other
read_db $::env(ODB)
set block [ord::get_db_block]
foreach name [dict keys $expected] {
  if {[string match *.u_flop $name]} {
    dict set expected $name sg13g2_sdfrbpq_*
  }
}
set found {}
set instances {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $pattern $name]} {
    dict set found $name [[$inst getMaster] getName]
    dict set instances $name $inst
  }
}
incr failures [compare "database $::env(ODB)" $found $expected]
set resized [llength [lmap {name master} $found {
  expr {[string match *.u_flop $name] && $master ne "sg13g2_sdfrbpq_1" ? $name : [continue]}
}]]
puts "database: $resized spare flops sized up by repair"

# A metal change lists the spares that it uses, as its table's first column, and their inputs and the
# bits' ties may leave the drawing.
set in_use {}
if {[info exists ::env(IN_USE)]} {
  set listing [open $::env(IN_USE)]
  foreach line [lrange [split [string trim [read $listing]] \n] 1 end] {
    dict set in_use [lindex $line 0] 1
  }
  close $listing
  puts "in use by the change: [dict size $in_use] cells, listed in $::env(IN_USE)"
}

# Every kept cell must still be dont_touch and each spare input on its own tie-low's net, so that a
# metal change finds the group as drawn. Each bit's tie must still drive its read logic; a bit that
# the change moved reads its other tie.
set rewired 0
dict for {name inst} $instances {
  if {![string match *.u_flop $name] && ![$inst isDoNotTouch]} {
    puts "  database: $name is not dont_touch"
    incr rewired
  }
  if {[dict exists $in_use $name]} {
    continue
  }
  if {[regexp {^(g_spare\[[0-9]+\]\.u_spare)\.(u_[a-z0-9]+)$} $name -> group cell] && [dict exists $tie_of $cell]} {
    set tie $group.[dict get $tie_of $cell]
    set tie_low NULL
    if {[dict exists $instances $tie]} {
      set tie_low [[[dict get $instances $tie] findITerm L_LO] getNet]
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ni {CLK RESET_B SCD SCE} && ($tie_low eq "NULL" || [$iterm getNet] ne $tie_low)} {
        puts "  database: $name/$pin is off the net of $tie"
        incr rewired
      }
    }
  }
}
dict for {bit tie} $bits {
  set other [dict get {u_tiehi u_tielo u_tielo u_tiehi} $tie]
  if {[dict exists $in_use $bit.$other]} {
    set tie $other
  }
  if {![dict exists $instances $bit.$tie]} {
    continue
  }
  set net [[[dict get $instances $bit.$tie] findITerm [dict get {u_tiehi L_HI u_tielo L_LO} $tie]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    puts "  database: $bit.$tie drives no read logic"
    incr rewired
  }
}
puts "database connections: $rewired cells or pins changed"
incr failures $rewired

# Every tie of the level is held to the fanout limit here, since placement splits the nets of the
# ties that synthesis shares.
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        incr loads [$load isInputSignal]
      }
      incr loads [llength [$net getBTerms]]
    }
  }
  dict set ties [string map {\\ ""} [$inst getName]] [list $master $loads]
}
incr failures [count_ties database $ties $group_count $tie_limit]

# Each listed chain of the level's own flops is traced from its first cell, through the buffers and
# delay cells between flops, and must match the listing in length and last cell. Chains listed
# inside a block are the block's own.
proc next_flop {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $load
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
        foreach pin [$load getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return ""
}

set listing [open $::env(CHAINS)]
set lines [split [string trim [read $listing]] \n]
close $listing
set on_chain {}
set chains 0
set broken 0
foreach line $lines {
  if {[llength $line] != 4 || ![string is integer [lindex $line 1]]} {
    puts "  chains: line '$line' not read"
    incr broken
    continue
  }
  lassign $line index length first last
  if {[string first / $first] >= 0} {
    continue
  }
  incr chains
  set inst [$block findInst [regsub -all {([\[\]])} $first {\\\1}]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $first]
  }
  if {$inst eq "NULL"} {
    puts "  chains: chain $index starts at $first, which is not in the database"
    incr broken
    continue
  }
  set count 0
  set visited {}
  while {$inst ne "" && ![dict exists $visited $inst]} {
    dict set visited $inst 1
    incr count
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_spare\[[0-9]+\]\.u_spare\.u_flop$} $name]} {
      dict incr on_chain $name
    }
    set reached $name
    set inst [next_flop $inst]
  }
  if {$count != $length || $reached ne $last} {
    puts "  chains: chain $index traced $count flops to $reached, listed $length to $last"
    incr broken
  }
}
set off_chain 0
for {set group 0} {$group < $group_count} {incr group} {
  set name "g_spare\[$group\].u_spare.u_flop"
  if {![dict exists $on_chain $name]} {
    puts "  chains: $name on no chain"
    incr off_chain
  } elseif {[dict get $on_chain $name] > 1} {
    puts "  chains: $name on [dict get $on_chain $name] chains"
    incr off_chain
  }
}
puts "chains: $chains own chains of $::env(CHAINS) traced, [dict size $on_chain] of $group_count spare flops on them, $broken chains differ from the listing"
incr failures [expr {$off_chain + $broken}]

if {$failures} {
  puts "spare cells: $level fails, $failures cells, pins or chains missing or changed"
  exit 1
}
puts "spare cells: $level passes, $group_count groups of [dict size $group_cells] cells with three tie-lows each,\
  [expr {[dict size $bits] ? "[dict size $bits] metal-settable bits, " : ""}]no tie over $tie_limit inputs, every spare flop on a chain"
