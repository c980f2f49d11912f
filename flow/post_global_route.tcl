# ----------------------------------------------------------------
# post_global_route.tcl : antenna margin and congestion check
# ----------------------------------------------------------------

# The SRAM pins carry a gate area of their own, and long wires to them
# broke the rule at sign-off with no margin, so diodes are added with a
# 30 % margin on the ratios.
repair_antennas -ratio_margin 30
check_placement -verbose
