# ----------------------------------------------------------------
# clock_reach.tcl : clk_tx registers pulled within reach of C
# ----------------------------------------------------------------

# Every clk_tx register must lie within 2.0 mm (Manhattan) of the inner
# corner C, where the clk_tx tree starts. Global placement may leave
# some beyond, so each of those moves straight toward C to 1.90 mm,
# which leaves 100 um for legalization, and on past any macro it would
# land on. Each arm holds the line from its points to C. With 447
# registers pulled to 1.95 mm, legalization moved one of them 50.2 um
# further out.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit [expr {1900.0 * $dbu}]
set step  [expr {10.0 * $dbu}]
set halo  [expr {10 * $dbu}]

set pin [$block findBTerm clk_tx]
if {$pin eq "NULL" || [$pin getFirstPinPlacementStatus] eq "NONE"} {
  utl::error FLW 941 "clock reach: pin clk_tx is missing or not placed"
}
set box [$pin getBBox]
set corner_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
set corner_y [expr {[$box yMin] - $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set area [$inst getBBox]
    lappend macros [list [expr {[$area xMin] - $halo}] [expr {[$area yMin] - $halo}] \
      [expr {[$area xMax] + $halo}] [expr {[$area yMax] + $halo}]]
  }
}

# ----------------------------------------------------------------
# Pull
# ----------------------------------------------------------------

set moved    0
set farthest 0.0
foreach inst [$block getInsts] {
  set domain [odb::dbStringProperty_find $inst scan_domain]
  if {$domain eq "NULL" || [$domain getValue] ne "clk_tx"} {
    continue
  }
  set area [$inst getBBox]
  set dx   [expr {([$area xMin] + [$area xMax]) / 2.0 - $corner_x}]
  set dy   [expr {([$area yMin] + [$area yMax]) / 2.0 - $corner_y}]
  set away [expr {abs($dx) + abs($dy)}]
  if {$away <= $limit} {
    continue
  }
  set farthest [expr {max($farthest, $away)}]

  set reach $limit
  while {1} {
    set x [expr {$corner_x + $dx * $reach / $away}]
    set y [expr {$corner_y + $dy * $reach / $away}]
    set clear 1
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set clear 0
        break
      }
    }
    if {$clear || $reach <= $step} {
      break
    }
    set reach [expr {$reach - $step}]
  }
  $inst setLocation [expr {round($x - ([$area xMax] - [$area xMin]) / 2.0)}] \
    [expr {round($y - ([$area yMax] - [$area yMin]) / 2.0)}]
  incr moved
}

utl::info FLW 942 [format "clock reach: %d clk_tx registers moved, the farthest from %.0f um" \
  $moved [expr {$farthest / $dbu}]]
