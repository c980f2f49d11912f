# ----------------------------------------------------------------
# config.mk : layout flow settings of the txe block
# ----------------------------------------------------------------

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_BUILD = $(PROJECT_ROOT)/build

export DESIGN_NAME     = txe
export DESIGN_NICKNAME = txe
export PLATFORM        = sky130hd

# Placement, trees and routing repeat exactly only at one thread count,
# and the layouts of the paged frame buffer were judged at five
export NUM_CORES       = 5

# ================================================================
# Inputs
# ================================================================

export SYNTH_NETLIST_FILES = $(PROJECT_BUILD)/synth/txe.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/func.sdc
export MODE_SDC_FILES      = $(addprefix $(PROJECT_ROOT)/constraints/,func.sdc shift.sdc capture.sdc)

# Run-time copies of the SRAM views: LEF with a gate area on each input,
# Liberty without the 0.04 ns slew limit on address and mask pins
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PROJECT_BUILD)/flow/views/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PROJECT_BUILD)/lib/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# ================================================================
# Corners
# ================================================================

# Repair sees setup at the slow corner and hold at the fast one in one
# session. The SRAMs have a typical view only, which both corners use.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ================================================================
# Floorplan
# ================================================================

# The outline is frozen. The footprint and the macro placement on it are
# written by flow/floorplan.py.
-include $(PROJECT_BUILD)/floorplan/floorplan.mk

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

export PDN_TCL          = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export PRE_PDN_TCL      = $(PROJECT_ROOT)/flow/pre_pdn.tcl
export POST_PDN_TCL     = $(PROJECT_ROOT)/flow/post_pdn.tcl

# ================================================================
# Placement
# ================================================================

# Taps, the clock trees and repair add density after placement, and
# signals have only met1 to met4, so placement leaves room for both.
export PLACE_DENSITY = 0.55

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# Global placement makes room for wires wherever the trial routes ask for
# more than 80% of a gcell edge's tracks, not only where they ask for all
# of them. At full demand, five edges in the densest logic, at the notch
# floor and at the gate lists' corner nearest C stayed one track over.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(PROJECT_ROOT)/flow/clock_root.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/post_global_place.tcl
export PRE_RESIZE_TCL                = $(PROJECT_ROOT)/flow/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL          = $(PROJECT_ROOT)/flow/tie_padding.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_ROOT)/flow/post_detail_place.tcl

# ================================================================
# Clock trees and repair
# ================================================================

# The scan_clk trunk and branch are placed by script before the trees.
# The branch is matched to the trunk on the global routes, and the ECO
# stage trims the match on the routed layout. The tree
# builder works only on the functional clocks behind the controllers.
export PRE_CTS_TCL  = $(PROJECT_ROOT)/flow/clock_trunk.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export MODE_SDC     = $(PROJECT_ROOT)/constraints/func.sdc

# Skew is bounded well inside the specification's 0.6 ns, because the
# builder otherwise spends skew on timing. Strong inverters kept the
# clk_tx tree of release 1.0 to about 2.3 ns at the slow corner, against
# 3.1 ns with buffers alone, and the leaves' slew stays under 0.3 ns.
# With the bank gate copies as sinks, clusters of 64 gave 0.08 ns less
# shift insertion than clusters of 40, and a list without clkinv_8 gave
# 0.24 ns more.
CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8
export CTS_ARGS = -buf_list {$(CTS_BUFFERS)} -max_skew 0.25 -max_sink_slew 0.3 -sink_clustering_size 64

# Repair follows the tree, after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1

# Repair times estimated wires, sign-off extracted ones, so hold at the
# fast corner is padded beyond the constraints' own 50 ps.
export HOLD_SLACK_MARGIN = 0.15

# ================================================================
# Routing
# ================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_global_route.tcl

# ================================================================
# ECO
# ================================================================

# The ECO stage times the routed layout on sign-off's own extraction,
# so hold repair there needs only a small margin
export ECO_HOLD_MARGIN = 0.02

# ================================================================
# Finishing
# ================================================================

export USE_FILL = 1

# Run-time copy of the platform's layer map, with the metal fill layers.
# The platform sets its own, so the Makefile passes this one to the flow
# on the command line.
export KLAYOUT_TECH_FILE = $(PROJECT_BUILD)/flow/views/sky130hd.lyt

# The final report's own drop analysis, at the typical supply
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
