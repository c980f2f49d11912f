# ----------------------------------------------------------------
# write_views.tcl : hand-off timing view and abstract of one corner
# ----------------------------------------------------------------

# One session for each corner, since with several corners loaded the
# fast view took the slow clock-to-output
foreach name {ODB_FILE SPEF_FILE SDC_FILE CORNER LIB_FILES VIEW_DIR} {
  if {![info exists ::env($name)]} {
    utl::error FLW 961 "write_views: $name is not set"
  }
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built      1
set ::views_without_drivers 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The model carries the tree's latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name txe_$::env(CORNER) $::env(VIEW_DIR)/txe_$::env(CORNER).lib

# The abstract keeps the shapes' own extent, grown until they merge, so
# that the notch stays free for the MAC and PCS. Blocking each layer over
# the whole die would close the notch too.
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_factor 10 $::env(VIEW_DIR)/txe.lef
}
