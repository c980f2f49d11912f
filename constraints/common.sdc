# ----------------------------------------------------------------
# common.sdc : clocks, derates and port loads of every mode
# ----------------------------------------------------------------

# ================================================================
# Clocks
# ================================================================

create_clock -name clk_tx  -period 12.800 [get_ports clk_tx]
create_clock -name clk_sys -period 11.111 [get_ports clk_sys]

set_clock_uncertainty -setup 0.38 [get_clocks clk_tx]
set_clock_uncertainty -setup 0.33 [get_clocks clk_sys]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_tx clk_sys}]

# ================================================================
# Derates
# ================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs get twice the
# derate of the cells, and their setup checks grow by as much.
set sram_masters [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_check $sram_masters

# ================================================================
# Slew
# ================================================================

# The SRAM views limit address and mask slew to 0.04 ns, where their
# tables end and no driver gets at the slow corner. The flow reads
# copies without that limit, and OpenSTA takes a slew limit on the
# design alone, so these pins are held to the limit set here. 0.75 ns
# is half the cells' own limit and inside the range of the kit's
# flip-flop tables, which the macros' input registers resemble.
set_max_transition 0.75 [current_design]

# ================================================================
# Port drivers and loads
# ================================================================

# The block's timing views leave the drivers out, since the chip's own
# cells drive the ports there and the model would count a driver twice
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}

set_load 0.010 [get_ports {tx_* ptp_*}]
set_load 0.015 [get_ports {axi_* sts_*}]
set_load 0.020 [get_ports {scan_in* scan_out* scan_en}]
