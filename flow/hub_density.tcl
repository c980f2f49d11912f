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
