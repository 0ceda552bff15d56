set level $::env(LEVEL)
foreach input {NETLIST ODB CHAINS} {
  if {![info exists ::env($input)] || ![file exists $::env($input)]} {
    puts "spare cells: no $input file for $level"
    exit 1
  }
}

# group count of the level from the package
set package [open rtl/common/fdec_pkg.sv]
set text [read $package]
close $package
set parameter [dict get {fdec_lane SPARE_GROUPS_LANE fdec SPARE_GROUPS_TOP} $level]
if {![regexp "parameter int $parameter = (\[0-9\]+);" $text -> group_count]} {
  puts "spare cells: no $parameter in rtl/common/fdec_pkg.sv"
  exit 1
}

# expected cells by name, with their masters in the netlist; scan insertion swaps the flop
set group_cells {
  u_tiehi sg13g2_tiehi u_tielo sg13g2_tielo u_inv0 sg13g2_inv_1 u_inv1 sg13g2_inv_1
  u_nand0 sg13g2_nand2_1 u_nand1 sg13g2_nand2_1 u_nor0 sg13g2_nor2_1 u_nor1 sg13g2_nor2_1
  u_aoi sg13g2_a21oi_1 u_oai sg13g2_o21ai_1 u_mux sg13g2_mux2_1 u_buf sg13g2_buf_8 u_flop sg13g2_dfrbpq_1
}
set expected {}
for {set group 0} {$group < $group_count} {incr group} {
  dict for {cell master} $group_cells {
    dict set expected "g_spare\[$group\].u_spare.$cell" $master
  }
}
set bits {}
if {$level eq "fdec"} {
  foreach bit {g_revision[0] g_revision[1] g_revision[2] g_revision[3]
      g_status_reserved[4] g_status_reserved[5] g_status_reserved[6] g_status_reserved[7]} {
    lappend bits u_reg_bank.$bit.u_bit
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

# synthesized netlist
set netlist [open $::env(NETLIST)]
set found {}
foreach {line master name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\\?(\S+)\s+\(} [read $netlist]] {
  if {[regexp $pattern $name]} {
    dict set found $name $master
  }
}
close $netlist
incr failures [compare "netlist $::env(NETLIST)" $found $expected]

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

# Every kept cell must still be dont_touch and each spare input on its group's tie-low net, so that a
# metal change finds the group as drawn. The tie-low cell of each bit must still drive its read logic.
set rewired 0
dict for {name inst} $instances {
  if {![string match *.u_flop $name] && ![$inst isDoNotTouch]} {
    puts "  database: $name is not dont_touch"
    incr rewired
  }
  if {[dict exists $in_use $name]} {
    continue
  }
  if {[regexp {^(g_spare\[[0-9]+\]\.u_spare)\.u_(inv|nand|nor|aoi|oai|mux|buf|flop)} $name -> group]} {
    set tie_low ""
    if {[dict exists $instances $group.u_tielo]} {
      set tie_low [[[dict get $instances $group.u_tielo] findITerm L_LO] getNet]
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ni {CLK RESET_B SCD SCE} && ($tie_low eq "" || $tie_low eq "NULL" || [$iterm getNet] ne $tie_low)} {
        puts "  database: $name/$pin is off the tie-low net of $group"
        incr rewired
      }
    }
  }
  if {[string match u_reg_bank.*.u_tielo $name] && ![dict exists $in_use [string range $name 0 end-2]hi]} {
    set net [[$inst findITerm L_LO] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      puts "  database: $name drives no read logic"
      incr rewired
    }
  }
}
puts "database connections: $rewired cells or pins changed"
incr failures $rewired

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
puts "spare cells: $level passes, $group_count groups of 13 cells[expr {[llength $bits] ? " and [llength $bits] metal-settable bits" : ""}], every spare flop on a chain"
