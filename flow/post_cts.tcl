# ----------------------------------------------------------------
# post_cts.tcl : repair in every mode after the clock trees
# ----------------------------------------------------------------

# The last stage keeps its one cell and the sizes the tree was built on
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {([string match *sdlclkp* [[$inst getMaster] getName]] && ![string match u_occ_* $name]) \
        || [string match *_open_tie* $name]} {
    $inst setDoNotTouch 1
  }
}

estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/test_modes.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
