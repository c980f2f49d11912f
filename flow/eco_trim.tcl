# ----------------------------------------------------------------
# eco_trim.tcl : scan_clk branch trim at the slow corner
# ----------------------------------------------------------------

# In shift, skew is the latest late arrival less the earliest early
# arrival over both trees. The clk_tx tree spans the L and spreads more
# than the clk_sys tree, so skew is least with the clk_sys window
# centred in the clk_tx window. The arrivals are read on the routed
# layout with sign-off's slow-corner parasitics, and the delay cells at
# the controllers' scan inputs are sized, added or taken out until the
# two centres lie within one step. New cells are timed without their
# short wires, which the ECO stage routes afterwards.

# Sourced by flow/eco.tcl with the shift constraints and the slow scene
# alone loaded, and the clock pins of each tree in tree_sinks
source $::env(PROJECT_ROOT)/flow/clock_branch.tcl

set step      0.05
set insertion 3.9
set rounds    4
set masters   {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}

# The cell that drives a controller's scan latch and gate is never a
# clkbuf_1. That cell gave their clock pins a 166 ps edge at the typical
# corner on the trial layout of the walk repairs, against sign-off's 150 ps.
set driver_masters {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}

set sinks {}
dict for {side names} $tree_sinks {
  if {[llength $names] == 0} {
    utl::error FLW 970 "eco trim: no clock pin on the $side tree"
  }
  dict set sinks $side [get_pins $names]
}

# ================================================================
# Windows
# ================================================================

# Earliest early and latest late arrival over a tree's sinks. Tied-off
# macro clock pins have no arrival.
proc window {pins} {
  set low  1e9
  set high -1e9
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      continue
    }
    set low  [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  if {$high < $low} {
    utl::error FLW 971 "eco trim: scan_clk reaches no sink of a tree"
  }
  return [list $low $high]
}

# Centre of the clk_tx window less that of the clk_sys window, skew over
# both, and the latest arrival
proc measure {sinks} {
  lassign [window [dict get $sinks tx]] tx_low tx_high
  lassign [window [dict get $sinks sys]] sys_low sys_high
  set gap  [expr {($tx_low + $tx_high - $sys_low - $sys_high) / 2}]
  set skew [expr {max($tx_high, $sys_high) - min($tx_low, $sys_low)}]
  return [list $gap $skew [expr {max($tx_high, $sys_high)}] $tx_low $tx_high $sys_low $sys_high]
}

proc report_windows {label figures} {
  lassign $figures gap skew latest tx_low tx_high sys_low sys_high
  utl::info FLW 972 [format "eco trim %s: clk_tx %.3f to %.3f ns, clk_sys %.3f to %.3f ns, centres %+.3f ns apart, skew %.3f ns" \
    $label $tx_low $tx_high $sys_low $sys_high $gap $skew]
}

# ================================================================
# Moves
# ================================================================

proc match_cells {controller} {
  set side  [string map {u_occ_ ""} $controller]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_clk_match_${side}_*_buf [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Whether the cell ahead of a delay cell is a clkbuf_1 delay cell, which
# would drive the controller once that cell is taken out
proc weak_behind {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    set ahead [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match scan_clk_match_* [$ahead getName]]} {
      return [expr {[master_of $ahead] eq "clkbuf_1"}]
    }
  }
  return 0
}

# The cell that drives the controller's scan gate, if it is a delay cell
proc last_cell {controller} {
  foreach iterm [[scan_net $controller] getITerms] {
    if {[$iterm isOutputSignal] && [string match scan_clk_match_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc swap_cell {inst master} {
  unset_dont_touch [$inst getName]
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
  set_dont_touch [$inst getName]
}

proc master_of {inst} {
  return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

# Each move is applied, and a move that undoes it is returned
proc apply_move {move} {
  lassign $move kind target value
  switch $kind {
    swap {
      set inst [[ord::get_db_block] findInst $target]
      set before [master_of $inst]
      swap_cell $inst $value
      return [list swap $target $before]
    }
    add {
      add_delay_cell $target $value
      set side [string map {u_occ_ ""} $target]
      set inst [[ord::get_db_block] findInst scan_clk_match_${side}_${value}_buf]
      return [list remove [$inst getName] {}]
    }
    remove {
      set inst [[ord::get_db_block] findInst $target]
      set master [master_of $inst]
      regexp {^scan_clk_match_(tx|sys)_(\S+)_buf$} $target -> side index
      remove_delay_cell $inst
      return [list readd u_occ_$side [list $index $master]]
    }
    readd {
      lassign $value index master
      add_delay_cell $target $index
      set side [string map {u_occ_ ""} $target]
      set inst [[ord::get_db_block] findInst scan_clk_match_${side}_${index}_buf]
      swap_cell $inst $master
      return [list remove [$inst getName] {}]
    }
  }
}

# ================================================================
# Insertion
# ================================================================

# The clk_tx tree alone sets the latest arrival in shift. Its weaker cells
# on the way to the latest sink are sized up one at a time, and a change is
# kept only where it lowers that arrival, so that the trim below starts
# from the shortest tree. The tree builder left clkinv_8 cells driving
# 0.13 to 0.19 pF there at 0.3 ns each.
set stronger {clkinv_8 clkinv_16 clkbuf_4 clkbuf_16 clkbuf_8 clkbuf_16}
set resize_limit 12

proc latest_sink {pins} {
  set latest ""
  set high   -1e9
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      continue
    }
    if {$late > $high} {
      set high   $late
      set latest $pin
    }
  }
  return $latest
}

# Tree cells from a sink back to the clock controller, nearest the sink first
proc tree_cells {pin} {
  set cells {}
  set net [get_nets -quiet -of_objects $pin]
  while {[llength $net] == 1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[string match u_occ_* [get_full_name $cell]]} {
      break
    }
    lappend cells [[ord::get_db_block] findInst [get_full_name $cell]]
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      break
    }
    set net [get_nets -quiet -of_objects $input]
  }
  return $cells
}

set resized 0
while {$resized < $resize_limit} {
  lassign [window [dict get $sinks tx]] tx_low tx_high
  set kept 0
  foreach inst [tree_cells [latest_sink [dict get $sinks tx]]] {
    set master [master_of $inst]
    if {![dict exists $stronger $master]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $stronger $master]]
    lassign [window [dict get $sinks tx]] low high
    if {$high < $tx_high - 0.005} {
      incr resized
      set kept 1
      utl::info FLW 975 [format "eco insertion: %s from %s to %s, latest clk_tx arrival %.3f ns" \
        [$inst getName] $master [dict get $stronger $master] $high]
      break
    }
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
  }
  if {!$kept} {
    break
  }
}
utl::info FLW 976 "eco insertion: $resized tree cells sized up"

# ================================================================
# Trim
# ================================================================

set figures [measure $sinks]
report_windows before $figures
set moves 0

# A trim may not raise the latest arrival above 3.9 ns, nor above the
# latest clk_tx arrival where that tree alone reaches further, since
# moving the clk_sys window inside the clk_tx window never lengthens the
# domain's insertion.
set ceiling [expr {max($insertion, [lindex $figures 4])}]

for {set round 0} {$round < $rounds} {incr round} {
  set gap [lindex $figures 0]
  if {abs($gap) <= $step} {
    break
  }

  # A positive gap means the clk_sys side comes early
  set earlier [expr {$gap > 0 ? "u_occ_sys" : "u_occ_tx"}]
  set later   [expr {$gap > 0 ? "u_occ_tx" : "u_occ_sys"}]
  set trials {}
  foreach controller {u_occ_tx u_occ_sys} {
    set driver [last_cell $controller]
    foreach inst [match_cells $controller] {
      set choices [expr {$inst eq $driver ? $driver_masters : $masters}]
      foreach master $choices {
        if {$master ne [master_of $inst]} {
          lappend trials [list swap [$inst getName] $master]
        }
      }
    }
  }
  foreach master $driver_masters {
    lappend trials [list add $earlier [list eco$round $master]]
  }
  set last [last_cell $later]
  if {$last ne "" && ![weak_behind $last]} {
    lappend trials [list remove [$last getName] {}]
  }

  set best      ""
  set best_gap  $gap
  foreach trial $trials {
    lassign $trial kind target value
    if {$kind eq "add"} {
      lassign $value index master
      set undo [apply_move [list add $target $index]]
      swap_cell [[ord::get_db_block] findInst [lindex $undo 1]] $master
    } else {
      set undo [apply_move $trial]
    }
    lassign [measure $sinks] trial_gap trial_skew trial_latest
    apply_move $undo
    if {$trial_latest <= $ceiling && abs($trial_gap) < abs($best_gap)} {
      set best     $trial
      set best_gap $trial_gap
    }
  }
  if {$best eq ""} {
    break
  }

  lassign $best kind target value
  if {$kind eq "add"} {
    lassign $value index master
    set undo [apply_move [list add $target $index]]
    swap_cell [[ord::get_db_block] findInst [lindex $undo 1]] $master
  } else {
    apply_move $best
  }
  incr moves
  set figures [measure $sinks]
  utl::info FLW 973 "eco trim: $kind [string map {"{" "" "}" ""} [concat $target $value]]"
  report_windows "round $round" $figures
}

utl::info FLW 974 "eco trim: $moves moves"
