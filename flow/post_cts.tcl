# ----------------------------------------------------------------
# post_cts.tcl : repair in every mode after the clock trees
# ----------------------------------------------------------------

estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/test_modes.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
