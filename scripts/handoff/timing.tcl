set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set path_count 10

proc stop {text} {
  puts "timing report: $text"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    stop "no file for $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
  return $::env($name)
}

# inputs of the level; a compact outline's level is timed as its design
set kind [regsub {_compact$} $level {}]
switch $kind {
  fdec_lane {
    set netlists [list [input LANE_NETLIST]]
    set top fdec_lane
  }
  fdec {
    set netlists [list [input TOP_NETLIST]]
    set lane_view [input LANE_LIB]
    set top fdec
  }
  flat {
    set netlists [list [input LANE_NETLIST] [input TOP_NETLIST]]
    set top fdec
  }
  default {
    stop "no level $level"
  }
}
set sdc constraints/$top/$mode.sdc
if {![file exists $sdc]} {
  stop "no constraints $sdc"
}

# libraries of the corner; the kit's SRAM fast views are characterized at -55 C
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  stop "no corner $corner"
}
lassign [dict get $corners $corner] corner_name memory_corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib
foreach memory {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
if {$kind eq "fdec"} {
  read_liberty $lane_view
}

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

# A flat layout's SPEF may declare another divider, since a slash is then part of a name.
proc read_parasitics {spef args} {
  if {[catch {exec grep -m1 {^\*D_NET} $spef}]} {
    stop "$spef holds no net"
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}
set spefs {}
if {$kind eq "fdec_lane"} {
  lappend spefs [input LANE_SPEF]
  read_parasitics [input LANE_SPEF]
} else {
  lappend spefs [input TOP_SPEF]
  read_parasitics [input TOP_SPEF]
}
if {$kind eq "flat"} {
  set lanes [get_cells -filter "ref_name == fdec_lane" *]
  if {[llength $lanes] != 4} {
    stop "expected 4 lanes in the top netlist, found [llength $lanes]"
  }
  lappend spefs "[input LANE_SPEF] (each lane)"
  foreach lane $lanes {
    read_parasitics [input LANE_SPEF] -path [get_full_name $lane]
  }
}

# Port budgets and bounds are taken down as the SDC sets them. The call goes through eval, because
# OpenSTA's set_max_delay reads its caller's command text as a list, which "{*}$args" is not.
set budgets {}
foreach command {set_input_delay set_output_delay set_max_delay} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::budgets [list COMMAND $args]
    eval sdc_COMMAND $args
  }]
}

# The SDC counts port budgets from the mean clock arrival only once the tree is marked as built.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the three clocks are asynchronous, and their crossings are bound by set_max_delay
suppress_msg 1010

if {[llength [find_timing_paths -path_delay max]] == 0 || [llength [find_timing_paths -path_delay min]] == 0} {
  stop "no constrained path in mode $mode"
}

proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return -
  }
  return [get_full_name $object]
}

# an object's name, or the word itself where the SDC gave a name
proc object_name {word command} {
  if {[catch {$command $word} name]} {
    return $word
  }
  return $name
}

proc clock_of {path side} {
  set clock [get_property $path ${side}_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

# header
set titles {fdec_lane "fdec_lane alone" fdec "fdec with its lanes as timing models" flat "fdec with its lanes flat"}
set outline [expr {$kind eq $level ? "" : " in the compact outline"}]
puts "timing of [dict get $titles $kind]$outline, mode $mode, corner $corner ($corner_name)"
puts "netlists    [join $netlists {, }]"
puts "parasitics  [join $spefs {, }]"
puts "constraints $sdc"
if {$kind eq "fdec"} {
  puts "lanes       $lane_view, an abstract view"
}
puts ""

# setup and hold summary
puts "== setup and hold"
puts [format "%-6s %10s %10s %9s" check wns_ns tns_ns failing]
foreach {check side} {setup max hold min} {
  puts [format "%-6s %10.3f %10.3f %9d" $check [worst_slack -$side] [total_negative_slack -$side] \
    [sta::endpoint_violation_count $side]]
}
puts ""

# worst path of each group, then the worst paths over all groups
foreach {check side} {setup max hold min} {
  puts "== worst $check path of each group"
  puts [format "%9s  %-8s %-8s %s" slack_ns launch capture "startpoint -> endpoint"]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    puts [format "%9.3f  %-8s %-8s %s -> %s" [get_property $path slack] [clock_of $path startpoint] \
      [clock_of $path endpoint] [name_of [get_property $path startpoint]] [name_of [get_property $path endpoint]]]
  }
  puts ""
  puts "== worst $path_count $check paths"
  puts [format "%9s  %-8s %-8s %s" slack_ns launch capture "startpoint -> endpoint"]
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $path_count -endpoint_path_count 1]
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    puts [format "%9.3f  %-8s %-8s %s -> %s" [get_property $path slack] [clock_of $path startpoint] \
      [clock_of $path endpoint] [name_of [get_property $path startpoint]] [name_of [get_property $path endpoint]]]
  }
  puts ""
}

# port budgets
proc port_names {objects} {
  set names {}
  foreach item $objects {
    if {[catch {sta::object_type $item} type]} {
      lappend names {*}[lmap port [get_ports -quiet $item] {get_full_name $port}]
    } elseif {$type eq "Port"} {
      lappend names [get_full_name $item]
    }
  }
  return [lsort -unique $names]
}

# the bound of each port in a set_max_delay from or to ports
proc bound_options {arguments} {
  set value ""
  set ports {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to { lappend ports {*}[port_names [lindex $arguments [incr index]]] }
      -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through { incr index }
      -ignore_clock_latency - -reset_path - -rise - -fall {}
      default {
        if {$value ne "" || ![string is double -strict $word]} {
          stop "unparsed set_max_delay: $arguments"
        }
        set value $word
      }
    }
  }
  return [lmap port $ports {list $port $value}]
}

proc budget_options {arguments} {
  set options {clock - edge rise max 1 min 1 value {} ports {}}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { dict set options clock [object_name [lindex $arguments [incr index]] get_name] }
      -reference_pin { incr index }
      -max { dict set options min 0 }
      -min { dict set options max 0 }
      -clock_fall { dict set options edge fall }
      -rise - -fall - -add_delay - -network_latency_included - -source_latency_included {}
      default { lappend positional $word }
    }
  }
  if {[llength $positional] != 2} {
    stop "unparsed port delay: $arguments"
  }
  lassign $positional value ports
  dict set options value $value
  dict set options ports [port_names $ports]
  return $options
}

set groups {}
set bounds {}
foreach entry $budgets {
  lassign $entry command arguments
  if {$command eq "set_max_delay"} {
    foreach pair [bound_options $arguments] {
      dict set bounds {*}$pair
    }
    continue
  }
  set options [budget_options $arguments]
  set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
  set key [list $direction [dict get $options clock] [dict get $options edge] [dict get $options ports]]
  foreach side {max min} {
    if {[dict get $options $side]} {
      dict set groups $key $side [dict get $options value]
    }
  }
}

if {![dict size $groups]} {
  stop "$sdc sets no port delay"
}

proc port_label {ports} {
  set buses {}
  foreach port $ports {
    regsub {\[\d+\]$} $port {} bus
    dict incr buses $bus
  }
  return [join [dict keys $buses] " "]
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return "no path"
  }
  return [format %.3f $slack]
}

proc group_slack {direction ports side} {
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  set where -
  foreach path [find_timing_paths $ends [get_ports $ports] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set point [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
      set where [name_of [get_property $path $point]]
    }
  }
  return [list $worst $where]
}

proc bound_of {ports} {
  set values [lsort -unique [lmap port $ports {expr {[dict exists $::bounds $port] ? [dict get $::bounds $port] : "-"}}]]
  return [join $values /]
}

proc budget_row {direction clock edge ports arrival maximum minimum} {
  lassign [group_slack $direction $ports max] setup where
  lassign [group_slack $direction $ports min] hold
  set limit -
  if {$setup ne "" && $maximum ne "-"} {
    set limit [format %.3f [expr {$maximum + $setup}]]
  }
  puts [format "%-6s %-7s %-4s %5d %8s %7s %7s %8s %9s %9s %9s  %-20s %s" $direction $clock $edge [llength $ports] \
    $arrival $maximum $minimum [bound_of $ports] [slack_text $setup] [slack_text $hold] $limit $where [port_label $ports]]
}

puts "== port budgets"
puts "   input and output delays from the mean arrival of their clock at its registers (clock_ns), against its rising or"
puts "   falling edge, bounds by set_max_delay; limit = max delay + worst setup slack, the most that the far side may take"
puts [format "%-6s %-7s %-4s %5s %8s %7s %7s %8s %9s %9s %9s  %-20s %s" dir clock edge ports clock_ns max_ns min_ns bound_ns \
  setup_ns hold_ns limit_ns "worst setup" ports]
set arrivals {}
set budgeted {}
dict for {key values} $groups {
  lassign $key direction clock edge ports
  lappend budgeted {*}$ports
  if {![dict exists $arrivals $clock]} {
    dict set arrivals $clock [format %.3f [mean_clock_arrival $clock]]
  }
  set maximum [expr {[dict exists $values max] ? [dict get $values max] : "-"}]
  set minimum [expr {[dict exists $values min] ? [dict get $values min] : "-"}]
  budget_row $direction $clock $edge $ports [dict get $arrivals $clock] $maximum $minimum
}

# ports without a delay: clocks, constants and the resets bound by set_max_delay
set clock_ports [concat {*}[lmap clock [all_clocks] {lmap source [get_property $clock sources] {get_full_name $source}}]]
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port ni $budgeted && $port ni $clock_ports} {
    budget_row [get_property [get_ports $port] direction] - - [list $port] - - -
  }
}
puts ""

puts "== worst setup path of each group, in full"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "== worst hold path of each group, in full"
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3

# the constraints as applied, with each budget's reference register named, for tools without the sign-off's helpers
if {[info exists ::env(WRITE_SDC)]} {
  write_sdc -no_timestamp -digits 4 $::env(WRITE_SDC)
}
puts "timing report: complete, $level $mode $corner"
