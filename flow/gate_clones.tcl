# ----------------------------------------------------------------
# gate_clones.tcl : a copy of each bank clock gate per sink cluster
# ----------------------------------------------------------------

# A register bank spans its unit, up to 700 um, so a tree behind its
# one gate took 0.8 ns and put the gated registers about 1 ns after the
# others. Each gate is therefore copied once per cluster of its
# registers, placed at the cluster's centre, and drives it directly, as
# a leaf buffer would. Every copy takes the gate's clock, enable and test
# enable, so each copy's clock is the bank's gated clock.
#
# A cluster's load is estimated as 2.4 fF a register and 0.24 fF per um
# of its width plus height. Every copy is the same cell, so its delay
# follows its load alone, and the loads are held in a band: at most
# 36 fF, where the copy takes about 0.47 ns at the slow corner, and at
# least 20 fF (0.42 ns). A cluster below the band, such as a lone
# register far from the rest of its bank, gets its copy placed away from
# it toward the core's centre, so that the wire between them makes up the
# load. Without the floor and with sizes left to repair, the copies took
# 0.30 to 0.51 ns (run r67).
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set limit  16
set load_limit 36.0
set load_floor 20.0
set core_box   [$block getCoreArea]
set core_x     [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set core_y     [expr {([$core_box yMin] + [$core_box yMax]) / 2}]

proc cluster_load {group dbu} {
  set xs     [lmap item $group {lindex $item 0}]
  set ys     [lmap item $group {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {2.4 * [llength $group] + 0.24 * double($width + $height) / $dbu}]
}

# Halves along the longer side until a cluster holds at most limit
# registers and its estimated load is at most load_limit fF
proc cluster {group limit load_limit dbu} {
  set xs     [lmap item $group {lindex $item 0}]
  set ys     [lmap item $group {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load   [cluster_load $group $dbu]
  if {[llength $group] == 1 || ([llength $group] <= $limit && $load <= $load_limit)} {
    return [list $group]
  }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $group]
  set cut    [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $limit $load_limit $dbu] \
                 [cluster [lrange $sorted $cut end] $limit $load_limit $dbu]]
}

# The copy's place: the cluster's centre, moved toward the core's centre
# by the wire that lifts the load to the floor
proc copy_place {group dbu load_floor core_x core_y} {
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  set x  [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y  [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  set load [cluster_load $group $dbu]
  if {$load < $load_floor} {
    set reach [expr {($load_floor - $load) / 0.24 * $dbu}]
    set dx [expr {$core_x - $x}]
    set dy [expr {$core_y - $y}]
    set distance [expr {max(abs($dx) + abs($dy), 1)}]
    set x [expr {round($x + $dx * $reach / $distance)}]
    set y [expr {round($y + $dy * $reach / $distance)}]
  }
  return [list $x $y]
}

set gates  0
set master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set copies 0
foreach gate [$block getInsts] {
  if {![string match *sdlclkp* [[$gate getMaster] getName]] || [string match u_occ_* [$gate getName]]} {
    continue
  }
  $gate swapMaster $master
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    utl::error FLW 981 "gate clones: clock gate [$gate getName] drives nothing"
  }

  # Sinks with their places
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  incr gates
  set groups [cluster $sinks $limit $load_limit $dbu]

  # The first cluster stays on the gate, each other one gets a copy
  set index 0
  foreach group $groups {
    lassign [copy_place $group $dbu $load_floor $core_x $core_y] x y
    if {$index == 0} {
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
      continue
    }
    set name [$gate getName]_copy$index
    set copy [odb::dbInst_create $block $master $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_copy$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
}
global_connect
utl::info FLW 982 "gate clones: $copies copies of $gates clock gates, at most $limit registers and $load_floor to $load_limit fF each"
