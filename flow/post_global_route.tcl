# ----------------------------------------------------------------
# post_global_route.tcl : antenna margin, branch match, hold repair
# ----------------------------------------------------------------

# The SRAM pins carry a gate area of their own, and long wires to them
# broke the rule at sign-off with no margin, so diodes are added with a
# 30 % margin on the ratios.
repair_antennas -ratio_margin 30
check_placement -verbose

# The branch is matched on global routes, which foretell the routed
# trees far better than placement does, and delay cells added for it
# shift the paths between the trees, so hold is repaired after it.
source $::env(PROJECT_ROOT)/flow/clock_match.tcl

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
