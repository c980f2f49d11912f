# ----------------------------------------------------------------
# scan_stitch.tcl : stitch the scan chains by placement
# ----------------------------------------------------------------

# Scan ports of each domain. The constraints time scan_out[12:0] against
# clk_tx and scan_out[15:13] against clk_sys, so the split is fixed here
# rather than drawn from the domains' flop counts.
set domain_ports {
  clk_tx  {0 1 2 3 4 5 6 7 8 9 10 11 12}
  clk_sys {13 14 15}
}

# First stages of txe_sync and txe_reset_sync, which must never end a chain
set first_stage_patterns {
  {\.meta(\\?\[[0-9]+\\?\])?(\$|$)}
  {\.release_stages\\?\[0\\?\](\$|$)}
}

set block [ord::get_db_block]

# ----------------------------------------------------------------
# Scan flops and their places
# ----------------------------------------------------------------

set flops  {}
set unplaced 0
foreach inst [$block getInsts] {
  set domain [odb::dbStringProperty_find $inst scan_domain]
  if {$domain eq "NULL"} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  lappend flops $inst
}
if {[llength $flops] == 0} {
  utl::error FLW 961 "scan stitch: no scan flop found, so the swap did not run"
}

# With every pin fixed the flow skips its first placement, so place here
if {$unplaced > 0} {
  utl::info FLW 962 "scan stitch: $unplaced scan flops unplaced, placing first"
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

set items   [dict create]
set first_stage_count 0
foreach inst $flops {
  set box    [$inst getBBox]
  set x      [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y      [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set domain [[odb::dbStringProperty_find $inst scan_domain] getValue]
  set edge   [[odb::dbStringProperty_find $inst scan_edge] getValue]
  set first  0
  foreach pattern $first_stage_patterns {
    if {[regexp $pattern [$inst getName]]} {
      set first 1
      incr first_stage_count
      break
    }
  }
  dict lappend items $domain [list $x $y $inst $edge $first]
}

# A rename in the RTL must not let chains end on a synchronizer unnoticed
if {$first_stage_count == 0} {
  utl::error FLW 963 "scan stitch: no synchronizer first stage found by name"
}

# ----------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------

foreach domain [dict keys $items] {
  if {![dict exists $domain_ports $domain]} {
    utl::error FLW 969 "scan stitch: [llength [dict get $items $domain]] flops of $domain have no scan ports"
  }
}

set total [llength $flops]
set chain_count 0
dict for {domain indices} $domain_ports {
  if {![dict exists $items $domain]} {
    utl::error FLW 970 "scan stitch: $domain has no scan flop for its ports [join $indices {, }]"
  }
  set count [llength [dict get $items $domain]]
  if {$count < [llength $indices]} {
    utl::error FLW 971 "scan stitch: $count flops of $domain cannot fill [llength $indices] chains"
  }
  incr chain_count [llength $indices]
}

# A share that drifts from the fixed split only unbalances chain lengths
dict for {domain indices} $domain_ports {
  set count [llength [dict get $items $domain]]
  set share [expr {int(round(double($chain_count) * $count / $total))}]
  if {$share != [llength $indices]} {
    utl::warn FLW 972 "scan stitch: $domain holds $count of $total flops, a share of $share chains, but has [llength $indices]"
  }
}

# ----------------------------------------------------------------
# Groups by recursive bisection, order by serpentine
# ----------------------------------------------------------------

proc bisect {group count} {
  if {$count == 1} {
    return [list $group]
  }
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $group]
  set lower  [expr {$count / 2}]
  set cut    [expr {int(round(double([llength $group]) * $lower / $count))}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
                 [bisect [lrange $sorted $cut end] [expr {$count - $lower}]]]
}

# Bands about one flop pitch high, run left and right in turn
proc serpentine {group} {
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set area  [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_min + 1.0) * ([tcl::mathfunc::max {*}$ys] - $y_min + 1.0))}]
  set band  [expr {max(1.0, sqrt($area / [llength $group]))}]
  set keyed {}
  foreach item $group {
    set row [expr {int(([lindex $item 1] - $y_min) / $band)}]
    set x   [lindex $item 0]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  set ordered [lmap entry $keyed {lindex $entry 2}]

  # Falling-edge flops lead, so each bit is shifted exactly once per cycle
  set falling [lsearch -all -inline -index 3 $ordered fall]
  set rising  [lsearch -all -inline -index 3 $ordered rise]
  set ordered [concat $falling $rising]

  # End on an ordinary flop: move the last one that is no first stage to the end
  set last [expr {[llength $ordered] - 1}]
  if {[lindex $ordered $last 4]} {
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![lindex $ordered $index 4] && [lindex $ordered $index 3] eq "rise"} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 964 "scan stitch: a chain holds only synchronizer first stages"
    }
    set tail    [lindex $ordered $index]
    set ordered [lreplace $ordered $index $index]
    lappend ordered $tail
  }
  return $ordered
}

# ----------------------------------------------------------------
# Chains and ports, west to east within each domain
# ----------------------------------------------------------------

set chains {}
set ports  {}
dict for {domain indices} $domain_ports {
  set domain_chains {}
  foreach group [bisect [dict get $items $domain] [llength $indices]] {
    set ordered [serpentine $group]
    set xs [lmap item $ordered {lindex $item 0}]
    set centre [expr {[tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0}]
    lappend domain_chains [list $centre $domain $ordered]
  }

  set placed_ports {}
  foreach index $indices {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 965 "scan stitch: port scan_in\[$index\] or scan_out\[$index\] is missing"
    }
    set x $index
    set box [$scan_in getBBox]
    if {[$scan_in getFirstPinPlacementStatus] ne "NONE" && [$box xMax] > [$box xMin]} {
      set x [$box xMin]
    }
    lappend placed_ports [list $x $index $scan_in $scan_out]
  }

  lappend chains {*}[lsort -real -index 0 $domain_chains]
  lappend ports  {*}[lsort -real -index 0 $placed_ports]
}

# ----------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------

# Removes the buffers and tie cells that held a scan output low
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set outputs [lsearch -all [lmap pin [$inst getITerms] {$pin isOutputSignal}] 1]
    if {[llength $outputs] != 1} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

set stitched {}
foreach chain $chains port $ports {
  lassign $chain centre domain ordered
  lassign $port x index scan_in scan_out

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach item $ordered {
    set inst [lindex $item 2]
    set scd  [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }

  # The scan output follows the last flop in every mode
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    remove_dead_net $old
  }

  lappend stitched [list $index $domain [lmap item $ordered {[lindex $item 2] getName}]]
}

# ----------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------

# The functional constraints hold scan_in low, so the flow's port
# buffering passes these inputs by, and each chain's first flop would
# meet its pin with no buffer between. Each scan input gets one here,
# kept from repair, which would otherwise remove it again. The scan
# outputs are buffered by the flow like every other output.
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set core        [$block getCoreArea]
foreach port $ports {
  lassign $port x index scan_in scan_out
  set net  [$scan_in getNet]
  set name [string map {[ _ ] ""} [$scan_in getName]]
  set box  [$scan_in getBBox]
  set inst [odb::dbInst_create $block $port_buffer ${name}_port_buf]
  $inst setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 5000)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 5000)}]
  $inst setPlacementStatus PLACED

  # The port keeps its own net, whose name the netlist gives the port,
  # and the first flop moves to a net of the buffer's
  set inner [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $inner
  $inst setDoNotTouch 1
}
global_connect

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

# The full order serves the shift simulation
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order  [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer -index 0 $stitched] {
  lassign $chain index domain names
  puts $report [format "chain %2d  %-8s %5d  %s .. %s" $index $domain [llength $names] \
    [lindex $names 0] [lindex $names end]]
  utl::info FLW 966 "scan stitch: chain $index $domain [llength $names] flops"
  set position 0
  foreach name $names {
    puts $order "$index $domain $position $name"
    incr position
  }
}
close $report
close $order
