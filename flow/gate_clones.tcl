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
# of its width plus height, and held to 36 fF, where the copy's rising
# output is about 120 ps at the typical corner against sign-off's 150 ps
# at a register's clock pin. Clusters of 16 registers within 70 um drove
# up to 55 fF and reached 171 ps (run r48).
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set limit  16
set load_limit 36.0

# Halves along the longer side until a cluster holds at most limit
# registers and its estimated load is at most load_limit fF
proc cluster {group limit load_limit dbu} {
  set xs     [lmap item $group {lindex $item 0}]
  set ys     [lmap item $group {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load   [expr {2.4 * [llength $group] + 0.24 * double($width + $height) / $dbu}]
  if {[llength $group] == 1 || ([llength $group] <= $limit && $load <= $load_limit)} {
    return [list $group]
  }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $group]
  set cut    [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $limit $load_limit $dbu] \
                 [cluster [lrange $sorted $cut end] $limit $load_limit $dbu]]
}

set gates  0
set copies 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match *sdlclkp* [$master getName]] || [string match u_occ_* [$gate getName]]} {
    continue
  }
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
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set x  [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y  [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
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
utl::info FLW 982 "gate clones: $copies copies of $gates clock gates, at most $limit registers and $load_limit fF each"
