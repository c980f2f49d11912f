# ----------------------------------------------------------------
# clock_branch.tcl : delay cells on a clock controller's scan input
# ----------------------------------------------------------------

# The net that drives a controller's scan-side sinks
proc scan_net {controller} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $controller.u_scan_nand.u_cell] findITerm A]
  return [$iterm getNet]
}

# One delay cell between a controller's scan net and its sinks
proc add_delay_cell {controller index} {
  set block [ord::get_db_block]
  set net   [scan_net $controller]
  unset_dont_touch [$net getName]
  set name  scan_clk_match_[string map {u_occ_ ""} $controller]_$index
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] ${name}_buf]
  lassign [[$block findInst $controller.u_scan_nand.u_cell] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $controller.* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  set_dont_touch [$inst getName]
  set_dont_touch [$net getName]
  set_dont_touch $name
}

# Takes a delay cell out again, its sinks back on its input
proc remove_delay_cell {inst} {
  set block  [ord::get_db_block]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  unset_dont_touch [$input getName]
  unset_dont_touch [$output getName]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  unset_dont_touch [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set_dont_touch [$input getName]
}
