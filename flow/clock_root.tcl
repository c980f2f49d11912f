# ----------------------------------------------------------------
# clock_root.tcl : clock controllers held beside their clock pins
# ----------------------------------------------------------------

# Each tree starts at its controller, which must sit beside its clock
# pin, or the wire from the pin grows the insertion and the slew at the
# controller's own registers. Left to itself, placement pulls a
# controller toward the middle of its registers and the test pins, so
# its cells get an 80 um region at the pin. The clk_tx region lies just
# west of C, below the pin on the notch floor, since the strip east of C
# carries the PTP and MAC nets. The clk_sys region lies at the west edge.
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
  utl::info FLW 933 "clock root: $members cells of $controller held beside the $port pin"
}

proc pin_box {port} {
  set pin [[ord::get_db_block] findBTerm $port]
  if {$pin eq "NULL" || [$pin getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 931 "clock root: pin $port is missing or not placed"
  }
  return [$pin getBBox]
}

# clk_tx at C
set box [pin_box clk_tx]
set x   [expr {([$box xMin] + [$box xMax]) / 2}]
set y   [expr {[$box yMin] - $dbu}]
hold_controller u_occ_tx clk_tx [expr {$x - $side}] [expr {$y - $side}] $x $y

# clk_sys at the west edge
set box [pin_box clk_sys]
set y   [expr {([$box yMin] + [$box yMax]) / 2}]
hold_controller u_occ_sys clk_sys [$core xMin] [expr {$y - $side / 2}] \
  [expr {[$core xMin] + $side}] [expr {$y + $side / 2}]

source $::env(PROJECT_ROOT)/flow/hub_density.tcl
