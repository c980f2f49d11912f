# ----------------------------------------------------------------
# passage.tcl : no cells in the strip above the frame buffer at C
# ----------------------------------------------------------------

# The frame buffer macro under the notch floor leaves a strip of about
# 86 um below the floor. Its port face, the PTP pins on the floor and the
# MAC wires all reach C through that strip, and the cells that placement
# and repair put in its first 150 um took the met1 tracks that those wires
# need (106% of capacity at the final global route of the first gated
# netlist). No cell is placed there.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set length [expr {round(160 * $dbu)}]

# A hard blockage over a box, with the rows that touch it cut so that
# taps and fill stay out too. Row pieces west and east of it are kept.
proc clear_box {x0 y0 x1 y1} {
  set block  [ord::get_db_block]
  set cut    0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
      continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set width  [$site getWidth]
    set orient [$row getOrient]
    set left   [$bounds xMin]
    set right  [$bounds xMax]
    set bottom [$bounds yMin]
    odb::dbRow_destroy $row
    set west [expr {($x0 - $left) / $width}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $left $bottom $orient HORIZONTAL $west $width
    }
    set start [expr {$left + ((($x1 - $left) + $width - 1) / $width) * $width}]
    set east  [expr {($right - $start) / $width}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $start $bottom $orient HORIZONTAL $east $width
    }
    incr cut
  }

  # Every row that the box touches loses its piece across the box, so
  # that no tap stands under the blockage
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  return $cut
}

set pin [$block findBTerm clk_tx]
if {$pin eq "NULL" || [$pin getFirstPinPlacementStatus] eq "NONE"} {
  utl::error FLW 937 "passage: pin clk_tx is missing or not placed"
}
set box [$pin getBBox]
set x0  [expr {([$box xMin] + [$box xMax]) / 2}]
set x1  [expr {$x0 + $length}]
set y1  [$box yMax]

# The strip starts at the highest macro edge below the floor
set y0 -1
foreach inst [$block getInsts] {
  set macro [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$macro yMax] <= $y1 && [$macro xMin] < $x1 && [$macro xMax] > $x0} {
    set y0 [expr {max($y0, [$macro yMax])}]
  }
}
if {$y0 < 0} {
  utl::error FLW 938 "passage: no macro lies below the notch floor east of C"
}
set cut [clear_box $x0 $y0 $x1 $y1]
utl::info FLW 939 [format "passage: no cell from (%.1f, %.1f) to (%.1f, %.1f), %d rows cut" \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
  [expr {double($y1) / $dbu}] $cut]

# ================================================================
# Passage exit
# ================================================================

# About 200 wires leave the passage's east end into rows whose rails
# leave 14 to 17 routes per gcell edge. The two gcell rows just under the
# floor also take the wires from the floor pins, and in most layouts one
# of their edges within 70 um of the passage ended one track over.
# The top six rows stay free of cells and rails for 200 um further.
set exit_length [expr {round(200 * $dbu)}]
set exit_depth  [expr {round(16 * $dbu)}]
set cut [clear_box $x1 [expr {$y1 - $exit_depth}] [expr {$x1 + $exit_length}] $y1]
utl::info FLW 958 [format "passage: no cell from (%.1f, %.1f) to (%.1f, %.1f), %d rows cut" \
  [expr {double($x1) / $dbu}] [expr {double($y1 - $exit_depth) / $dbu}] \
  [expr {double($x1 + $exit_length) / $dbu}] [expr {double($y1) / $dbu}] $cut]

# ================================================================
# Corner of the gate list macros
# ================================================================

# The gate list macro nearest C has its south-east corner beside the gate
# unit, whose logic packed the gcells that the macro half covers. Global
# routing overflowed there in every layout of the paged frame buffer, and
# a density limit during global placement alone did not hold, since
# repair and legalization filled the corner again. A hard box of 60 um
# on each side of the corner keeps it for the wires.
set corner_x -1
set corner_y -1
foreach inst [$block getInsts] {
  set macro [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$macro yMin] < $y1 || [$macro xMax] > $x0} {
    continue
  }
  if {[$macro xMax] > $corner_x || ([$macro xMax] == $corner_x && [$macro yMin] < $corner_y)} {
    set corner_x [$macro xMax]
    set corner_y [$macro yMin]
  }
}
if {$corner_x < 0} {
  utl::error FLW 940 "passage: no macro lies above the notch floor west of C"
}
set reach [expr {round(60 * $dbu)}]
set cut [clear_box [expr {$corner_x - $reach}] [expr {$corner_y - $reach}] [expr {$corner_x + $reach}] $corner_y]
incr cut [clear_box $corner_x $corner_y [expr {$corner_x + $reach}] [expr {$corner_y + $reach}]]
utl::info FLW 941 [format "passage: no cell within 60 um of the macro corner at (%.1f, %.1f), %d rows cut" \
  [expr {double($corner_x) / $dbu}] [expr {double($corner_y) / $dbu}] $cut]
