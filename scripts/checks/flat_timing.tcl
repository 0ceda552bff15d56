source [file dirname [info script]]/flat_design.tcl

if {[llength [find_timing_paths -path_delay max]] == 0 || [llength [find_timing_paths -path_delay min]] == 0} {
  puts "flat timing: no constrained path in mode $mode"
  exit 1
}
set figures {}
foreach {check side} {setup max hold min} {
  dict set figures $check [list [worst_slack -$side] [total_negative_slack -$side]]
}

# nets without parasitics by level, those named with a slash apart
lassign [unannotated_nets] missing loadless
set lane_names [lmap lane $lanes {get_full_name $lane}]
set unannotated {fdec {0 0} fdec_lane {0 0}}
set listed 0
dict for {net driver} $missing {
  set level fdec
  set local $net
  foreach lane $lane_names {
    if {[string first $lane/ $net] == 0} {
      set level fdec_lane
      set local [string range $net [string length $lane/] end]
    }
  }
  lassign [dict get $unannotated $level] slash other
  if {[string first / $local] >= 0} {
    incr slash
  } else {
    incr other
  }
  dict set unannotated $level [list $slash $other]
  if {[incr listed] <= 20} {
    puts "  no parasitics: $net, driven by $driver"
  }
}
foreach level {fdec fdec_lane} {
  lassign [dict get $unannotated $level] slash other
  puts [format "parasitics: %-9s %d nets without, %d of them named with a slash" $level [expr {$slash + $other}] $slash]
}
puts "parasitics: $loadless nets without a load, which need none"

puts "flat timing of fdec with its lanes, mode $mode, corner $corner"
puts [format "%-12s %-6s %-6s %10s %10s %s" mode corner check wns_ns tns_ns result]
set failing {}
dict for {check values} $figures {
  lassign $values wns tns
  set result ok
  if {$wns < 0.0} {
    set result MISS
    lappend failing [dict get {setup max hold min} $check]
  }
  puts [format "%-12s %-6s %-6s %10.3f %10.3f %s" $mode $corner $check $wns $tns $result]
}
foreach side $failing {
  report_checks -path_delay $side -format end -sort_by_slack -group_path_count 10 -slack_max 0.0 -digits 3
}

set verdicts {}
if {[llength $failing]} {
  lappend verdicts "flat timing: negative slack in mode $mode at the $corner corner"
}
if {[dict size $missing]} {
  lappend verdicts "flat timing: [dict size $missing] nets without parasitics in mode $mode at the $corner corner"
}
if {[llength $verdicts]} {
  puts [join $verdicts \n]
  exit 1
}
puts "flat timing: met in mode $mode at the $corner corner, every loaded net with parasitics"
