source flow/$::env(LEVEL)/setup.tcl

read_timing $macros $block_libs
read_db $::env(ODB)
set_rc
set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
  read_spef -corner slow $::env(SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc $sdc

# every setup endpoint under the bar at the slow corner (0 ns unless SLACK_MAX is given), with its start
# and logic depth
set bar [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set scene [sta::find_scene slow]
set output [open $::env(OUTPUT) w]
puts $output [format "wns_slow_ns %.4f" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
puts $output [format "bar_ns %.3f" $bar]
puts $output [format "tns_slow_ns %.4f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
set count 0
foreach path_end [find_timing_paths -path_delay max -slack_max $bar -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack -scenes slow] {
  set depth 0
  foreach pin [[$path_end path] pins] {
    if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  puts $output [format "%.4f %s %s %d" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [expr {max($depth - 1, 0)}]]
  incr count
}
close $output
puts "endpoint groups: $count endpoints under $bar ns written to $::env(OUTPUT)"
