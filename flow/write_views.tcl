# ----------------------------------------------------------------
# write_views.tcl : hand-off timing view of one mode and corner
# ----------------------------------------------------------------

# One session for each view, since with several corners loaded the fast
# view took the slow clock-to-output
foreach name {ODB_FILE LIB_FILES SPEF_FILE SDC_FILE MODE CORNER VIEW_FILE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 961 "write_views: $name is not set"
  }
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)

# The chip's own cells drive the ports, so the view leaves the drivers
# out rather than count them twice
set ::txe_corner          $::env(CORNER)
set ::txe_without_drivers 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

write_timing_model -library_name txe_$::env(MODE)_$::env(CORNER) $::env(VIEW_FILE)
