# ----------------------------------------------------------------
# last_stage.tcl : open gate copies ahead of the ungated registers
# ----------------------------------------------------------------

# Every register and SRAM clock pin sits behind the same last-stage
# cell, so that the tree builder balances one kind of sink. The bank
# registers already hang on gate copies, and each cluster of the other
# sinks gets a copy of the gate cell whose enable is tied high. The
# clusters follow the rule of the bank copies (gate_clones.tcl).
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set tie_master  [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

set open_gates 0
foreach {controller clock} {u_occ_tx clk_tx u_occ_sys clk_sys} {
  set root [[[$block findInst $controller.u_merge.u_cell] findITerm Y] getNet]

  # Sinks on the root other than the gates and their copies
  set sinks {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend sinks [list $x $y $iterm]
  }

  set index 0
  foreach group [cluster $sinks $limit $load_limit $dbu] {
    lassign [copy_place $group $dbu $load_floor $core_x $core_y] x y

    set gate [odb::dbInst_create $block $gate_master ${clock}_open_gate$index]
    set tie  [odb::dbInst_create $block $tie_master ${clock}_open_tie$index]
    set high [odb::dbNet_create $block ${clock}_open_high$index]
    set low  [odb::dbNet_create $block ${clock}_open_low$index]
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    [$gate findITerm GATE] connect $high
    [$gate findITerm SCE] connect $low
    [$gate findITerm CLK] connect $root

    set net [odb::dbNet_create $block ${clock}_open$index]
    $net setSigType CLOCK
    [$gate findITerm GCLK] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $tie setLocation $x [expr {$y + 3 * $dbu}]
    $tie setPlacementStatus PLACED
    incr index
  }
  incr open_gates $index
  utl::info FLW 985 "last stage: $index open gate copies for [llength $sinks] sinks of $clock"
}
global_connect
