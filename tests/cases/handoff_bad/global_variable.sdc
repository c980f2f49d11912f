# ----------------------------------------------------------------
# global_variable.sdc : constraints that leave a global behind
# ----------------------------------------------------------------

# A loop at the top level leaves its variable in the reading session,
# where it can overwrite the chip's own, so the read-back must fail
foreach corner {ss_100C_1v60} {
  set_load 0.010 [get_ports tx_valid]
}
