# ----------------------------------------------------------------
# post_cts.tcl : constraints read again, branch match, repair
# ----------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the constraints
# are read again once the tree stands, and repair follows them.
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/clock_match.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
