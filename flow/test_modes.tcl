# ----------------------------------------------------------------
# test_modes.tcl : shift and capture scenes beside the functional one
# ----------------------------------------------------------------

# Shift times the paths between the two trees with hold checks, and
# capture passes the resets straight to the registers. Each test mode
# gets scenes of its own at both corners, so that repair sees them too.
# The functional constraints are read again first, since port budgets
# count from the tree's mean arrival.
set ::clock_tree_built 1
set_mode func
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

foreach mode {shift capture} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  source $::env(PROJECT_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode func
