# ----------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------

source [file join [file dirname [info script]] common.sdc]

# ================================================================
# Test clock
# ================================================================

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 1.00 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ================================================================
# Mode
# ================================================================

# Shift runs in test mode, with scan_en left free as a timed input
set_case_analysis 1 [get_ports test_mode]
# Both clock controllers pass scan_clk to their trees. Their functional
# gates stay closed through shift, so the latched enables are held low,
# which also stops clk_tx and clk_sys at the gate's NAND. Without it
# every register would read two clocks.
set_case_analysis 0 [get_pins {u_occ_tx.u_func_nand.u_cell/B u_occ_sys.u_func_nand.u_cell/B}]

# ================================================================
# Scan ports (scan_clk)
# ================================================================

source /opt/signoff/sdc.tcl

set scan_inputs  [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]

set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 20.0 $scan_inputs
set_input_delay  {*}$outside -min  0.0 $scan_inputs
set_output_delay {*}$outside -max 20.0 $scan_outputs
set_output_delay {*}$outside -min  0.0 $scan_outputs

# ================================================================
# Functional ports (scan_clk)
# ================================================================

# The tester drives and strobes every pin on scan_clk while it shifts,
# so the functional ports get the scan budget.
set functional_inputs  [get_ports -filter "direction == input" {tx_* ptp_* axi_* sts_*}]
set functional_outputs [get_ports -filter "direction == output" {tx_* axi_* sts_*}]

set_input_delay  {*}$outside -max 20.0 $functional_inputs
set_input_delay  {*}$outside -min  0.0 $functional_inputs
set_output_delay {*}$outside -max 20.0 $functional_outputs
set_output_delay {*}$outside -min  0.0 $functional_outputs

# ================================================================
# Crossings
# ================================================================

# Paths between the clk_tx and clk_sys trees are ordinary scan_clk
# paths here and keep their hold checks. Only the clock controllers'
# own handshakes cross between scan_clk and the functional clocks,
# through txe_sync.
set handshake_inputs [get_pins {u_occ_tx.*_sync.meta*/D u_occ_sys.*_sync.meta*/D}]

# Handshake inputs from the other clock settle within one period
set_max_delay 11.111 -ignore_clock_latency -to $handshake_inputs
# Handshake inputs have no hold relation to their source clock
set_false_path -hold -to $handshake_inputs

set resets [get_ports {rst_tx_n rst_sys_n}]

# Test mode passes the resets straight to the registers, and the tester
# changes them only with every clock stopped
set_max_delay 11.111 -ignore_clock_latency -from $resets
# Reset inputs have no hold relation to any clock
set_false_path -hold -from $resets
