# ----------------------------------------------------------------
# pre_global_route.tcl : tie spacing and every mode for repair
# ----------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/tie_padding.tcl

estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/test_modes.tcl
