# ------------------------------------------------------------------
# txe.limits.toml : specification limits of the txe block
# ------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 2.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk_tx"
modes          = ["func", "shift", "capture"]
period_ns      = 12.8
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name           = "clk_sys"
modes          = ["func", "shift", "capture"]
period_ns      = 11.111
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.0]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# MAC stream
[[timing.port]]
name      = "tx_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# PTP time
[[timing.port]]
name      = "ptp_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 5.8]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# AXI4 read master
[[timing.port]]
name      = "axi_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 15

# Status stream
[[timing.port]]
name      = "sts_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 15

# Scan
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

[[goal]]
figure = "bench_line_rate_mbps"
min    = 2500

[[goal]]
figure = "bench_max_release_cycles"
max    = 6

[[goal]]
figure = "release_cycles_spread"
value  = "bench_max_release_cycles - bench_min_release_cycles"
max    = 0

# Outline at the 46% starting utilization, frozen with the RTL
# (bounding box of the L, 2,973.44 x 2,382.72 um)
[[goal]]
figure = "die_area_um2"
max    = 7085000

# Workload power at the typical corner, from release 1.1 on; release 1.0
# gave 116.5 mW with no register clock-gated
[[goal]]
figure = "power_mw"
max    = 85
