# ----------------------------------------------------------------
# eco_slew.tcl : drivers over the slew limit on the routed layout
# ----------------------------------------------------------------

# The ECO stage times every mode at once, and in that session the slew
# count leaves out the constraints' limit of 0.75 ns and sees only the
# libraries' (1.5 ns at the slow corner). Run r48 ended with an inverter
# of drive 1 on a 550 um net at 1.48 ns, which sign-off failed. This
# session times the routed DEF alone at the slow corner on its own
# extraction, and lists each driver over the limit with a stronger cell
# of the same function for the ECO stage to swap in.
foreach name {DEF_FILE LEF_FILES LIB_FILES SDC_FILE SPEF_FILE OUT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_slew.tcl: $name is not set"
    exit 1
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set limit 0.75
set drives {2 4 6 8 12 16}
set out [open $::env(OUT_FILE) w]
set listed 0
set misses 0
foreach pin [get_pins -hierarchical -filter "direction==output" *] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $limit} {
    continue
  }
  incr misses
  set inst   [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> base drive]} {
    utl::warn FLW 986 "eco slew: no stronger cell for [$inst getName] ($master)"
    continue
  }

  # The smallest drive of at least four, and at least twice the old one
  set stronger ""
  foreach candidate $drives {
    if {$candidate >= max(4, 2 * $drive) && [[ord::get_db] findMaster ${base}_$candidate] ne "NULL"} {
      set stronger ${base}_$candidate
      break
    }
  }
  if {$stronger eq ""} {
    utl::warn FLW 986 "eco slew: no stronger cell for [$inst getName] ($master)"
    continue
  }
  puts $out "[$inst getName] $stronger"
  utl::info FLW 987 [format "eco slew: %s %.3f ns, %s to %s" [get_full_name $pin] $slew $master $stronger]
  incr listed
}
close $out
utl::info FLW 988 "eco slew: $misses drivers over $limit ns, $listed listed"
