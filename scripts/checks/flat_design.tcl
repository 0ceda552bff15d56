set corner $::env(CORNER)
set mode $::env(MODE)
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
set sdc constraints/fdec/$mode.sdc
foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc] {
  if {![file exists $file]} {
    puts "flat design: no file $file"
    exit 1
  }
}

# libraries of the corner
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  puts "flat design: no corner $corner"
  exit 1
}
lassign [dict get $corners $corner] cell_view memory_view
read_liberty $cells/$cell_view.lib
foreach memory {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $memories/${memory}_$memory_view.lib
}

read_verilog $lane_netlist
read_verilog $top_netlist
link_design fdec

# The sign-off's SPEF declares the divider |, since a slash is part of some names (the spare flops'
# outputs, \g_spare[0].u_spare.u_flop/Q in the netlist). Read with that divider, those nets were left
# without parasitics, and read with / they are found. Where the divider appears nowhere else, a copy that
# declares / is read.
proc read_parasitics {spef args} {
  if {[catch {exec grep -m1 {^\*D_NET} $spef}]} {
    puts "flat design: $spef holds no net"
    exit 1
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider eq "/"} {
    read_spef {*}$args $spef
    return
  }
  set uses [exec grep -c -F -e$divider $spef]
  if {$uses != 1} {
    puts "flat design: $spef uses its divider $divider in $uses lines, not in its header alone"
    exit 1
  }
  close [file tempfile copy /tmp/flat_design.spef]
  exec sed {s#^\*DIVIDER .*#*DIVIDER /#} $spef > $copy
  read_spef {*}$args $copy
  file delete $copy
}
read_parasitics $top_spef
set lanes [get_cells -filter "ref_name == fdec_lane" *]
if {[llength $lanes] != 4} {
  puts "flat design: expected 4 lanes in $top_netlist, found [llength $lanes]"
  exit 1
}
foreach lane $lanes {
  read_parasitics $lane_spef -path [get_full_name $lane]
}

# The SDC counts port budgets from the mean clock arrival only once the tree is marked as built. Otherwise
# the input delays start from an ideal clock, 2 to 3 ns ahead of the tree, and every input misses hold.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Nets of either level that the reader left without parasitics, found from their drivers. A net
# without a load has no wire, so extraction writes nothing for it; it is counted apart.
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found [0-9]+ unannotated drivers} $report] || ![regexp {Found [0-9]+ partially unannotated drivers} $report]} {
    puts "flat design: no annotation report"
    exit 1
  }
  set missing {}
  set loadless 0
  foreach line [split $report \n] {
    if {![regexp {^ +(\S+)$} $line -> driver]} {
      continue
    }
    # a port's net carries the port's name in a Verilog netlist
    if {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet [get_full_name [get_ports $driver]]]
    } elseif {[get_pins -quiet $driver] ne ""} {
      set net [[get_pins $driver] net]
    } else {
      puts "flat design: driver $driver of the annotation report not found"
      exit 1
    }
    if {$net in {"" NULL}} {
      continue
    }
    set pins 0
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set connected [$iterator next]
      incr pins [expr {[$connected is_leaf] || [$connected is_top_level_port]}]
    }
    $iterator finish
    if {$pins < 2} {
      incr loadless
    } else {
      dict set missing [get_full_name $net] $driver
    }
  }
  return [list $missing $loadless]
}
