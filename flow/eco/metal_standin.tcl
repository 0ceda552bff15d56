source flow/fdec/setup.tcl

# A stand-in for the release 1.3 top on a top without spares, to exercise flow/eco/metal.tcl's
# search and reconnection: spare groups as the RTL writes them, and the register bank's metal bits
# each on two read inputs of the bank's own cells. The cells overlap others, so the stand-in is
# patched but never routed.
read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc add_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_net {inst pin name} {
  set net [odb::dbNet_create $::block [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm $pin] connect $net
  return $net
}

set clock [[[$block findInst res_valid_reg] findITerm CLK] getNet]
set reset [[[$block findInst res_valid_reg] findITerm RESET_B] getNet]
set cells {u_inv0 sg13g2_inv_1 u_inv1 sg13g2_inv_1 u_nand0 sg13g2_nand2_1 u_nor0 sg13g2_nor2_1
  u_aoi sg13g2_a21oi_1 u_oai sg13g2_o21ai_1 u_mux sg13g2_mux2_1 u_buf sg13g2_buf_8}
foreach {index x y} {0 2150 1330 1 1900 1420 2 1600 1460 3 1320 1520 4 1000 1300 5 2400 1200} {
  set prefix g_spare\[$index\].u_spare
  add_cell $prefix.u_tiehi sg13g2_tiehi $x $y
  set tie_low [tie_net [add_cell $prefix.u_tielo sg13g2_tielo [expr {$x + 2}] $y] L_LO $prefix.tie_low]
  set offset 4
  foreach {cell master} $cells {
    set inst [add_cell $prefix.$cell $master [expr {$x + $offset}] $y]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_low
      }
    }
    incr offset 4
  }
  set flop [add_cell $prefix.u_flop sg13g2_sdfrbpq_1 [expr {$x + $offset}] $y]
  foreach {pin net} [list CLK $clock RESET_B $reset D $tie_low SCD $tie_low SCE $tie_low] {
    [$flop findITerm $pin] connect $net
  }
  tie_net $flop Q $prefix.u_flop_q
}

# metal bits, each driving two input pins of the bank's own gates
set inputs {}
foreach inst [$block getInsts] {
  if {[string match u_reg_bank.* [$inst getName]] && ![string match *_reg [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs $iterm
      }
    }
  }
}
foreach bit {g_status_reserved\[4\] g_revision\[0\]} first {0 2} {
  set prefix u_reg_bank.$bit.u_bit
  add_cell $prefix.u_tiehi sg13g2_tiehi 1290 1600
  tie_net [$block findInst [string map {[ \\[ ] \\]} $prefix.u_tiehi]] L_HI $prefix.tie_high
  set low [tie_net [add_cell $prefix.u_tielo sg13g2_tielo 1292 1600] L_LO $prefix.tie_low]
  foreach iterm [lrange $inputs $first [expr {$first + 1}]] {
    $iterm disconnect
    $iterm connect $low
  }
}
write_db $::env(BUILD_DIR)/standin.odb
