# ----------------------------------------------------------------
# extract_corner.tcl : routed parasitics of one corner
# ----------------------------------------------------------------

foreach name {ODB_FILE KIT_TECH_LEF CORNER RULES_FILE SPEF_FILE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 971 "extract_corner: $name is not set"
  }
}

read_db $::env(ODB_FILE)

# ================================================================
# Via resistance
# ================================================================

# The platform's technology LEF gives no cut resistance, so each cut
# layer takes the kit's own figure, as sign-off's extraction does
set layer ""
set cut_count 0
set tech_file [open $::env(KIT_TECH_LEF)]
foreach line [split [read $tech_file] \n] {
  if {[regexp {^LAYER (\w+)} $line -> name]} {
    set layer $name
    set is_cut 0
  } elseif {[regexp {^\s+TYPE CUT ;} $line]} {
    set is_cut 1
  } elseif {$layer ne "" && $is_cut && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "cut $layer $ohms ohm"
    incr cut_count
  }
}
close $tech_file
if {$cut_count != 5} {
  utl::error FLW 972 "extract_corner: found $cut_count cut resistances, expected 5"
}

# ================================================================
# Extraction
# ================================================================

define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RULES_FILE)
write_spef $::env(SPEF_FILE)
