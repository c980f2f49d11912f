# ----------------------------------------------------------------
# write_sdf.tcl : cell and wire delays of the routed layout
# ----------------------------------------------------------------

foreach name {ODB_FILE SPEF_FILE LIB_FILES SDC_FILE SDF_FILE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 971 "write_sdf: $name is not set"
  }
}

# One corner per session, with that corner's extraction
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# The timer leaves out the arcs from set and reset pins unless told,
# and the clock controllers' reset reaches their gates through them
set sta_preset_clear_arcs_enabled 1

# The common constraints give the port drivers and loads, and so the
# slews at the pins. The mode constraints are left out, because their
# case analysis would drop the arcs of the other modes.
source $::env(SDC_FILE)

write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_FILE)

set cells [llength [get_cells *]]
utl::info FLW 972 "write_sdf: $::env(SDF_FILE) written, $cells instances in the design"
