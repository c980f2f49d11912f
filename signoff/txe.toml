# ------------------------------------------------------------------
# txe.toml : sign-off configuration of the txe block
# ------------------------------------------------------------------

include = ["signoff/txe.limits.toml", "signoff/txe.sources.toml"]
design  = "design.json"

# The layout stage whose DEF is judged; -D stage=3_place judges the
# placed design while the routed one is not yet built
[vars]
stage = "6_final"

[files]
synth = "build/synth/txe.v"
def   = "build/flow/results/sky130hd/txe/base/$stage.def"
gds   = "build/flow/results/sky130hd/txe/base/txe.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Quiet models of the macros, equal to the kit's at the pins (the kit's
# print every access). The layout's copies of the LEFs give every input
# pin a gate area, which the kit's lack, so that antenna rules reach them.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ------------------------------------------------------------------
# Structure and crossings
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_arid"]
reason = "one read ID keeps read data in request order"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts are at most 16 beats, so the upper four length bits are zero"

[[allow]]
what   = "unread_input"
names  = ["axi_rresp[0]"]
reason = "EXOKAY is taken as OKAY, so bit 1 alone tells an error response"

[[allow]]
what   = "latch"
names  = ["u_occ_*.u_func_latch.u_cell", "u_occ_*.u_scan_latch.u_cell"]
reason = "each clock controller gates its two branches with an enable latch, open while the branch's clock is low, ahead of a NAND2; the latch is the gate's own and drives only that NAND"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and test_mode is left free because the RTL has its function"

# Crossings between clk_tx and clk_sys
[[crossing]]
scheme = "synchroniser"
from   = ["u_*_fifo.wr_gray", "u_*_fifo.rd_gray", "u_*_fifo.wr_request", "u_*_fifo.wr_acknowledge", "u_*_fifo.rd_request", "u_*_fifo.rd_acknowledge"]
reason = "FIFO Gray pointers and flush handshake bits, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_req_fifo.storage", "u_data_fifo.storage", "u_sts_fifo.storage"]
reason = "a FIFO entry is read only below the synchronized write pointer, and is not written again until the synchronized read pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_desc.tx_alive", "u_fetch.sys_alive"]
reason = "the reset state of each domain, its assertion and its release, reaches the other domain through a two-flop synchronizer"

# Clock controller handshakes between scan_clk and each functional clock
[[crossing]]
scheme = "synchroniser"
from   = ["u_occ_*.func_released", "u_occ_*.scan_select", "u_occ_*.trigger_toggle", "u_occ_*.shift_history"]
reason = "select, trigger and release levels of each clock controller, each into a two-flop synchronizer of the other clock"

# Resets and test pins
[[crossing]]
scheme = "reset"
from   = ["rst_tx_n", "rst_sys_n"]
modes  = ["func"]
reason = "each reset port asserts only the registers of its own domain and is released through that domain's two-flop reset synchronizer. The full reset formed from both asserts in a domain only while that domain's own port is low as well, and is released through a two-flop reset synchronizer of its own"

[[crossing]]
scheme = "other"
from   = ["rst_tx_n", "rst_sys_n"]
modes  = ["shift", "capture"]
reason = "test mode passes the reset ports straight to the registers, and the tester changes them only while every clock is stopped"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test_mode is held through a whole test, and scan_en changes only between shift and capture, where each mode's constraints hold it or time it on scan_clk"

# ------------------------------------------------------------------
# Ports beyond the specification's budgets
# ------------------------------------------------------------------

# Clock, reset and test inputs are driven like every other port
[[timing.port]]
name   = "clk_*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "rst_*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "scan_clk"
driver = "sky130_fd_sc_hd__buf_4"

# In shift the functional ports are timed against scan_clk like the scan ports
[[timing.port]]
name      = "tx_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "ptp_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 15

[[timing.port]]
name      = "sts_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 15

# The kit's SRAM views limit address and mask slew to 0.04 ns, which no
# cell of the kit meets; the constraints hold these pins to their own limit
[[timing.macro_pin]]
name   = ["u_*_ram*.u_macro/addr0", "u_*_ram*.u_macro/wmask0", "u_*_ram*.u_macro/addr1"]
reason = "the SRAM views' 0.04 ns slew limit on address and mask pins is met by no kit cell"

# The scan outputs follow the chains' last flops in every mode; outside
# shift the tester ignores them, and the budget completes their constraints
[[timing.port]]
name      = "scan_out*"
modes     = ["func", "capture"]
output_ns = [0.0, 5.1]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The chip's supply meets the block at the west and south edges only.
# The feed points are written from the routed layout's supply pins, and
# the run compares them with those of the layout just built.
[[rebuilt]]
committed = "signoff/txe.sources.toml"
built     = "build/signoff_views/txe.sources.toml"

# ------------------------------------------------------------------
# Registers clocked apart
# ------------------------------------------------------------------

# Each clock controller samples scan_en on scan_clk ahead of its own
# gates, where the tree has not yet begun, so these registers see
# scan_clk about 3 ns before the registers behind the trees
[[timing.offset]]
name   = ["u_occ_*.shift_history*", "u_occ_*.trigger_toggle*"]
reason = "the clock controllers sample scan_en on scan_clk ahead of their own gates, before the trees"

# Each clock controller's gate latches hold the branch enables on the
# raw clock at the gate, where the tree has not yet begun
[[timing.offset]]
name   = ["u_occ_*.u_func_latch.u_cell", "u_occ_*.u_scan_latch.u_cell"]
reason = "the clock controllers' gate latches are clocked at the gates, ahead of the trees, like an integrated clock gate's latch"
