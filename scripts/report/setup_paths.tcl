source flow/$::env(LEVEL)/setup.tcl

read_timing $macros $block_libs
read_db $::env(ODB)
set_rc
set ::clock_tree_built 1

set parasitics $::env(PARASITICS)
switch -- $parasitics {
  placement -
  global_routing {
    estimate_parasitics -$parasitics
  }
  extracted {
    extract_and_read_parasitics
  }
  default {
    read_spef -corner slow $parasitics
    read_spef -corner fast $::env(FAST_SPEF)
  }
}
read_sdc $sdc

proc find_object {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set found [get_cells -quiet $pattern]
  if {![llength $found]} {
    set found [get_ports -quiet $pattern]
  }
  if {![llength $found]} {
    error "setup_paths: no instance or port $name"
  }
  return $found
}

set output [open $::env(OUTPUT) w]
set scene [sta::find_scene slow]
puts $output [format "wns_slow_ns %.4f" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]

# wire capacitance of signal and clock nets at the slow corner
set wire_pf {SIGNAL 0.0 CLOCK 0.0}
foreach net [get_nets *] {
  set type [[sta::sta_to_db_net $net] getSigType]
  if {[dict exists $wire_pf $type]} {
    dict set wire_pf $type [expr {[dict get $wire_pf $type] + [$net wire_capacitance $scene max] * 1e12}]
  }
}
puts $output [format "signal_wire_pf %.3f clock_wire_pf %.3f" [dict get $wire_pf SIGNAL] [dict get $wire_pf CLOCK]]

# the listed paths in full
set pairs [open $::env(PATHS)]
foreach line [split [read $pairs] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    error "setup_paths: not a start and end pair: $line"
  }
  lassign $line start end
  sta::redirect_string_begin
  report_checks -from [find_object $start] -to [find_object $end] -path_delay max -scenes slow \
    -format full_clock_expanded -fields {cap slew fanout input_pin} -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "setup_paths: no path from $start to $end"
  }
  puts $output "path $start $end"
  puts $output $text
}
close $pairs
close $output
