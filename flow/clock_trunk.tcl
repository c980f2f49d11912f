# ----------------------------------------------------------------
# clock_trunk.tcl : scan_clk trunk to C and branch to clk_sys
# ----------------------------------------------------------------

# scan_clk enters at the south edge below C. A strong buffer at the pin
# drives a trunk north to the clk_tx controller at C, and a chain of
# buffers runs west and north to the clk_sys controller near the
# clk_sys pin. The tree builder
# never sees either, since the functional constraints hold scan_clk low,
# so both are placed and wired here and kept out of later repair.

source $::env(PROJECT_ROOT)/flow/tie_padding.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set buffer  [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set spacing [expr {1200 * $dbu}]

if {$buffer eq "NULL"} {
  utl::error FLW 941 "clock trunk: no clkbuf_16 master"
}

# ================================================================
# Ends
# ================================================================

set pin [$block findBTerm scan_clk]
if {$pin eq "NULL"} {
  utl::error FLW 942 "clock trunk: no scan_clk pin"
}
set pin_net [$pin getNet]
unset_dont_touch [$pin_net getName]
set box     [$pin getBBox]
set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
set start_y [expr {[$core yMin] + 4 * $dbu}]

# The sinks of each controller on the scan_clk net, and their centre
proc controller_sinks {net prefix} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[string match $prefix.* [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    utl::error FLW 943 "clock trunk: no sink of $prefix on scan_clk"
  }
  return $sinks
}

proc sinks_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set tx_sinks  [controller_sinks $pin_net u_occ_tx]
set sys_sinks [controller_sinks $pin_net u_occ_sys]
lassign [sinks_centre $tx_sinks]  tx_x  tx_y
lassign [sinks_centre $sys_sinks] sys_x sys_y

# ================================================================
# Buffer chains
# ================================================================

# Points every $spacing along a path of corners, the first excluded
proc points_along {corners spacing} {
  set points {}
  set left $spacing
  set count [expr {[llength $corners] / 2 - 1}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $corners [expr {2 * $i}] [expr {2 * $i + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set done 0
    while {$length - $done >= $left} {
      set done [expr {$done + $left}]
      set share [expr {double($done) / $length}]
      lappend points [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]
      set left $spacing
    }
    set left [expr {$left - ($length - $done)}]
  }
  return $points
}

# A chain of buffers at the points, driven from net $from; the last
# buffer drives the sinks. Returns the chain's nets.
proc build_chain {name from points sinks} {
  set block  [ord::get_db_block]
  set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set nets   {}
  set input  $from
  set index  0
  foreach {x y} $points {
    set inst [odb::dbInst_create $block $buffer ${name}_buf$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_$index]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend nets $output
    set input $output
    incr index
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
  return $nets
}

# Trunk straight north to C, one buffer at the pin driving the whole
# 1.2 mm, since a second stage along it cost 0.45 ns at the slow corner.
# A second buffer at the controller drives its latch and NAND, which at
# the end of the bare wire saw a 218 ps edge at the typical corner
# whenever the branch match put its delay on the clk_sys side.
set trunk_points [list $start_x $start_y $tx_x $tx_y]
set trunk_nets   [build_chain scan_clk_trunk $pin_net $trunk_points $tx_sinks]

# Branch west along the south edge, then north to the clk_sys controller
set branch_points [concat [list $start_x $start_y] \
  [points_along [list $start_x $start_y $sys_x $start_y $sys_x $sys_y] $spacing]]
set branch_nets   [build_chain scan_clk_branch $pin_net $branch_points $sys_sinks]

utl::info FLW 944 "clock trunk: [llength $trunk_nets] trunk and [llength $branch_nets] branch buffers"

# At the end of each chain only the controller's scan clock gate (its
# latch and NAND), which leads to the tree, stays on the long wire. The
# controller's own registers get a local buffer, since on the wire they
# saw 210 ps of slew at the typical corner, over sign-off's 150 ps.
set local [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
foreach net [list [lindex $trunk_nets end] [lindex $branch_nets end]] {
  set registers {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [string match u_occ_* $name] && ![regexp {\.u_scan_(latch|nand)\.} $name]} {
      lappend registers $iterm
    }
  }
  lassign [sinks_centre $registers] x y
  set name  [$net getName]_local
  set inst  [odb::dbInst_create $block $local ${name}_buf]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
}

# ================================================================
# Functional clock pins
# ================================================================

# Each functional clock pin gets a buffer of its own beside it, ahead of
# its controller
foreach port {clk_tx clk_sys} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 946 "clock trunk: no $port pin"
  }
  set net   [$bterm getNet]
  set sinks [$net getITerms]
  set box   [$bterm getBBox]
  set inst  [odb::dbInst_create $block $buffer ${port}_root_buf]
  $inst setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10 * $dbu)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10 * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${port}_root]
  $output setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
}

# The clk_tx controller lies toward the middle of its registers, away
# from its pin, so its own registers get a local buffer, and the long
# wire from the pin carries only the functional clock gate's latch and
# NAND. The inverter that synthesis puts ahead of the controller's
# falling-edge register has no name of the controller, and goes with
# the registers.
set root_net [$block findNet clk_tx_root]
set registers {}
foreach iterm [$root_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[$iterm isInputSignal] && ![regexp {^u_occ_tx\.u_func_(latch|nand)\.} $name]} {
    lappend registers $iterm
    if {![string match u_occ_tx.* $name]} {
      utl::info FLW 947 "clock trunk: $name moved to the clk_tx controller's local clock"
    }
  }
}
lassign [sinks_centre $registers] x y
set inst   [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] clk_tx_root_local_buf]
$inst setLocation $x $y
$inst setPlacementStatus PLACED
set output [odb::dbNet_create $block clk_tx_root_local]
$output setSigType CLOCK
foreach iterm $registers {
  $iterm disconnect
  $iterm connect $output
}
[$inst findITerm A] connect $root_net
[$inst findITerm X] connect $output

# A repeater halfway along the wire from the pin keeps the latch's clock
# edge under the typical corner's 150 ps, which the whole wire of about
# 630 um missed by a few picoseconds.
set far_sinks [$root_net getITerms]
set driver    [$block findInst clk_tx_root_buf]
lassign [$driver getLocation] x0 y0
lassign [sinks_centre [lsearch -all -inline -not -exact $far_sinks [$driver findITerm X]]] x1 y1
set inst [odb::dbInst_create $block $buffer clk_tx_mid_root_buf]
$inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
$inst setPlacementStatus PLACED
set near_net [odb::dbNet_create $block clk_tx_root_near]
$near_net setSigType CLOCK
[$driver findITerm X] disconnect
[$driver findITerm X] connect $near_net
[$inst findITerm A] connect $near_net
[$inst findITerm X] connect $root_net

# ================================================================
# Placement and routing rules
# ================================================================

global_connect
detailed_placement

foreach inst [$block getInsts] {
  if {[string match *_root_buf [$inst getName]] || [string match *_local_buf [$inst getName]] \
        || [string match scan_clk_*_buf* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

# Twice the width and spacing keeps the trunk's delay and coupling low
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat $trunk_nets $branch_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [$net getName]
}
assign_ndr -ndr clock_trunk -net clk_tx_root
assign_ndr -ndr clock_trunk -net clk_tx_root_near

# ================================================================
# Tree roots
# ================================================================

# The trees start at the controllers' outputs. Left to the clock
# sources, the builder would also delay the controllers' own registers
# to the trees' latency.
set roots {}
foreach controller {u_occ_tx u_occ_sys} {
  set output [[$block findInst $controller.u_merge.u_cell] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    utl::error FLW 945 "clock trunk: no output net of $controller"
  }
  lappend roots [[$output getNet] getName]
}
# Each bank clock gate drives its clusters through copies of itself
source $::env(PROJECT_ROOT)/flow/gate_clones.tcl

# The other registers get open copies of the gate cell
source $::env(PROJECT_ROOT)/flow/last_stage.tcl

append ::env(CTS_ARGS) " -clk_nets {$roots}"
