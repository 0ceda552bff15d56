# Sizing recovery once timing is met: cells on paths with slack are downsized for power, and repair
# buffers then left without need go. Recovery does not hold to its setup margin (the top went from
# +0.489 to +0.261 ns against 0.42), so the last paths are sized up again to the margin, which the
# stage sets.
proc sizing_recovery {margin} {
  set scene [sta::find_scene slow]
  set before [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  if {$before < $margin} {
    puts [format "sizing recovery skipped: setup WNS %.3f ns at the slow corner, under the %.2f ns margin" $before $margin]
    return
  }
  repair_timing -recover_power 100 -setup_margin $margin -verbose
  set after [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  remove_unneeded_buffers
  if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $margin} {
    repair_timing -setup -setup_margin $margin -sequence "sizeup,swap" -verbose
  }
  puts [format "sizing recovery: setup WNS %.3f ns before, %.3f ns after recovery, %.3f ns at the end" $before $after \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
}

# cells of the clock tree, by the names the tree stage gives them
proc clock_tree_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Buffers that sizing recovery leaves without need: those from setup repair (rebuffer and split) whose
# pins keep 0.5 ns of setup slack and 0.2 ns of hold slack, and whose driver stays within the fanout
# limit of eight with the buffer's loads. The buffers that placement's design repair added for slew,
# capacitance and fanout stay: taking 434 of them out by slack alone cost the top 1.6 ns of setup. They are removed by name, and only when there are any, because
# remove_buffers with no name strips every buffer, the clock tree's too. The tree's cell count must
# not change.
proc remove_unneeded_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(rebuffer|split)[0-9]+$} $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$input getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [llength [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set siblings [llength [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {[llength [[$output getNet] getBTerms]] || $loads + $siblings - 1 > 8} {
      continue
    }
    set pin [get_pins $name/X]
    if {[get_property $pin slack_max] >= 0.5 && [get_property $pin slack_min] >= 0.2} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    puts "buffer removal: no buffer without need, step skipped"
    return 0
  }
  set tree_before [clock_tree_cells]
  remove_buffers {*}$names
  set tree_after [clock_tree_cells]
  if {$tree_after != $tree_before} {
    error "buffer removal: clock tree cells went from $tree_before to $tree_after"
  }
  puts "buffer removal: [llength $names] buffers removed, clock tree cells $tree_after before and after"
  return [llength $names]
}
