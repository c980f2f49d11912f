# ----------------------------------------------------------------
# post_global_place.tcl : supply and constraint checks, global placement
# ----------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/checks.tcl

# The mode files are read last, since they replace the flow's constraints
check_supplies -floorplanning
check_constraints
check_constraint_names $::env(MODE_SDC_FILES)

# The hub's density limit has served global placement. Legalization and
# the clock controller's region at C could not both keep it, so it goes.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
