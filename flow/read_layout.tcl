# ----------------------------------------------------------------
# read_layout.tcl : routed DEF into an OpenROAD database
# ----------------------------------------------------------------

foreach name {TECH_LEF LEF_FILES DEF_FILE ODB_FILE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 981 "read_layout: $name is not set"
  }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
write_db $::env(ODB_FILE)
