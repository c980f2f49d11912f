# ----------------------------------------------------------------
# passage.tcl : no cells in the strip above the frame buffer at C
# ----------------------------------------------------------------

# The frame buffer macro under the notch floor leaves a strip of about
# 86 um below the floor. Its port face, the PTP pins on the floor and the
# MAC wires all reach C through that strip, and the cells that placement
# and repair put in its first 150 um took the met1 tracks that those wires
# need (106% of capacity at the final global route of the first gated
# netlist). A hard blockage keeps cells out, and the rows across it are
# cut, so that taps and fill stay out too.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set length [expr {round(160 * $dbu)}]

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
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# Rows across the strip keep their pieces west and east of it
set cut 0
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMin] < $y0 || [$bounds yMax] > $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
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
utl::info FLW 939 [format "passage: no cell from (%.1f, %.1f) to (%.1f, %.1f), %d rows cut" \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
  [expr {double($y1) / $dbu}] $cut]
