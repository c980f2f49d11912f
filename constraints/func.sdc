# ----------------------------------------------------------------
# func.sdc : functional mode constraints
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.sdc]

# ================================================================
# Mode
# ================================================================

# Mission mode holds every test pin low, and the low scan_clk closes
# both controllers' scan branches
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk scan_in*}]

source [file join [file dirname [info script]] interfaces.sdc]

# ================================================================
# Scan outputs (clk_tx and clk_sys)
# ================================================================

# Each scan output follows its chain's last flop in every mode. The tester
# ignores it outside shift, and this budget only completes its constraints.
set outside [at_mean_arrival clk_tx]

set_output_delay {*}$outside -max 5.1 [get_ports {scan_out[12:0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[12:0]}]

set outside [at_mean_arrival clk_sys]

set_output_delay {*}$outside -max 5.1 [get_ports {scan_out[15:13]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[15:13]}]

source [file join [file dirname [info script]] crossings.sdc]
