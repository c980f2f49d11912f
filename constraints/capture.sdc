# ----------------------------------------------------------------
# capture.sdc : at-speed capture mode constraints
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

# Capture runs in test mode
set_case_analysis 1 [get_ports test_mode]
# Shift is off, and the tester holds the scan inputs still
set_case_analysis 0 [get_ports {scan_en scan_in*}]
# Both clock controllers pass the capture pulses of their own clock.
# With scan_en low their scan gates stay closed, so the latched enables
# are held low, which also stops the trigger pulses of scan_clk at the
# gate's NAND. Without it every register would read two clocks.
set_case_analysis 0 [get_pins {u_occ_tx.u_scan_nand.u_cell/B u_occ_sys.u_scan_nand.u_cell/B}]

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
