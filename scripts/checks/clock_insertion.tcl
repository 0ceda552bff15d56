source [file dirname [info script]]/flat_design.tcl
set limit 5.1

# sinks of clk: flop clock pins, and both clock pins of every SRAM
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
foreach memory $memories {
  foreach name {A_CLK A_BIST_CLK} {
    set pin [get_pins [get_full_name $memory]/$name]
    dict set sinks [get_full_name $pin] $pin
  }
}

# late arrivals, rising edge, with the SDC's derating; grouped by the lane that holds the sink
set arrivals {}
set memory_pins 0
dict for {name pin} $sinks {
  set on_memory [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
    if {$on_memory} {
      puts "clock insertion: clk does not reach $name"
      exit 1
    }
    continue
  }
  incr memory_pins $on_memory
  set group top
  regexp {^(u_lane[0-3])/} $name -> group
  dict lappend arrivals $group [get_property $pin arrival_max_rise]
}
if {![dict exists $arrivals top] || [dict size $arrivals] != 5 || $memory_pins != 2 * [llength $memories]} {
  puts "clock insertion: sinks of clk missing (groups [dict keys $arrivals], SRAM clock pins $memory_pins)"
  exit 1
}

# A lane's clock enters at its port, a hierarchical pin with no arrival of its own, so the first cells
# that the port drives stand for it.
proc lane_entry {lane} {
  set arrival ""
  foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
    set name [get_full_name $pin]
    if {[string match $lane/* $name] && ![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      set value [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $value < $arrival} {
        set arrival $value
      }
    }
  }
  return $arrival
}

proc row {scope count low high {target -} {result -}} {
  puts [format "%-28s %7s %9.3f %9.3f %10s %s" $scope $count $low $high $target $result]
}

puts "clock insertion from clk, mode $mode, corner $corner, late arrivals of the rising edge with the SDC's derating"
puts [format "%-28s %7s %9s %9s %10s %s" scope sinks min_ns max_ns target result]
set all {}
dict for {group values} $arrivals {
  set values [lsort -real $values]
  lappend all {*}$values
  row "$group sinks" [llength $values] [lindex $values 0] [lindex $values end]
}
set entries {}
dict for {group values} $arrivals {
  if {$group eq "top"} {
    continue
  }
  set entry [lane_entry $group]
  if {$entry eq ""} {
    puts "clock insertion: no cell behind $group/clk"
    exit 1
  }
  lappend entries $entry
  set values [lsort -real $values]
  row "$group inside" [llength $values] [expr {[lindex $values 0] - $entry}] [expr {[lindex $values end] - $entry}] "-"
}
set entries [lsort -real $entries]
row "lane clock entries" [llength $entries] [lindex $entries 0] [lindex $entries end] "-"
set all [lsort -real $all]
set result ok
if {[lindex $all end] > $limit} {
  set result MISS
}
row "flat, every sink" [llength $all] [lindex $all 0] [lindex $all end] "<= $limit" $result
if {$result ne "ok"} {
  puts "clock insertion: [format %.3f [lindex $all end]] ns, over $limit ns"
  exit 1
}
puts "clock insertion: at most $limit ns"
