# ----------------------------------------------------------------
# eco_leaves.tcl : clock leaf nets whose registers see a slow edge
# ----------------------------------------------------------------

# Sign-off holds the clock edge at every register's clock pin to 150 ps
# at the typical corner. The tree builder sizes its leaves at the slow
# corner and by its own wire estimate, and run r50 ended with four leaf
# clkbuf_16 nets of 26 to 38 registers over 146 to 282 um at 150 to
# 157 ps. This session times the routed DEF alone at the typical corner
# on its own extraction and lists the driver of each clock net on which
# a register's rising clock edge is slower than LEAF_LIMIT, for the ECO
# stage to split that net between the driver and a copy of it.
foreach name {DEF_FILE LEF_FILES LIB_FILES SDC_FILE SPEF_FILE OUT_FILE LEAF_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_leaves.tcl: $name is not set"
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

set limit $::env(LEAF_LIMIT)
set drivers {}
set registers 0
foreach pin [all_registers -clock_pins] {
  incr registers
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew] || $slew <= $limit} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 991 "eco leaves: [get_full_name $pin] at [format %.4f $slew] ns has no single driver"
    continue
  }
  set inst [get_full_name [get_cells -of_objects $driver]]
  if {![dict exists $drivers $inst] || [dict get $drivers $inst] < $slew} {
    dict set drivers $inst $slew
  }
}
if {$registers == 0} {
  puts "eco_leaves.tcl: no register clock pin was found"
  exit 1
}

set out [open $::env(OUT_FILE) w]
dict for {inst slew} $drivers {
  puts $out $inst
  utl::info FLW 992 [format "eco leaves: %s drives a register clock edge of %.4f ns" $inst $slew]
}
close $out
utl::info FLW 993 "eco leaves: [dict size $drivers] clock nets over [format %.3f $limit] ns at the typical corner, of $registers register clock pins"
