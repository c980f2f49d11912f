# ----------------------------------------------------------------
# handoff_check.tcl : hand-off read back as chip integration would
# ----------------------------------------------------------------

foreach name {NETLIST_FILE LIB_FILES SPEF_FILE SDC_FILE CORNER RESULT_FILE} {
  if {![info exists ::env($name)]} {
    puts "Error: handoff_check: $name is not set"
    exit 1
  }
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST_FILE)
link_design txe

# The constraints may add globals of their own prefix only, so that they
# leave the chip's session as it was
set ::txe_corner $::env(CORNER)
set globals_before {}
set globals_before [info globals]
read_sdc $::env(SDC_FILE)
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
foreach name [info globals] {
  if {$name ni $globals_before && ![string match txe_* $name]} {
    puts "Warning: handoff_check: the constraints set the global variable $name"
  }
}
read_spef $::env(SPEF_FILE)

# Asynchronous pin and clock gate checks count, as at sign-off
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ================================================================
# Results
# ================================================================

# A driver whose net reaches no other pin has no wire to annotate
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
puts $annotation
set listed 0
set loaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set listed 1
    continue
  }
  if {!$listed || ![regexp {^ (\S+)$} $line -> name]} {
    set listed 0
    continue
  }
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -of_objects [get_pins $name]]
  }
  if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
    puts "unannotated: $name"
    incr loaded
  }
}
puts "Found $loaded unannotated loaded drivers."

report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4

# Worst slack of every endpoint, of the output ports, and of the
# endpoints whose worst path starts at an input port
set result [open $::env(RESULT_FILE) w]
foreach {check side} {setup max hold min} {
  set worst {all "" output "" input ""}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set kinds {all}
    if {[string first / [get_full_name [get_property $end endpoint]]] < 0} {
      lappend kinds output
    }
    if {[string first / [get_full_name [get_property $end startpoint]]] < 0} {
      lappend kinds input
    }
    foreach kind $kinds {
      if {[dict get $worst $kind] eq "" || $slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
      }
    }
  }
  dict for {kind slack} $worst {
    if {$slack ne ""} {
      set slack [format %.6f $slack]
    }
    puts $result "$check $kind $slack"
  }
}

# Every path from an input, for the timing views' check. Bounds set by
# set_max_delay are left out, because a view cannot carry one that
# ignores clock latency. So are paths into the clock controllers'
# latches, which borrow time and read a slack of 0 by construction,
# where a view holds no latch and times no such path.
foreach {check side} {setup max hold min} {
  set slack ""
  foreach end [find_timing_paths -path_delay $side -from [all_inputs -no_clocks] -group_path_count 1000 \
                 -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
      continue
    }
    set end_cell [get_cells -of_objects [get_property $end endpoint]]
    if {[string match sky130_fd_sc_hd__dlx* [get_property $end_cell ref_name]]} {
      continue
    }
    if {$slack eq "" || [get_property $end slack] < $slack} {
      set slack [get_property $end slack]
    }
  }
  if {$slack ne ""} {
    set slack [format %.6f $slack]
  }
  puts $result "$check from_inputs $slack"
}

puts $result "setup worst [format %.6f [worst_slack -max]]"
puts $result "hold worst [format %.6f [worst_slack -min]]"
close $result
