# ----------------------------------------------------------------
# gate_checks.tcl : worst setup and hold at the bank clock gates'
#                   enables, in one mode at one corner
# ----------------------------------------------------------------

# The enable (GATE) of each latch-based gate is timed against the gate's
# own clock pin, which its tree reaches earlier than the gated registers.
# This session reads the hand-off views as the read-back does and writes
# the worst setup and hold path to a bank gate's GATE and SCE pins, with
# the count of pins that a path reaches. In func and capture the session
# fails where no GATE pin is timed at all or where a path misses; a pin
# held by case analysis (SCE outside shift) is reported, not failed.

foreach name {NETLIST_FILE LIB_FILES SPEF_FILE SDC_FILE CORNER MODE RESULT_FILE} {
  if {![info exists ::env($name)]} {
    puts "Error: gate_checks: $name is not set"
    exit 1
  }
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST_FILE)
link_design txe
set ::txe_corner $::env(CORNER)
read_sdc $::env(SDC_FILE)
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
read_spef $::env(SPEF_FILE)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

set result [open $::env(RESULT_FILE) w]
set failed 0
foreach pin_name {GATE SCE} {
  set pins {}
  foreach cell [get_cells * -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
    if {[string match u_occ_* [get_full_name $cell]] || [string match *_open_gate* [get_full_name $cell]]} {
      continue
    }
    lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
  }
  if {[llength $pins] == 0} {
    puts "Error: gate_checks: no bank clock gate in the netlist"
    exit 1
  }
  foreach {check side} {setup max hold min} {
    set worst ""
    set worst_path ""
    set timed {}
    foreach end [find_timing_paths -path_delay $side -to $pins -group_path_count 100000 -endpoint_path_count 1] {
      dict set timed [get_full_name [get_property $end endpoint]] 1
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_path $end
      }
    }
    if {$worst eq ""} {
      puts $result "$::env(MODE) $::env(CORNER) $pin_name $check pins [llength $pins] timed 0 worst - at -"
      if {$::env(MODE) ne "shift" && $pin_name eq "GATE"} {
        set failed 1
      }
      continue
    }
    set endpoint [get_full_name [get_property $worst_path endpoint]]
    set start    [get_full_name [get_property $worst_path startpoint]]
    puts $result [format "%s %s %s %s pins %d timed %d worst %.4f at %s from %s" $::env(MODE) $::env(CORNER) \
                    $pin_name $check [llength $pins] [dict size $timed] $worst $endpoint $start]
    if {$worst < 0} {
      set failed 1
    }
  }
}
close $result
if {$failed} {
  puts "Error: gate_checks: a gate enable is untimed or misses"
  exit 1
}
