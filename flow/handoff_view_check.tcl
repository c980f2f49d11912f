# ----------------------------------------------------------------
# handoff_view_check.tcl : port timing through one timing view
# ----------------------------------------------------------------

foreach name {CELL_LIB VIEW_FILE WRAPPER_FILE SDC_FILE CORNER RESULT_FILE} {
  if {![info exists ::env($name)]} {
    puts "Error: handoff_view_check: $name is not set"
    exit 1
  }
}

# The cell library gives the port drivers
read_liberty $::env(CELL_LIB)
read_liberty $::env(VIEW_FILE)
read_verilog $::env(WRAPPER_FILE)
link_design txe_view

set ::txe_corner $::env(CORNER)
read_sdc $::env(SDC_FILE)

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ================================================================
# Results
# ================================================================

# Worst slack of the paths to the outputs and from the inputs. Bounds set
# by set_max_delay are left out, because the view folds the clock latency
# into its arcs, which a bound that ignores clock latency cannot undo.
proc worst {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    set worst [format %.6f $worst]
  }
  return $worst
}

set result [open $::env(RESULT_FILE) w]
puts $result "setup output [worst -path_delay max -to [all_outputs]]"
puts $result "hold output [worst -path_delay min -to [all_outputs]]"
puts $result "setup from_inputs [worst -path_delay max -from [all_inputs -no_clocks]]"
puts $result "hold from_inputs [worst -path_delay min -from [all_inputs -no_clocks]]"
close $result
