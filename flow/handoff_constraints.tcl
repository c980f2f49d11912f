# ----------------------------------------------------------------
# handoff_constraints.tcl : resolved constraints of one mode and corner
# ----------------------------------------------------------------

foreach name {ODB_FILE LIB_FILES SPEF_FILE MODE_SDC SDC_FILE ARRIVAL_FILE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 991 "handoff_constraints: $name is not set"
  }
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# ================================================================
# Mode constraints on the routed block
# ================================================================

set ::clock_tree_built 1
source $::env(MODE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Loads set after the first reading reach the timer only once the
# parasitics are read again
read_spef $::env(SPEF_FILE)

write_sdc -no_timestamp -digits 6 $::env(SDC_FILE)

# ================================================================
# Reference clock arrivals
# ================================================================

# Each port budget counts from a reference register's clock pin. Its
# early and late arrival of the rising edge turn the budget into a
# number that needs no register of the block.
set sdc_file [open $::env(SDC_FILE)]
set sdc_text [read $sdc_file]
close $sdc_file

set references {}
foreach {match clock pin} [regexp -all -inline -- \
    {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
  dict set references [list $clock $pin] 1
}

set arrival_file [open $::env(ARRIVAL_FILE) w]
foreach key [dict keys $references] {
  lassign $key clock pin
  with_output_to_variable report [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    utl::error FLW 992 "handoff_constraints: no rising $clock arrival at $pin"
  }
  puts $arrival_file "$clock\t$pin\t$early\t$late"
}
close $arrival_file
puts "handoff_constraints: [dict size $references] reference pins"
