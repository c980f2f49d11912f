# ----------------------------------------------------------------
# eco_extract.tcl : sign-off corner parasitics of a routed DEF
# ----------------------------------------------------------------

# Sign-off extracts each corner in openroad from the DEF, with the kit's
# rules for that corner (maximum RC at the slow corner, minimum at the
# fast) and the kit's via resistances. The ECO reads the same figures,
# so this runs in openroad too and writes one SPEF a session.
foreach name {DEF_FILE LEF_FILES RULES_FILE CUT_LEF SPEF_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_extract.tcl: $name is not set"
    exit 1
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Via resistances
# The flow's technology LEF has none, so each cut layer takes the
# resistance that the kit's own technology LEF gives it.
set layer ""
set kind  ""
set cuts  0
set lef   [open $::env(CUT_LEF)]
foreach line [split [read $lef] \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set kind ""
  }
  regexp {^\s+TYPE (\S+) ;} $line -> kind
  if {$kind eq "CUT" && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
      utl::error FLW 960 "eco extract: no layer $layer in the design's technology"
    }
    $cut setResistance $ohms
    incr cuts
  }
}
close $lef
if {$cuts == 0} {
  utl::error FLW 961 "eco extract: no cut resistance in $::env(CUT_LEF)"
}
utl::info FLW 962 "eco extract: $cuts cut layers from [file tail $::env(CUT_LEF)], rules [file tail $::env(RULES_FILE)]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES_FILE)
write_spef $::env(SPEF_FILE)
