# ----------------------------------------------------------------
# hub_density.tcl : lower cell density at the inner corner
# ----------------------------------------------------------------

# Every wide bus of the hub meets at C, beside the clk_tx controller, the
# PTP and MAC pins and the frame buffers' control faces. Packed to the
# placer's density there, global routing overflowed on met1 and met3 within
# 100 um of C, so global placement spreads the cells around C to a lower
# density. The limit is taken off again after global placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pin [$block findBTerm clk_tx]
if {$pin eq "NULL"} {
  utl::error FLW 935 "hub density: pin clk_tx is missing"
}
set box [$pin getBBox]
set x   [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set y   [expr {double([$box yMin]) / $dbu}]

create_blockage -region [list [expr {$x - 200}] [expr {$y - 200}] [expr {$x + 100}] $y] -max_density 40
utl::info FLW 936 [format "hub density: 40%% at most from (%.1f, %.1f) to (%.1f, %.1f)" \
  [expr {$x - 200}] [expr {$y - 200}] [expr {$x + 100}] $y]

# ================================================================
# Passage above the frame buffer
# ================================================================

# The frame buffer macro under the notch floor leaves an 86 um strip
# below the floor. Its port face, the PTP pins on the floor and the MAC
# wires all reach C through that strip, and the cells that placement and
# repair put in its first 150 um took the met1 tracks that those wires
# need (106% of capacity at the final global route of the first gated
# netlist). No cell is placed there.
set passage_length 160
set passage_top    [expr {round($y * $dbu)}]
set passage_floor  -1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  if {[$macro yMax] <= $passage_top && [$macro xMin] <= round(($x + $passage_length) * $dbu) && [$macro xMax] > round($x * $dbu)} {
    set passage_floor [expr {max($passage_floor, [$macro yMax])}]
  }
}
if {$passage_floor < 0} {
  utl::error FLW 937 "hub density: no macro lies below the notch floor east of C"
}
odb::dbBlockage_create $block [expr {round($x * $dbu)}] $passage_floor \
  [expr {round(($x + $passage_length) * $dbu)}] $passage_top
utl::info FLW 938 [format "hub density: no cell from (%.1f, %.1f) to (%.1f, %.1f)" \
  $x [expr {double($passage_floor) / $dbu}] [expr {$x + $passage_length}] $y]
