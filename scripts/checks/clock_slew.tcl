set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set limit 0.150
set judged typ

# a compact outline's level is its design in another outline, with the design's constraints
set designs {fdec_lane fdec_lane fdec fdec fdec_lane_compact fdec_lane fdec_compact fdec}
if {![dict exists $designs $level]} {
  puts "clock slew: no design for $level"
  exit 1
}
set design [dict get $designs $level]
set sdc constraints/$design/$mode.sdc

set files [list $netlist $spef $sdc]
if {$design eq "fdec"} {
  set lane_netlist $::env(LANE_NETLIST)
  set lane_spef $::env(LANE_SPEF)
  lappend files $lane_netlist $lane_spef
}
foreach file $files {
  if {![file exists $file]} {
    puts "clock slew: no file $file"
    exit 1
  }
}

# libraries of the corner
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  puts "clock slew: no corner $corner"
  exit 1
}
lassign [dict get $corners $corner] cell_view memory_view
read_liberty $cells/$cell_view.lib
foreach memory {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $memories/${memory}_$memory_view.lib
}

# A flat layout's SPEF may declare another divider, since a slash is then part of a name.
proc read_parasitics {spef args} {
  if {[catch {exec grep -m1 {^\*D_NET} $spef}]} {
    puts "clock slew: $spef holds no net"
    exit 1
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# the top flat, each lane with its own parasitics
if {$design eq "fdec"} {
  read_verilog $lane_netlist
}
read_verilog $netlist
link_design $design
read_parasitics $spef
if {$design eq "fdec"} {
  set lanes [get_cells -filter "ref_name == fdec_lane" *]
  if {[llength $lanes] != 4} {
    puts "clock slew: expected 4 lanes in $netlist, found [llength $lanes]"
    exit 1
  }
  foreach lane $lanes {
    read_parasitics $lane_spef -path [get_full_name $lane]
  }
}

# The SDC counts port budgets from the mean clock arrival only once the tree is marked as built.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# clock network: every pin a clock reaches, and every register clock pin whether reached or not
set network {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    dict set network [get_full_name $pin] $pin
  }
}
set unclocked 0
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set register_pins $name 1
  if {![dict exists $network $name]} {
    incr unclocked
    dict set network $name $pin
  }
}
if {[dict size $network] == 0} {
  puts "clock slew: no clock network in $level, mode $mode"
  exit 1
}

# Drivers without parasitics would give a slew from pin loads alone.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {[dict exists $network $name]} {
    lappend unannotated $name
  }
}
if {![regexp {Found \d+ unannotated drivers} $text]} {
  puts "clock slew: no parasitic annotation report"
  exit 1
}
if {[llength $unannotated]} {
  puts "clock slew: clock network drivers without parasitics: [lrange $unannotated 0 7]"
  exit 1
}

proc kind {name pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    return macro
  }
  if {[string match sg13g2_*lgcp_* $master]} {
    return "clock gate"
  }
  if {[dict exists $::register_pins $name]} {
    return register
  }
  if {[regexp {^sg13g2_(buf|inv|mux2|dlygate)} $master]} {
    return buffer
  }
  return other
}

# worst slew of each kind, rising or falling, then over the whole network and over register and macro pins
set kinds {register macro "clock gate" buffer other}
foreach group [concat $kinds network sinks] {
  dict set worst $group [list 0 0.0 - 0]
}
proc tally {group name slew} {
  lassign [dict get $::worst $group] count high worst_pin over
  incr count
  if {$slew > $::limit} {
    incr over
  }
  if {$slew > $high} {
    set high $slew
    set worst_pin $name
  }
  dict set ::worst $group [list $count $high $worst_pin $over]
}
dict for {name pin} $network {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    puts "clock slew: no slew at $name"
    exit 1
  }
  set group [kind $name $pin]
  tally $group $name $slew
  tally network $name $slew
  if {$group in {register macro}} {
    tally sinks $name $slew
  }
}
if {[lindex [dict get $worst register] 0] == 0} {
  puts "clock slew: no register clock pin in $level"
  exit 1
}

puts "clock slew of $level, mode $mode, corner $corner, limit [expr {$limit * 1000}] ps at register and macro\
  clock pins at the typical corner"
puts "register clock pins that no clock reaches: $unclocked"
puts [format "%-11s %7s %9s %9s  %s" kind pins worst_ps over_lim worst_pin]
foreach group $kinds {
  lassign [dict get $worst $group] count high worst_pin over
  puts [format "%-11s %7d %9.1f %9d  %s" $group $count [expr {$high * 1000}] $over $worst_pin]
}

lassign [dict get $worst sinks] - sinks_high sinks_pin sinks_over
set result measured
if {$corner eq $judged} {
  set result [expr {$sinks_over ? "MISS" : "ok"}]
}
puts [format "%-10s %-12s %-6s %-8s %9s %8s %-8s %s" level mode corner pins worst_ps over_lim result pin]
foreach group {network sinks} verdict [list - $result] {
  lassign [dict get $worst $group] - high worst_pin over
  puts [format "%-10s %-12s %-6s %-8s %9.1f %8d %-8s %s" $level $mode $corner $group [expr {$high * 1000}] $over \
    $verdict $worst_pin]
}
if {$result eq "MISS"} {
  puts "clock slew: $sinks_over register or macro clock pins of $level over [expr {$limit * 1000}] ps in mode $mode\
    at the $corner corner"
  exit 1
}
puts "clock slew: $level in mode $mode at the $corner corner, worst at register and macro clock pins\
  [format %.1f [expr {$sinks_high * 1000}]] ps"
