# ----------------------------------------------------------------
# gate_feed.tcl : clock gate copies fed one tree stage earlier
# ----------------------------------------------------------------

# A gate copy drives its registers in place of a leaf buffer, but the
# tree builder hangs it below a leaf buffer like a register, so the
# gated registers come one stage (0.3 to 0.4 ns at the slow corner)
# after the others. Each copy therefore moves up the tree to the first
# net of the same polarity above its leaf: past one buffer, or past two
# inverters. Tree cells left without a load are removed.
set block [ord::get_db_block]

proc tree_cell {inst} {
  return [regexp {^sky130_fd_sc_hd__clk(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Mean, least and most arrival at the gated and the other registers
proc gate_balance {label} {
  foreach kind {gated other} {
    dict set figures $kind [list 0.0 0 1e9 -1e9]
  }
  foreach pin [all_registers -clock clk_tx -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match u_occ_* $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set net    [[[ord::get_db_block] findITerm $name] getNet]
    set driver [driver_of $net]
    set kind   [expr {$driver ne "" && [string match *sdlclkp* [[[$driver getInst] getMaster] getName]] ? "gated" : "other"}]
    lassign [dict get $figures $kind] sum count low high
    dict set figures $kind [list [expr {$sum + $arrival}] [incr count] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  }
  foreach kind {gated other} {
    lassign [dict get $figures $kind] sum count low high
    if {$count > 0} {
      utl::info FLW 984 [format "gate feed %s: %d %s clk_tx registers, arrival %.3f to %.3f ns, mean %.3f ns" \
        $label $count $kind $low $high [expr {$sum / $count}]]
    }
  }
}

estimate_parasitics -placement
gate_balance before

set moved 0
foreach gate [$block getInsts] {
  if {![string match *sdlclkp* [[$gate getMaster] getName]] || [string match u_occ_* [$gate getName]]} {
    continue
  }
  set clock [$gate findITerm CLK]
  set net   [$clock getNet]
  set odd   0
  set steps 0
  set target ""
  while {$target eq ""} {
    set driver [driver_of $net]
    if {$driver eq "" || ![tree_cell [$driver getInst]]} {
      break
    }
    set cell [$driver getInst]
    set odd [expr {$odd ^ [string match *clkinv* [[$cell getMaster] getName]]}]
    set net [[$cell findITerm A] getNet]
    incr steps
    if {!$odd} {
      set target $net
    }
  }
  if {$target ne ""} {
    $clock disconnect
    $clock connect $target
    incr moved
  }
}

# Tree cells that drive nothing any more
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![tree_cell $inst]} {
      continue
    }
    set output [[$inst findITerm [expr {[string match *clkinv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set again 1
  }
}
utl::info FLW 985 "gate feed: $moved gate copies moved up the tree, $removed tree cells removed"

estimate_parasitics -placement
gate_balance after
