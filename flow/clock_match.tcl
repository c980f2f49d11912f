# ----------------------------------------------------------------
# clock_match.tcl : scan_clk branch matched to the clk_tx trunk
# ----------------------------------------------------------------

# In shift, scan_clk reaches the clk_tx registers over the trunk, the
# clk_tx controller and the clk_tx tree, and the clk_sys registers over
# the branch, the clk_sys controller and the clk_sys tree. The two sums
# must agree, since shift-mode paths cross between the trees. The trees
# are timed here through their functional inputs, and scan_clk up to the
# controllers through a probe clock, because the functional constraints
# hold scan_clk low. Both controllers are the same cells, so their own
# delay drops out. Delay cells then go on the earlier side. The design
# is globally routed, and each cell is routed before the next round.

# This match evens the mean arrivals on estimated wires only. The ECO
# stage trims it on the routed layout with sign-off's slow-corner
# extraction, so no allowance for the extraction is made here.
source $::env(PROJECT_ROOT)/flow/clock_branch.tcl

set step   0.06
set aim    0.0
set rounds 30

# Mean arrival at a tree's registers, from its controller's output
proc tree_latency {clock controller} {
  set root [get_property [get_pins $controller.u_merge.u_cell/Y] arrival_max_rise]
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match u_occ_* [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set sum [expr {$sum + $arrival - $root}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 951 "clock match: no register of $clock behind $controller"
  }
  return [expr {$sum / $count}]
}

# Arrival of the scan_clk probe at a controller's scan clock gate
proc probe_arrival {controller} {
  set arrival [get_property [get_pins $controller.u_scan_nand.u_cell/A] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    utl::error FLW 952 "clock match: scan_clk does not reach $controller"
  }
  return $arrival
}

# ================================================================
# Trees
# ================================================================

set tx_tree  [tree_latency clk_tx u_occ_tx]
set sys_tree [tree_latency clk_sys u_occ_sys]

# ================================================================
# Probe and match
# ================================================================

unset_case_analysis [get_ports scan_clk]
create_clock -name scan_probe -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]

# Arrival of clk_tx's registers less clk_sys's, on fresh routes
proc measure_gap {tx_tree sys_tree} {
  estimate_parasitics -global_routing
  set tx_arrival  [expr {[probe_arrival u_occ_tx] + $tx_tree}]
  set sys_arrival [expr {[probe_arrival u_occ_sys] + $sys_tree}]
  set gap [expr {$tx_arrival - $sys_arrival}]
  utl::info FLW 953 [format "clock match: clk_tx %.3f ns, clk_sys %.3f ns, gap %.3f ns" \
    $tx_arrival $sys_arrival $gap]
  return $gap
}

set block [ord::get_db_block]

# Cells go on the earlier side only, until the gap is within the step of
# the aim or passes it, so that it ends within one cell's delay
set added  0
set side   ""
set before 0.0
for {set round 0} {$round < $rounds} {incr round} {
  set gap [measure_gap $tx_tree $sys_tree]
  if {abs($gap - $aim) <= $step} {
    break
  }
  set earlier [expr {$gap > $aim ? "u_occ_sys" : "u_occ_tx"}]
  if {$side eq ""} {
    set side $earlier
  } elseif {$side ne $earlier} {
    break
  }
  global_route -start_incremental
  add_delay_cell $side $round
  detailed_placement
  global_route -end_incremental
  set before $gap
  set last   $round
  incr added
}
if {$round == $rounds} {
  utl::error FLW 954 [format "clock match: gap of %.3f ns left after %d delay cells" $gap $added]
}

# ================================================================
# Trim
# ================================================================

# Where the last cell overshot, each drive strength of it is tried, and
# the one with the smallest gap is kept, unless the gap without it was
# smaller still. It drives the controller, where a clkbuf_1 gives too slow
# an edge.
if {$added > 0 && abs($gap - $aim) > $step} {
  set inst [$block findInst scan_clk_match_[string map {u_occ_ ""} $side]_${last}_buf]
  set best_master [$inst getMaster]
  set best_gap    $gap
  foreach name {clkbuf_16 clkbuf_8 clkbuf_2} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    global_route -start_incremental
    unset_dont_touch [$inst getName]
    $inst swapMaster $master
    set_dont_touch [$inst getName]
    detailed_placement
    global_route -end_incremental
    set trial [measure_gap $tx_tree $sys_tree]
    if {abs($trial - $aim) < abs($best_gap - $aim)} {
      set best_master $master
      set best_gap    $trial
    }
  }
  global_route -start_incremental
  unset_dont_touch [$inst getName]
  $inst swapMaster $best_master
  set_dont_touch [$inst getName]
  if {abs($before - $aim) < abs($best_gap - $aim)} {
    remove_delay_cell $inst
    incr added -1
  }
  detailed_placement
  global_route -end_incremental
  set gap [measure_gap $tx_tree $sys_tree]
}

delete_clock [get_clocks scan_probe]
set_case_analysis 0 [get_ports scan_clk]
global_connect

utl::info FLW 955 "clock match: $added delay cells"
