# ----------------------------------------------------------------
# clock_root.tcl : clock controllers held at their tree roots
# ----------------------------------------------------------------

# Each tree starts at its controller. Left to itself, placement pulls a
# controller toward the middle of its registers and the test pins, so
# its cells get an 80 um region where the tree should start. The clk_sys
# region lies at its pin on the west edge, beside its registers.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set side  [expr {80 * $dbu}]

proc hold_controller {controller port x0 y0 x1 y1} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $controller]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $controller]

  set members 0
  foreach inst [$block getInsts] {
    if {[string match $controller.* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 932 "clock root: no cell of $controller found"
  }
  utl::info FLW 933 "clock root: $members cells of $controller held for the $port tree"
}

proc pin_box {port} {
  set pin [[ord::get_db_block] findBTerm $port]
  if {$pin eq "NULL" || [$pin getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 931 "clock root: pin $port is missing or not placed"
  }
  return [$pin getBBox]
}

# The clk_tx registers fill the west arm from the gate lists down to the
# south edge, up to 2 mm from the pin at C. From a controller at C, six
# inverter levels of 0.35 to 0.43 ns reached them at the slow corner. The
# region sits 340 um west and 340 um south of the pin, toward the centre
# of the rows, where the same six levels took about 0.25 ns less and the
# wire from the pin about 0.2 ns more (run record of the clock roots).
set box    [pin_box clk_tx]
set step   [expr {10 * $dbu}]
set x      [expr {round((([$box xMin] + [$box xMax]) / 2 - 340 * $dbu) / double($step)) * $step}]
set y      [expr {round(([$box yMin] - 340 * $dbu) / double($step)) * $step}]
hold_controller u_occ_tx clk_tx [expr {$x - $side / 2}] [expr {$y - $side / 2}] \
  [expr {$x + $side / 2}] [expr {$y + $side / 2}]

# clk_sys at the west edge
set box [pin_box clk_sys]
set y   [expr {([$box yMin] + [$box yMax]) / 2}]
hold_controller u_occ_sys clk_sys [$core xMin] [expr {$y - $side / 2}] \
  [expr {[$core xMin] + $side}] [expr {$y + $side / 2}]

# The functional constraints hold scan_clk at 0, and the timing-driven
# placement then buffered its net to the controllers' scan latches and
# NAND gates with inverters, which the scan_clk trunk of the clock tree
# stage cannot follow. The net is kept as it is until the trunk is built.
set_dont_touch [get_nets scan_clk]

source $::env(PROJECT_ROOT)/flow/hub_density.tcl
