# ----------------------------------------------------------------
# clock_tree_report.tcl : clock insertion and skew, one mode and corner
# ----------------------------------------------------------------

# Run by scripts/clock_tree_check.py, or alone with its environment
# variables set. An error at any step ends openroad with a nonzero status.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

# ================================================================
# Inputs
# ================================================================

set def_file        [setting DEF_FILE]
set mode            [setting MODE]
set mode_sdc        [setting MODE_SDC]
set corner          [setting CORNER]
set lef_files       [setting LEF_FILES]
set lib_files       [setting LIB_FILES]
set clocks          [setting CLOCKS]
set result_file     [setting RESULT_FILE]
set spef_file       [setting SPEF_FILE none]
set rc_file         [setting RC_FILE none]
set controllers     [setting CLOCK_CONTROLLERS none]
set insertion_limit [setting INSERTION_LIMIT 4.0]
set skew_limit      [setting SKEW_LIMIT 0.6]
set worst_count     [setting WORST_SINKS 5]

if {$spef_file eq "none" && $rc_file eq "none"} {
  error "give SPEF_FILE, or RC_FILE to estimate the wires"
}
foreach file [concat $lef_files $lib_files [list $def_file $mode_sdc]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# ================================================================
# Design, constraints and parasitics
# ================================================================

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_def $def_file
read_sdc $mode_sdc

set_propagated_clock [all_clocks]

# A controller's gate latches its enable while its clock is low, and the
# NAND behind the latch passes nothing while the clock is low, so no
# change of the enable reaches the tree. The timer does not know that and
# carries the enable's arrival through the NAND into the tree as a later
# arrival of the clock (4.5 ns where the clock path took 3.4 ns). The
# pins that a latch drives are therefore cut in this session; the gating
# checks that keep the enable away from the clock's high phase are timed
# by sign-off.
set latch_loads 0
foreach latch [get_cells -quiet * -filter "ref_name =~ sky130_fd_sc_hd__dlx*"] {
  foreach output [get_pins -of_objects $latch -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set_disable_timing $load
      incr latch_loads
    }
  }
}

if {$spef_file ne "none"} {
  if {![file readable $spef_file]} {
    error "cannot read $spef_file"
  }
  read_spef $spef_file
  set parasitics "read from [file normalize $spef_file]"

  # A loaded net that the SPEF misses would be timed with no wire at all.
  # Drivers without a load, such as tie cells and dummy clock loads, are
  # listed as well and need no parasitics.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    error "no count of unannotated drivers in the annotation report"
  }
  set unannotated {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
      continue
    }
    if {[string match "Found *" $line]} {
      set listing 0
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 1} {
      set net [get_nets -quiet -of_objects $driver]
      if {[llength $net] == 0} {
        continue
      }
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] != 1} {
      error "cannot find the net of unannotated driver $name"
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet $name]] > 1} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    error "[llength $unannotated] loaded drivers have no parasitics in $spef_file, such as [lindex $unannotated 0]"
  }
} else {
  if {![file readable $rc_file]} {
    error "cannot read $rc_file"
  }
  source $rc_file
  estimate_parasitics -placement
  set parasitics "estimated from placement with [file normalize $rc_file]"
}

# ================================================================
# Clock edges
# ================================================================

# {rise fall} times of each clock's waveform
proc clock_edges {} {
  with_output_to_variable text { report_clock_properties }
  set edges {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name rise fall]} {
      dict set edges $name [list $rise $fall]
    }
  }
  return $edges
}

# The pin transition that clocks a register or macro, from its first
# setup or clock-to-output arc that constants leave live; empty for a
# pin whose arcs are all disabled, such as a tied-off SRAM port
proc active_transition {pin} {
  with_output_to_variable text [list report_edges -from $pin]
  if {![regexp -line {^\S+ -> \S+ } $text]} {
    error "no timing arcs from [get_full_name $pin]"
  }
  set role ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+ -> \S+ (.*)$} $line -> role]} {
      continue
    }
    if {$role in {setup "Reg Clk to Q" "Latch En to Q"} && [regexp {^\s+([\^v]) -> \S+ \S+$} $line -> mark]} {
      return [expr {$mark eq "^" ? "r" : "f"}]
    }
  }
  return ""
}

# {early late} latency of one clock at a sink's active transition,
# from the clock's source edge
proc sink_latency {clock pin transition edges} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set early {}
  set late {}
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name source \
          rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    set offset [lindex [dict get $edges $clock] [expr {$source eq "^" ? 0 : 1}]]
    if {$transition eq "r"} {
      set pair [list $rise_early $rise_late]
    } else {
      set pair [list $fall_early $fall_late]
    }
    if {"---" in $pair} {
      continue
    }
    foreach value $pair {
      if {![string is double -strict $value]} {
        error "unreadable arrival '$value' at [get_full_name $pin]"
      }
    }
    lappend early [expr {[lindex $pair 0] - $offset}]
    lappend late [expr {[lindex $pair 1] - $offset}]
  }
  if {![llength $late]} {
    error "$clock has no arrival at [get_full_name $pin]"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc in_controller {name controllers} {
  foreach controller $controllers {
    if {[string match "$controller.*" $name] || [string match "$controller/*" $name]} {
      return $controller
    }
  }
  return ""
}

# ================================================================
# Measurement
# ================================================================

# Sinks are the clock pins of registers and macros. The clock
# controllers' own registers run on the clock ahead of the controller's
# gate and trade data only with that gate, so they are counted apart and
# left out of the domain.
if {$controllers eq "none"} {
  set controllers {}
}
set edges [clock_edges]
set output [open $result_file w]
set controller_seen {}

puts $output "parasitics $parasitics"
puts $output "latch_loads $latch_loads"

foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    error "$mode_sdc defines no clock $clock"
  }
  if {![dict exists $edges $clock]} {
    error "no waveform for $clock in the clock report"
  }

  set sinks {}
  set macro_pins 0
  set left_out 0
  set idle {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set controller [in_controller $name $controllers]
    if {$controller ne ""} {
      incr left_out
      dict set controller_seen $controller 1
      continue
    }
    set transition [active_transition $pin]
    if {$transition eq ""} {
      lappend idle $name
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      incr macro_pins
    }
    lassign [sink_latency $clock $pin $transition $edges] early late
    lappend sinks [list $name $early $late]
  }
  if {![llength $sinks]} {
    error "$clock reaches no register or macro clock pin"
  }

  # Figures
  set by_late [lsort -real -decreasing -index 2 $sinks]
  set by_early [lsort -real -increasing -index 1 $sinks]
  set insertion_max [lindex $by_late 0 2]
  set insertion_min [lindex $by_early 0 1]
  set earliest_late [lindex $by_late end 2]
  set skew [expr {$insertion_max - $insertion_min}]
  set spread [expr {$insertion_max - $earliest_late}]

  # Under the 5% derates every sink's late latency is 1.05 / 0.95 of its
  # early one. A ratio near 1 means the derates were not read, and the
  # figures would come out too small.
  set ratios [lsort -real [lmap sink $sinks { expr {[lindex $sink 2] / max([lindex $sink 1], 1e-6)} }]]
  set median_ratio [lindex $ratios [expr {[llength $ratios] / 2}]]
  if {$median_ratio < 1.09} {
    error [format "%s: late over early latency is %.3f, so the derates of %s are not in effect" \
      $clock $median_ratio $mode_sdc]
  }

  set verdict pass
  if {$insertion_max > $insertion_limit || $skew > $skew_limit} {
    set verdict fail
  }

  puts $output [format "clock mode=%s corner=%s clock=%s sinks=%d macro_pins=%d controller_registers=%d idle_pins=%d\
    insertion_max=%.3f insertion_min=%.3f skew=%.3f spread=%.3f derate_ratio=%.3f verdict=%s" \
    $mode $corner $clock [llength $sinks] $macro_pins $left_out [llength $idle] \
    $insertion_max $insertion_min $skew $spread $median_ratio $verdict]
  foreach sink [lrange $by_late 0 [expr {$worst_count - 1}]] {
    puts $output [format "latest clock=%s early=%.3f late=%.3f pin=%s" $clock \
      [lindex $sink 1] [lindex $sink 2] [lindex $sink 0]]
  }
  foreach sink [lrange $by_early 0 [expr {$worst_count - 1}]] {
    puts $output [format "earliest clock=%s early=%.3f late=%.3f pin=%s" $clock \
      [lindex $sink 1] [lindex $sink 2] [lindex $sink 0]]
  }
  foreach name $idle {
    puts $output "idle clock=$clock pin=$name"
  }

  puts [format "%-8s %-5s %-9s %6d sinks  insertion %.3f to %.3f ns  skew %.3f ns  %s" \
    $mode $corner $clock [llength $sinks] $insertion_min $insertion_max $skew $verdict]
}

foreach controller $controllers {
  if {![dict exists $controller_seen $controller]} {
    error "clock controller $controller holds no register of [join $clocks {, }]"
  }
}

puts $output "end"
close $output
