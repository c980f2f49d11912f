# ----------------------------------------------------------------
# Makefile : synthesis and layout of the txe block
# ----------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

include tools/synth.mk
include tools/flow.mk
include flow/config.mk

export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

FLOW_WORK := $(PROJECT_BUILD)/flow
RESULTS   := $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
REPORTS   := $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAMPS    := $(FLOW_WORK)/stamps
SDF_DIR   := $(PROJECT_BUILD)/sdf

# Simulations of the netlists
-include tools/sim.mk
-include tools/scan.mk

.PHONY: floorplan global_place place cts route eco final picture picture_final check equiv_place equiv_final early ci signoff handoff bench_queues bench_misses

# ================================================================
# SRAM views
# ================================================================

# The Liberty copies are made with synthesis' own; the LEF copies give
# input pins a gate area, so that antenna repair protects them
$(PROJECT_BUILD)/flow/views/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

SRAM_FILES := $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)

# The platform's layer map has no entry for metal fill, so the GDS merge
# drops it. The run-time copy puts each metal's fill on the kit's fill
# layer.
FILL_LAYERS := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'

$(KLAYOUT_TECH_FILE): $(FLOW_HOME)/platforms/$(PLATFORM)/$(PLATFORM).lyt
	mkdir -p $(@D)
	sed "/'met1.drawing : 68\/20'/s|')</layer-map>|';$(FILL_LAYERS))</layer-map>|" $< > $@
	grep -q "met5.FILL : 59/28" $@

# ================================================================
# Flow entry
# ================================================================

# The flow starts from the synthesized netlist. Every file that a stage
# sum below covers is passed to the flow with -o, so that the flow never
# redoes a stage for a file's date, only for a sum that changed.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) KLAYOUT_TECH_FILE=$(KLAYOUT_TECH_FILE) \
  $(addprefix -o ,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(abspath $(sort $(SUMMED_FILES))))

$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST_FILES)
	mkdir -p $(@D)
	cp $< $@

# Sourced rather than copied, so the mode file finds the files it sources
$(RESULTS)/1_2_yosys.sdc: flow/config.mk
	mkdir -p $(@D)
	echo "source $(SDC_FILE)" > $@

# Footprint and macro placement on the frozen outline, and the
# utilization of the netlist
FLOORPLAN       := $(PROJECT_BUILD)/floorplan
FLOORPLAN_FILES := $(addprefix $(FLOORPLAN)/,floorplan.json floorplan.mk footprint.tcl macros.tcl)

$(FLOORPLAN)/floorplan.json: flow/floorplan.py $(SYNTH_NETLIST_FILES)
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST_FILES) --out $(FLOORPLAN)

FLOW_INPUTS := $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(SRAM_FILES) $(FLOORPLAN)/floorplan.json \
               $(KLAYOUT_TECH_FILE)

# ================================================================
# Stage restarts
# ================================================================

# Each stage has a sum of its inputs' content, which is written only when
# it differs. A new sum removes the stage's database, and the flow then
# redoes that stage and those after it. Dates play no part, so a fresh
# checkout or a touched file redoes nothing.
define restart
$(STAMPS)/$(1).sum: FORCE | $(FLOW_INPUTS)
	mkdir -p $$(@D)
	sha256sum $(2) < /dev/null | cut -c 1-64 > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; rm -f $(RESULTS)/$(1).odb; fi
STAGE_SUMS   += $(STAMPS)/$(1).sum
SUMMED_FILES += $(2)
endef

.PHONY: FORCE

$(eval $(call restart,1_synth,$(SYNTH_NETLIST_FILES) $(wildcard constraints/*.sdc) flow/config.mk $(SRAM_FILES)))
$(eval $(call restart,2_1_floorplan,flow/config.mk tools/flow.mk $(FLOORPLAN_FILES) flow/passage.tcl))
$(eval $(call restart,2_3_floorplan_tapcell,$(POST_TAPCELL_TCL)))
$(eval $(call restart,2_4_floorplan_pdn,$(PDN_TCL) $(PRE_PDN_TCL) $(POST_PDN_TCL) flow/checks.tcl))
$(eval $(call restart,3_1_place_gp_skip_io,$(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL) flow/hub_density.tcl))
$(eval $(call restart,3_3_place_gp,$(POST_GLOBAL_PLACE_TCL) flow/checks.tcl))
$(eval $(call restart,3_4_place_resized,$(PRE_RESIZE_TCL) flow/clock_reach.tcl))
$(eval $(call restart,3_5_place_dp,$(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) flow/checks.tcl))
$(eval $(call restart,4_1_cts,$(PRE_CTS_TCL) $(POST_CTS_TCL) flow/test_modes.tcl flow/gate_clones.tcl \
  flow/last_stage.tcl))
$(eval $(call restart,5_1_grt,$(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) flow/clock_match.tcl flow/clock_branch.tcl \
  flow/tie_padding.tcl))
$(eval $(call restart,5_4_eco,flow/eco.tcl flow/eco_trim.tcl flow/eco_extract.tcl flow/eco_slew.tcl flow/eco_leaves.tcl flow/clock_branch.tcl))

# ================================================================
# Stages
# ================================================================

# Every stage leaves a database and a DEF, which the open tools read
$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit \
	  $(FLOW_HOME)/scripts/write_def.tcl

# The netlist at global placement is the one that CI proves equal to the RTL
$(RESULTS)/%.v: $(RESULTS)/%.odb flow/write_netlist.tcl
	ODB_FILE=$< VERILOG_FILE=$@ TAP_CELL_NAME=sky130_fd_sc_hd__tapvpwrvgnd_1 \
	  $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit flow/write_netlist.tcl

floorplan: $(FLOW_INPUTS) $(STAGE_SUMS)
	$(ORFS) floorplan
	$(MAKE) --no-print-directory $(RESULTS)/2_floorplan.def

global_place: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory $(RESULTS)/3_1_place_gp_skip_io.def $(RESULTS)/3_3_place_gp.def \
	  $(RESULTS)/3_3_place_gp.v

place: global_place
	$(ORFS) place
	$(MAKE) --no-print-directory $(RESULTS)/3_4_place_resized.def $(RESULTS)/3_place.def \
	  $(REPORTS)/3_place_congestion.rpt $(REPORTS)/3_place_timing.rpt

# Clock trees, routing and the finished layout with its GDS
cts: place
	$(ORFS) cts
	$(MAKE) --no-print-directory $(RESULTS)/4_cts.def

route: cts
	$(ORFS) route
	$(MAKE) --no-print-directory $(RESULTS)/5_3_fillcell.def

# The ECO stage's database replaces the routed one as the input of the
# finishing stages
eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_4_eco.odb
	$(MAKE) --no-print-directory $(RESULTS)/5_route.def

final: eco
	$(ORFS) finish
	$(MAKE) --no-print-directory $(RESULTS)/txe.gds

# The hand-off GDS has its pins drawn in metal too, so that the chip's
# wires reach them
$(RESULTS)/txe.gds: $(RESULTS)/6_final.gds scripts/gds_pins.py
	$(PYTHON_EXE) scripts/gds_pins.py --gds $< --top $(DESIGN_NAME) --out $@

# Feed points of the supplies, for the sign-off's drop analysis
$(PROJECT_BUILD)/signoff_views/txe.sources.toml: $(RESULTS)/6_final.def scripts/power_sources.py
	mkdir -p $(@D)
	python3 scripts/power_sources.py --def $< --out $@

# ================================================================
# ECO stage
# ================================================================

# Sign-off extracts each corner in openroad with the kit's rules, so the
# ECO stage extracts the routed layout the same way and times it on
# those parasitics: maximum RC at the slow corner, minimum at the fast.
ECO_WORK      := $(FLOW_WORK)/eco
ECO_RULES     := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ECO_CUT_LEF   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
ECO_LEF_FILES := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                 $(ADDITIONAL_LEFS)

# eco_extract RULES SPEF: one corner's extraction of the routed DEF
define eco_extract
DEF_FILE=$(RESULTS)/5_3_fillcell.def LEF_FILES="$(ECO_LEF_FILES)" RULES_FILE=$(ECO_RULES).$(1).calibre \
	  CUT_LEF=$(ECO_CUT_LEF) SPEF_FILE=$(2) openroad -no_init -threads 1 -exit flow/eco_extract.tcl \
	  > $(2:.spef=.log) 2>&1 || { tail -n 20 $(2:.spef=.log); exit 1; }
endef

$(ECO_WORK)/ss_100C_1v60.spef $(ECO_WORK)/ff_n40C_1v95.spef $(ECO_WORK)/tt_025C_1v80.spef &: \
    $(RESULTS)/5_3_fillcell.def $(STAMPS)/5_4_eco.sum
	mkdir -p $(ECO_WORK)
	$(call eco_extract,max,$(ECO_WORK)/ss_100C_1v60.spef) & slow=$$!; \
	  $(call eco_extract,nom,$(ECO_WORK)/tt_025C_1v80.spef) & typical=$$!; \
	  $(call eco_extract,min,$(ECO_WORK)/ff_n40C_1v95.spef); \
	  wait $$slow && wait $$typical

# Drivers over the constraints' slew limit at the slow corner
$(ECO_WORK)/slew_drivers.txt: $(RESULTS)/5_3_fillcell.def $(ECO_WORK)/ss_100C_1v60.spef
	DEF_FILE=$< LEF_FILES="$(ECO_LEF_FILES)" LIB_FILES="$(SLOW_LIB_FILES)" SDC_FILE=$(PROJECT_ROOT)/constraints/func.sdc \
	  SPEF_FILE=$(ECO_WORK)/ss_100C_1v60.spef OUT_FILE=$@ openroad -no_init -threads 1 -exit flow/eco_slew.tcl \
	  > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }
	grep -h 'FLW-098[678]' $(@:.txt=.log) || true

# Clock leaf nets with a register clock edge over 140 ps at the typical
# corner, 10 ps inside sign-off's 150 ps for the nets that routing changes
$(ECO_WORK)/clock_leaves.txt: $(RESULTS)/5_3_fillcell.def $(ECO_WORK)/tt_025C_1v80.spef
	DEF_FILE=$< LEF_FILES="$(ECO_LEF_FILES)" LIB_FILES="$(call corner_libs,tt_025C_1v80)" \
	  SDC_FILE=$(PROJECT_ROOT)/constraints/func.sdc SPEF_FILE=$(ECO_WORK)/tt_025C_1v80.spef LEAF_LIMIT=0.140 \
	  OUT_FILE=$@ openroad -no_init -threads 1 -exit flow/eco_leaves.tcl \
	  > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }
	grep -h 'FLW-099[123]' $(@:.txt=.log)

# Nets over an antenna ratio in OpenROAD's check, which sign-off runs
$(ECO_WORK)/antenna_nets.txt: $(RESULTS)/5_3_fillcell.def flow/eco_antennas.tcl
	DEF_FILE=$< LEF_FILES="$(ECO_LEF_FILES)" OUT_FILE=$@ openroad -no_init -threads 1 -exit flow/eco_antennas.tcl \
	  > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }
	grep -h 'FLW-095[67]' $(@:.txt=.log)

# Branch trim, repair of what misses and routing of what changed
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(ECO_WORK)/ss_100C_1v60.spef $(ECO_WORK)/ff_n40C_1v95.spef \
                        $(ECO_WORK)/slew_drivers.txt $(ECO_WORK)/clock_leaves.txt $(ECO_WORK)/antenna_nets.txt
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$< ECO_OUTPUT=$@ SPEF_SLOW=$(ECO_WORK)/ss_100C_1v60.spef SPEF_FAST=$(ECO_WORK)/ff_n40C_1v95.spef \
	  SLEW_DRIVERS=$(ECO_WORK)/slew_drivers.txt CLOCK_LEAVES=$(ECO_WORK)/clock_leaves.txt \
	  ANTENNA_NETS=$(ECO_WORK)/antenna_nets.txt
	test -f $@
	cp $@ $(RESULTS)/5_route.odb

# ================================================================
# Hand-off views
# ================================================================

# GDS, the L abstract, the netlist, and the parasitics, constraints and
# timing views of every mode and corner, all from the routed database
HANDOFF       := $(PROJECT_BUILD)/handoff
HANDOFF_WORK  := $(PROJECT_BUILD)/handoff_work
HANDOFF_MODES := $(basename $(notdir $(MODE_SDC_FILES)))
VIEW_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

KIT            := $(PDK_ROOT)/sky130A
KIT_TECH_LEF   := $(KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
PLATFORM_LEFS  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM_KIT_LIBS  := $(foreach macro,$(SRAM_MACROS),$(KIT)/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
corner_libs     = $(CELL_LIBS)/sky130_fd_sc_hd__$(1).lib $(SRAM_KIT_LIBS)

# Sign-off's extraction rules: maximum RC at the slow corner, minimum at
# the fast one
RC_RULES_ss_100C_1v60 := $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_tt_025C_1v80 := $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 := $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

HANDOFF_LIBS  := $(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(HANDOFF)/txe_$(mode)_%.lib))
HANDOFF_TECH  := $(HANDOFF)/sky130_fd_sc_hd_overlap.tlef
HANDOFF_VIEWS := $(HANDOFF)/txe.gds $(HANDOFF)/txe.lef $(HANDOFF_TECH) $(HANDOFF)/txe.v \
                 $(VIEW_CORNERS:%=$(HANDOFF)/txe_%.spef) $(HANDOFF_MODES:%=$(HANDOFF)/txe_%.sdc) $(HANDOFF_LIBS)

# run_logged LOG COMMAND...: the command's output into LOG, and its tail
# on a failure
run_logged = { $(2) > $(1) 2>&1; } || { tail -n 20 $(1); exit 1; }

.PHONY: handoff handoff_check handoff_check_bad

handoff: final
	$(MAKE) --no-print-directory -j $(NUM_CORES) $(HANDOFF_VIEWS)
	ls -l $(HANDOFF)

$(HANDOFF)/txe.gds: $(RESULTS)/txe.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/txe.v: $(RESULTS)/6_final_logic.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/txe.lef: $(RESULTS)/6_final.def $(FLOORPLAN)/floorplan.json scripts/abstract_lef.py
	mkdir -p $(@D)
	python3 scripts/abstract_lef.py --def $< --floorplan $(FLOORPLAN)/floorplan.json \
	  --tech-lef $(word 1,$(PLATFORM_LEFS)) --cell-lefs $(word 2,$(PLATFORM_LEFS)) $(ADDITIONAL_LEFS) --out $@

# The abstract gives its L outline on the OVERLAP layer, which the kit's
# technology LEF lacks. Without that layer OpenROAD drops the abstract's
# whole OBS section with only a warning, so the chip reads this copy.
$(HANDOFF_TECH): $(word 1,$(PLATFORM_LEFS))
	mkdir -p $(@D)
	sed '0,/^VIA /s//LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\nVIA /' $< > $@
	grep -q '^LAYER OVERLAP' $@

# The router's database does not open in OpenROAD, so the views that
# must match sign-off's timing start from the DEF, as sign-off does
$(HANDOFF_WORK)/txe.odb: $(RESULTS)/6_final.def flow/read_layout.tcl
	mkdir -p $(@D)
	$(call run_logged,$(HANDOFF_WORK)/read_layout.log,TECH_LEF=$(word 1,$(PLATFORM_LEFS)) \
	  LEF_FILES="$(word 2,$(PLATFORM_LEFS)) $(ADDITIONAL_LEFS)" DEF_FILE=$< ODB_FILE=$@ \
	  openroad -no_splash -no_init -threads 1 -exit flow/read_layout.tcl)

# Extraction runs in OpenROAD, as sign-off's does. The router's own
# extractor gave 0.45 ns less setup slack on the same layout.
$(HANDOFF)/txe_%.spef: $(HANDOFF_WORK)/txe.odb flow/extract_corner.tcl
	mkdir -p $(@D)
	$(call run_logged,$(HANDOFF_WORK)/extract_$*.log,ODB_FILE=$< KIT_TECH_LEF=$(KIT_TECH_LEF) CORNER=$* \
	  RULES_FILE=$(RC_RULES_$*) SPEF_FILE=$@ openroad -no_splash -no_init -threads 1 -exit flow/extract_corner.tcl)

# The timing views take the input port wires of each corner's parasitics
# with their resistance shorted
$(HANDOFF_WORK)/ports_%.spef: $(HANDOFF)/txe_%.spef scripts/port_wires_spef.py
	mkdir -p $(@D)
	python3 scripts/port_wires_spef.py --spef $< --out $@

# The constraints of a mode join the resolved sets of every corner
define handoff_mode_rules
$(HANDOFF)/txe_$(1).sdc: scripts/handoff_sdc.py $(VIEW_CORNERS:%=$(HANDOFF_WORK)/$(1)_%.raw.sdc)
	python3 scripts/handoff_sdc.py --mode $(1) --work $(HANDOFF_WORK) --out $$@ \
	  --boundary-out $(HANDOFF_WORK)/$(1)_boundary.sdc
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(mode))))

# handoff_rules MODE CORNER: the resolved constraints, the timing view
# and the read-back of one mode at one corner, each in a session of
# its own
define handoff_rules
$(HANDOFF_WORK)/$(1)_$(2).raw.sdc: $(HANDOFF_WORK)/txe.odb $(HANDOFF)/txe_$(2).spef flow/handoff_constraints.tcl \
                                    $(wildcard constraints/*.sdc)
	$$(call run_logged,$(HANDOFF_WORK)/constraints_$(1)_$(2).log,ODB_FILE=$(HANDOFF_WORK)/txe.odb \
	  LIB_FILES="$(call corner_libs,$(2))" SPEF_FILE=$(HANDOFF)/txe_$(2).spef \
	  MODE_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc SDC_FILE=$$@ ARRIVAL_FILE=$(HANDOFF_WORK)/$(1)_$(2).arrivals \
	  openroad -no_splash -no_init -threads 1 -exit flow/handoff_constraints.tcl)

$(HANDOFF)/txe_$(1)_$(2).lib: $(RESULTS)/6_final.odb $(HANDOFF)/txe_$(2).spef $(HANDOFF_WORK)/ports_$(2).spef \
                               $(HANDOFF)/txe_$(1).sdc flow/write_views.tcl
	$$(call run_logged,$(HANDOFF_WORK)/view_$(1)_$(2).log,ODB_FILE=$(RESULTS)/6_final.odb \
	  LIB_FILES="$(call corner_libs,$(2))" SPEF_FILE=$(HANDOFF)/txe_$(2).spef \
	  PORT_SPEF_FILE=$(HANDOFF_WORK)/ports_$(2).spef SDC_FILE=$(HANDOFF)/txe_$(1).sdc \
	  MODE=$(1) CORNER=$(2) VIEW_FILE=$$@ $(OPENROAD_EXE) -no_init -threads 1 -exit flow/write_views.tcl)

$(HANDOFF_WORK)/check_$(1)_$(2).txt: $(HANDOFF)/txe.v $(HANDOFF)/txe_$(2).spef $(HANDOFF)/txe_$(1).sdc \
                                     flow/handoff_check.tcl
	$$(call run_logged,$(HANDOFF_WORK)/check_$(1)_$(2).log,NETLIST_FILE=$(HANDOFF)/txe.v \
	  LIB_FILES="$(call corner_libs,$(2))" SPEF_FILE=$(HANDOFF)/txe_$(2).spef SDC_FILE=$(HANDOFF)/txe_$(1).sdc \
	  CORNER=$(2) RESULT_FILE=$$@ sta -no_splash -no_init -exit flow/handoff_check.tcl)

$(HANDOFF_WORK)/view_$(1)_$(2).txt: $(HANDOFF)/txe_$(1)_$(2).lib $(HANDOFF_WORK)/txe_view.v $(HANDOFF)/txe_$(1).sdc \
                                    flow/handoff_view_check.tcl
	$$(call run_logged,$(HANDOFF_WORK)/view_check_$(1)_$(2).log,CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$(2).lib \
	  VIEW_FILE=$(HANDOFF)/txe_$(1)_$(2).lib WRAPPER_FILE=$(HANDOFF_WORK)/txe_view.v \
	  SDC_FILE=$(HANDOFF_WORK)/$(1)_boundary.sdc CORNER=$(2) RESULT_FILE=$$@ \
	  sta -no_splash -no_init -exit flow/handoff_view_check.tcl)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_rules,$(mode),$(corner)))))

# Worst setup and hold at the bank clock gates' enables, func and capture
# at the slow and fast corners, from the hand-off views
GATE_CHECKS := $(foreach mode,func capture,$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(HANDOFF_WORK)/gates_$(mode)_$(corner).txt))

define gate_check_rules
$(HANDOFF_WORK)/gates_$(1)_$(2).txt: $(HANDOFF)/txe.v $(HANDOFF)/txe_$(2).spef $(HANDOFF)/txe_$(1).sdc flow/gate_checks.tcl
	$$(call run_logged,$(HANDOFF_WORK)/gates_$(1)_$(2).log,NETLIST_FILE=$(HANDOFF)/txe.v \
	  LIB_FILES="$(call corner_libs,$(2))" SPEF_FILE=$(HANDOFF)/txe_$(2).spef SDC_FILE=$(HANDOFF)/txe_$(1).sdc \
	  MODE=$(1) CORNER=$(2) RESULT_FILE=$$@ sta -no_splash -no_init -exit flow/gate_checks.tcl)
endef

$(foreach mode,func capture,$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(eval $(call gate_check_rules,$(mode),$(corner)))))

.PHONY: gate_checks
gate_checks: handoff
	$(MAKE) --no-print-directory -j $(NUM_CORES) $(GATE_CHECKS)
	cat $(GATE_CHECKS) | tee $(HANDOFF_WORK)/gate_checks.txt

# Bad case: func at the slow corner with 13 ns of setup uncertainty on
# clk_tx, so that every gate enable misses; the session must fail
.PHONY: gate_checks_bad
gate_checks_bad: handoff
	if NETLIST_FILE=$(HANDOFF)/txe.v LIB_FILES="$(call corner_libs,ss_100C_1v60)" \
	     SPEF_FILE=$(HANDOFF)/txe_ss_100C_1v60.spef SDC_FILE=$(HANDOFF)/txe_func.sdc \
	     EXTRA_SDC=tests/cases/gate_checks_bad/uncertainty.sdc MODE=func CORNER=ss_100C_1v60 \
	     RESULT_FILE=$(HANDOFF_WORK)/gates_bad.txt sta -no_splash -no_init -exit flow/gate_checks.tcl \
	     > $(HANDOFF_WORK)/gates_bad.log 2>&1; then \
	  echo "gate_checks_bad: the session passed"; exit 1; fi
	grep -q 'a gate enable is untimed or misses' $(HANDOFF_WORK)/gates_bad.log
	cat $(HANDOFF_WORK)/gates_bad.txt

# ================================================================
# Hand-off read-back
# ================================================================

# A fresh session reads the hand-off as integration would, and its worst
# slack of each mode and corner must match sign-off's to within the
# tolerance. HANDOFF_REFERENCE is the report of a sign-off run of the
# same layout.
HANDOFF_REFERENCE      ?= $(PROJECT_BUILD)/signoff/txe/report.json
HANDOFF_CHECKS         := $(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(HANDOFF_WORK)/check_$(mode)_%.txt)) \
                          $(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(HANDOFF_WORK)/view_$(mode)_%.txt))
HANDOFF_TOLERANCE      := 0.005
HANDOFF_VIEW_TOLERANCE := 0.010

# The timing views are timed in a top that holds one instance of the block
$(HANDOFF_WORK)/txe_view.v: $(HANDOFF)/txe.v scripts/view_wrapper.py
	python3 scripts/view_wrapper.py --netlist $< --out $@

handoff_check: handoff
	$(MAKE) --no-print-directory -j $(NUM_CORES) $(HANDOFF_CHECKS)
	python3 scripts/handoff_check.py --work $(HANDOFF_WORK) --reference $(HANDOFF_REFERENCE) \
	  --tolerance $(HANDOFF_TOLERANCE) --view-tolerance $(HANDOFF_VIEW_TOLERANCE) | tee $(HANDOFF_WORK)/handoff_check.txt
	$(call run_logged,$(HANDOFF_WORK)/views_check.log,TECH_LEF=$(HANDOFF_TECH) LEF_FILE=$(HANDOFF)/txe.lef \
	  LIB_VIEWS="$(HANDOFF_LIBS)" FLOORPLAN_FILE=$(FLOORPLAN)/floorplan.json \
	  openroad -no_splash -no_init -threads 1 -exit flow/handoff_views_check.tcl)
	tail -n 3 $(HANDOFF_WORK)/views_check.log

# Every bad case must fail as a fault does (exit 1), not as an input that
# cannot be read: constraints that name a missing port, constraints that
# leave a global variable behind, the fast corner's timing view timed at
# the slow corner, and the abstract read with the kit's technology LEF,
# which has no OVERLAP layer
HANDOFF_BAD       := $(PROJECT_BUILD)/handoff_bad
HANDOFF_BAD_CASES := missing_port global_variable

handoff_check_bad: handoff $(HANDOFF_WORK)/check_func_ss_100C_1v60.txt $(HANDOFF_WORK)/txe_view.v
	rm -rf $(HANDOFF_BAD)
	for case in $(HANDOFF_BAD_CASES); do \
	  mkdir -p $(HANDOFF_BAD)/$$case; \
	  { NETLIST_FILE=$(HANDOFF)/txe.v LIB_FILES="$(call corner_libs,ss_100C_1v60)" \
	    SPEF_FILE=$(HANDOFF)/txe_ss_100C_1v60.spef SDC_FILE=$(HANDOFF)/txe_func.sdc CORNER=ss_100C_1v60 \
	    EXTRA_SDC=tests/cases/handoff_bad/$$case.sdc RESULT_FILE=$(HANDOFF_BAD)/$$case/check_func_ss_100C_1v60.txt \
	    sta -no_splash -no_init -exit flow/handoff_check.tcl > $(HANDOFF_BAD)/$$case/check_func_ss_100C_1v60.log 2>&1; }; \
	  status=0; python3 scripts/handoff_check.py --work $(HANDOFF_BAD)/$$case --reference $(HANDOFF_REFERENCE) \
	    --tolerance $(HANDOFF_TOLERANCE) --cases func:ss_100C_1v60 > $(HANDOFF_BAD)/$$case/handoff_check.txt 2>&1 \
	    || status=$$?; \
	  tail -n 2 $(HANDOFF_BAD)/$$case/handoff_check.txt; \
	  test $$status -eq 1 || { echo "hand-off bad case $$case: exit $$status, expected 1"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_BAD)/wrong_view
	cp $(HANDOFF_WORK)/check_func_ss_100C_1v60.txt $(HANDOFF_WORK)/check_func_ss_100C_1v60.log $(HANDOFF_BAD)/wrong_view/
	$(call run_logged,$(HANDOFF_BAD)/wrong_view/view_check.log,CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  VIEW_FILE=$(HANDOFF)/txe_func_ff_n40C_1v95.lib WRAPPER_FILE=$(HANDOFF_WORK)/txe_view.v \
	  SDC_FILE=$(HANDOFF_WORK)/func_boundary.sdc CORNER=ss_100C_1v60 \
	  RESULT_FILE=$(HANDOFF_BAD)/wrong_view/view_func_ss_100C_1v60.txt \
	  sta -no_splash -no_init -exit flow/handoff_view_check.tcl)
	status=0; python3 scripts/handoff_check.py --work $(HANDOFF_BAD)/wrong_view --reference $(HANDOFF_REFERENCE) \
	  --tolerance $(HANDOFF_TOLERANCE) --view-tolerance $(HANDOFF_VIEW_TOLERANCE) --cases func:ss_100C_1v60 \
	  > $(HANDOFF_BAD)/wrong_view/handoff_check.txt 2>&1 || status=$$?; \
	  tail -n 2 $(HANDOFF_BAD)/wrong_view/handoff_check.txt; \
	  test $$status -eq 1 || { echo "hand-off bad case wrong_view: exit $$status, expected 1"; exit 1; }
	status=0; TECH_LEF=$(word 1,$(PLATFORM_LEFS)) LEF_FILE=$(HANDOFF)/txe.lef LIB_VIEWS="$(HANDOFF_LIBS)" \
	  FLOORPLAN_FILE=$(FLOORPLAN)/floorplan.json openroad -no_splash -no_init -threads 1 -exit \
	  flow/handoff_views_check.tcl > $(HANDOFF_BAD)/views_check.log 2>&1 || status=$$?; \
	  tail -n 2 $(HANDOFF_BAD)/views_check.log; \
	  test $$status -eq 1 || { echo "hand-off bad technology LEF: exit $$status, expected 1"; exit 1; }

# ================================================================
# Clock trees
# ================================================================

CLOCK_TREES    := $(REPORTS)/clock_trees
SIGNOFF_OUT    := $(PROJECT_BUILD)/signoff/txe
CLOCK_TREE_DEF ?= $(RESULTS)/6_final.def
SPEF_SLOW      ?= $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
SPEF_FAST      ?= $(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef

.PHONY: clock_trees clock_trees_bad

# Insertion and skew of every domain in every mode and corner, on the
# parasitics that the sign-off run extracted at each corner
clock_trees:
	python3 scripts/clock_tree_check.py --def $(CLOCK_TREE_DEF) --out $(CLOCK_TREES) --jobs 2 \
	  --spef-slow $(SPEF_SLOW) --spef-fast $(SPEF_FAST)

# The placement has no clock tree, so it must fail on its figures
# (exit 1), not as an input the check cannot read (exit 2)
clock_trees_bad: place
	status=0; python3 scripts/clock_tree_check.py --def $(RESULTS)/3_place.def --modes func --corners slow \
	  --out $(CLOCK_TREES)_bad > $(CLOCK_TREES)_bad.log 2>&1 || status=$$?; \
	  tail -n 1 $(CLOCK_TREES)_bad.log; \
	  test $$status -eq 1 || { echo "clock tree bad case: exit $$status, expected 1"; exit 1; }

# ================================================================
# Delays for simulation
# ================================================================

# Cell and wire delays of the routed layout at each corner, on the
# parasitics that the sign-off run extracted there. A static pattern, so
# that missing parasitics stop the build rather than leave an old file.
SDF_CORNERS           := ss_100C_1v60 ff_n40C_1v95
SDF_SPEF_ss_100C_1v60 ?= $(SPEF_SLOW)
SDF_SPEF_ff_n40C_1v95 ?= $(SPEF_FAST)

.SECONDEXPANSION:
$(SDF_CORNERS:%=$(SDF_DIR)/txe_%.sdf): $(SDF_DIR)/txe_%.sdf: $(RESULTS)/6_final.odb $$(SDF_SPEF_$$*) \
                                      flow/write_sdf.tcl constraints/common.sdc
	mkdir -p $(@D)
	ODB_FILE=$< SPEF_FILE=$(SDF_SPEF_$*) SDC_FILE=$(PROJECT_ROOT)/constraints/common.sdc \
	  LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__$*.lib $(ADDITIONAL_LIBS)" SDF_FILE=$@ \
	  $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit flow/write_sdf.tcl > $(@:.sdf=.log) 2>&1 \
	  || { tail -n 20 $(@:.sdf=.log); exit 1; }
	grep 'FLW-0972' $(@:.sdf=.log)

# ================================================================
# Timing triage
# ================================================================

# Sign-off's worst paths by clock and by unit, as tables for the run
# records. The bad cases must fail (exit 1) on a missing report and on a
# line cut short, and the good case must pass.
TRIAGE_FOLDER ?= $(SIGNOFF_OUT)
TRIAGE_CASES  := $(PROJECT_BUILD)/triage_cases

.PHONY: triage triage_bad

triage:
	python3 scripts/timing_triage.py $(TRIAGE_FOLDER)

triage_bad:
	python3 tests/cases/timing_triage_bad/make_case.py --out $(TRIAGE_CASES)
	python3 scripts/timing_triage.py $(TRIAGE_CASES)/good > $(TRIAGE_CASES)/good.log
	for case in unparsed missing; do \
	  status=0; python3 scripts/timing_triage.py $(TRIAGE_CASES)/$$case > $(TRIAGE_CASES)/$$case.log 2>&1 || status=$$?; \
	  tail -n 1 $(TRIAGE_CASES)/$$case.log; \
	  test $$status -eq 1 || { echo "triage bad case $$case: exit $$status, expected 1"; exit 1; }; \
	done

# ================================================================
# Placed timing and congestion
# ================================================================

# One session per mode, since the modes' constraints differ in kind
MODES := $(basename $(notdir $(MODE_SDC_FILES)))

$(REPORTS)/3_place_timing_%.rpt: $(RESULTS)/3_place.odb $(wildcard constraints/*.sdc) flow/report_timing.tcl
	ODB_FILE=$< MODE=$* MODE_SDC=$(filter %/$*.sdc,$(MODE_SDC_FILES)) SUMMARY_FILE=$@ PATHS_FILE=$(@:.rpt=_paths.rpt) \
	  $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit flow/report_timing.tcl > $(@:.rpt=.log)

$(REPORTS)/3_place_timing.rpt: $(foreach mode,$(MODES),$(REPORTS)/3_place_timing_$(mode).rpt)
	awk 'FNR > 1 || NR == 1' $^ > $@
	cat $@

$(REPORTS)/3_place_congestion.rpt: $(RESULTS)/3_place.odb flow/report_congestion.tcl
	ODB_FILE=$< CONGESTION_FILE=$@ $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit \
	  flow/report_congestion.tcl > $(@:.rpt=.log)
	grep GRT $(@:.rpt=.log)

# ================================================================
# Picture, floorplan check and early sign-off
# ================================================================

# The open tools draw the picture, from the DEF
picture: place $(REPORTS)/3_place.png

picture_final: final $(REPORTS)/6_final.png

$(REPORTS)/%.png: $(RESULTS)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=2000 openroad -no_init -exit \
	  scripts/layout_picture.tcl > $(@:.png=_picture.log)

# The bad case must fail exactly as a fault does (exit 1), not as an
# input the check cannot read (exit 2), so that every run sees it fail
FLOORPLAN_BAD := tests/cases/floorplan_bad

check: place
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --settings flow/config.mk $(FLOORPLAN)/floorplan.mk \
	  --netlist $(SYNTH_NETLIST_FILES) --pending signoff/pending
	status=0; python3 scripts/check_floorplan.py --def $(FLOORPLAN_BAD)/txe.def --settings $(FLOORPLAN_BAD)/settings.mk \
	  --netlist $(FLOORPLAN_BAD)/txe.v > $(REPORTS)/floorplan_bad.log 2>&1 || status=$$?; \
	  tail -n 1 $(REPORTS)/floorplan_bad.log; \
	  test $$status -eq 1 || { echo "bad floorplan case: exit $$status, expected 1"; exit 1; }

# Only a verdict of PARTIAL with no failed item passes
early: place
	signoff run signoff/txe.toml --early $(RESULTS)/3_place.def --out build/signoff_early -j $(NUM_CORES) \
	  | tee $(REPORTS)/early.log
	grep -q '^SIGNOFF PARTIAL' $(REPORTS)/early.log
	! grep -E '^ +fail ' $(REPORTS)/early.log

# ================================================================
# Equivalence and CI
# ================================================================

# The last netlist through global placement, taps left out, against the
# RTL, with scan_en held at 0 and scan_out left out on both sides
equiv_place: global_place
	$(MAKE) --no-print-directory equiv_layout EQ_LAYOUT_NETLIST=$(RESULTS)/3_3_place_gp.v EQ_BUDGET_S=900

# The routed netlist, with its tree, repair and antenna cells
$(RESULTS)/6_final_logic.v: $(RESULTS)/6_final.odb flow/write_netlist.tcl
	ODB_FILE=$< VERILOG_FILE=$@ TAP_CELL_NAME=sky130_fd_sc_hd__tapvpwrvgnd_1 \
	  $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit flow/write_netlist.tcl

# The routed netlist with each clock gate copy folded into its bank gate,
# where the netlist shows that both take the same clock, enable and test
# enable, since the proof matches the synthesized gates one to one
$(RESULTS)/6_final_merged.v: $(RESULTS)/6_final_logic.v scripts/merge_gate_copies.py
	python3 scripts/merge_gate_copies.py $< $@

equiv_final: final
	$(MAKE) --no-print-directory $(RESULTS)/6_final_merged.v
	$(MAKE) --no-print-directory equiv_layout EQ_LAYOUT_NETLIST=$(RESULTS)/6_final_merged.v EQ_BUDGET_S=900

# The folding must keep a good case and refuse a copy whose enable or
# clock differs from its gate's
MERGE_CASES := tests/cases/merge_copies_bad
.PHONY: merge_copies_bad
merge_copies_bad:
	mkdir -p $(PROJECT_BUILD)/merge_copies
	python3 scripts/merge_gate_copies.py $(MERGE_CASES)/good.v $(PROJECT_BUILD)/merge_copies/good.v
	! grep -q '_copy[0-9]*  *(' $(PROJECT_BUILD)/merge_copies/good.v
	python3 scripts/merge_gate_copies.py $(MERGE_CASES)/good_open.v $(PROJECT_BUILD)/merge_copies/good_open.v
	! grep -q '_open_gate[0-9]*  *(' $(PROJECT_BUILD)/merge_copies/good_open.v
	for case in bad_enable bad_clock bad_open; do \
	  if python3 scripts/merge_gate_copies.py $(MERGE_CASES)/$$case.v $(PROJECT_BUILD)/merge_copies/$$case.v \
	       2> $(PROJECT_BUILD)/merge_copies/$$case.err; then \
	    echo "merge_copies_bad: $$case was folded"; exit 1; fi; \
	  grep -q 'comes from' $(PROJECT_BUILD)/merge_copies/$$case.err \
	    || { cat $(PROJECT_BUILD)/merge_copies/$$case.err; exit 1; }; \
	  cat $(PROJECT_BUILD)/merge_copies/$$case.err; \
	done

ci:
	bash scripts/run_ci.sh

# Capture states of the gated bank simulation, written from the routed
# netlist's enable logic and committed, so that make signoff needs no
# solver. Rerun when the RTL or the layout changes the enables.
.PHONY: gate_bank_states
gate_bank_states: $(TIMED_NETLIST) $(GATE_CHAINS)
	python3 scripts/capture_states.py --netlist $(TIMED_NETLIST) --chains $(GATE_CHAINS) \
	  --liberty $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib --out $(GATE_STATES)

# Testbench at another queue count or on another RTL folder, outside
# sign-off: cases and an RTL copy with that NUM_QUEUES go to the build folder
BENCH_QUEUES ?= 8
BENCH_RTL    ?= $(PROJECT_ROOT)/rtl

bench_queues:
	python3 scripts/run_bench.py --rtl $(BENCH_RTL) --queues $(BENCH_QUEUES) --out $(PROJECT_BUILD)/bench_q$(BENCH_QUEUES)

# Sign-off's bench takes at most twelve runs, so the testbench's other
# runs go here, at four and at eight queues. The target fails while any
# of them does.
BENCH_EXTRA := gate_pace gate_step gate_pairs gate_back gate_change gate_behind gate_change_lost gate_mixed \
               gate_computing gate_lost_pace gate_jump_walk gate_step_change gate_step_follow fetch_fault_index fetch_fault_reset \
               reset_pairs reset_tx_positions dispatch_gap dispatch_order dispatch_credit ring_cfg_race next_head

.PHONY: bench_extra

bench_extra:
	python3 scripts/run_bench.py --rtl $(BENCH_RTL) --out $(PROJECT_BUILD)/bench_extra -j 3 $(BENCH_EXTRA)
	python3 scripts/run_bench.py --rtl $(BENCH_RTL) --queues 8 --out $(PROJECT_BUILD)/bench_extra_q8 -j 3 \
	  $(BENCH_EXTRA)

# Testbench runs that the RTL fails, left out of sign-off's bench. The
# target fails while any of them does.
BENCH_MISSES := open_gate

bench_misses:
	python3 scripts/run_bench.py --rtl $(BENCH_RTL) --out $(PROJECT_BUILD)/bench_misses $(BENCH_MISSES)

# ================================================================
# clk_sys reset into clk_tx
# ================================================================

# The clk_tx registers take the clk_sys reset from one synchronizer and
# never clear asynchronously on rst_sys_n while clk_tx runs
.PHONY: sys_reset_check

sys_reset_check:
	python3 scripts/sys_reset_check.py --out $(PROJECT_BUILD)/sys_reset_check

# ================================================================
# Status record proof
# ================================================================

# A held configuration, drop or error record always finds the status
# FIFO ready, since its place was reserved when it was granted. The bad
# case grants without that place, and its proof must fail.
FORMAL := $(PROJECT_BUILD)/formal

.PHONY: prove_status prove_status_bad

prove_status:
	sby -f -d $(FORMAL)/status_hold scripts/formal/status_hold.sby

prove_status_bad:
	python3 tests/cases/status_hold_bad/make_case.py --out $(FORMAL)/status_hold_bad
	sby -f -d $(FORMAL)/status_hold_bad/run $(FORMAL)/status_hold_bad/status_hold.sby > $(FORMAL)/status_hold_bad.log 2>&1 || true; \
	  if grep -q 'DONE (FAIL' $(FORMAL)/status_hold_bad.log; then echo "bad case fails as it must"; \
	  else echo "bad case did not fail, see $(FORMAL)/status_hold_bad.log"; exit 1; fi

# The level from a clean checkout to GDS, the sign-off command with
# every check, and the project's own checks of the routed level
signoff:
	bash scripts/run_signoff.sh $(SIGNOFF_ARGS)

# ================================================================
# Clock gate duty
# ================================================================

# Duty of every clock gate and activity of every other register in the
# testbench's workload and long_after_short runs. Where synthesis has
# left a netlist, it gives the flops behind each gate.
CHECK_JOBS        ?= 4
GATE_DUTY_NETLIST := $(wildcard $(PROJECT_BUILD)/synth/txe.v)

.PHONY: gate_duty

gate_duty:
	python3 scripts/bank_duty.py --out $(PROJECT_BUILD)/gate_duty --jobs $(CHECK_JOBS) \
	  $(if $(GATE_DUTY_NETLIST),--netlist $(GATE_DUTY_NETLIST))

# ================================================================
# Lockstep with release 1.0
# ================================================================

# Testbench runs on a top that holds release 1.0 beside the current
# RTL, the current copy driving the ports. Every output of the two is
# compared at each rising clock edge, in reset too, since both copies
# start from the same state. Nothing is compared in test mode, because
# the RTL has no scan chains: its gated banks load on every scan_clk
# edge in shift where release 1.0 held them, and a full reset follows
# every shift. Payloads are compared under their valid, since banks
# that were not reset may hold other values between transfers. The other
# seven runs of sign-off's bench are left out: they hold the cases in
# which the head dispatcher, the gate walk and the ring restore after a
# reset act in other cycles than release 1.0's, and their records, drops
# and descriptor fetches come earlier or later there.
LOCKSTEP_RUNS  := workload reset_tx axi_errors single_queue long_after_short
RELEASE_COMMIT := 9f07068
LOCKSTEP       := $(PROJECT_BUILD)/lockstep
LOCKSTEP_ARGS  := --skip-while test_mode \
                  $(foreach port,tx_data tx_keep tx_last,--qualify $(port)=tx_valid) \
                  --qualify sts_data=sts_valid \
                  $(foreach port,axi_arid axi_araddr axi_arlen,--qualify $(port)=axi_arvalid)

.PHONY: lockstep lockstep_bad

lockstep:
	python3 scripts/lockstep.py --release $(RELEASE_COMMIT) $(LOCKSTEP_ARGS) --out $(LOCKSTEP) --jobs $(CHECK_JOBS) \
	  $(LOCKSTEP_RUNS)

# The faulty copy's read address gate misses some loads. The lockstep
# of its workload run must fail with mismatches (exit 1), not on a build
# or a missing commit.
lockstep_bad:
	python3 tests/cases/lockstep_bad/make_case.py --out $(LOCKSTEP)_bad/rtl
	status=0; python3 scripts/lockstep.py --release $(RELEASE_COMMIT) $(LOCKSTEP_ARGS) --rtl $(LOCKSTEP)_bad/rtl \
	  --out $(LOCKSTEP)_bad/run --jobs $(CHECK_JOBS) workload > $(LOCKSTEP)_bad/lockstep.log 2>&1 || status=$$?; \
	  tail -n 1 $(LOCKSTEP)_bad/lockstep.log; \
	  test $$status -eq 1 || { echo "lockstep bad case: exit $$status, expected 1"; exit 1; }; \
	  grep -q '^runs: .* with mismatches: workload$$' $(LOCKSTEP)_bad/lockstep.log \
	  || { echo "lockstep bad case: no mismatch reported"; exit 1; }

# ================================================================
# Power by unit
# ================================================================

# Sign-off's power by unit, and the script's bad cases: it must read the
# good table and fail (exit 1) on each of the three faulty ones
POWER_UNITS := $(PROJECT_BUILD)/power_units

.PHONY: power_units power_units_bad

power_units:
	python3 scripts/power_units.py --instances $(SIGNOFF_OUT)/power/instances.tsv \
	  --report $(SIGNOFF_OUT)/report.json --out $(POWER_UNITS)/power_units.rst

power_units_bad:
	python3 tests/cases/power_units_bad/make_case.py --out $(POWER_UNITS)_bad
	python3 scripts/power_units.py --instances $(POWER_UNITS)_bad/good/instances.tsv \
	  --report $(POWER_UNITS)_bad/good/report.json > /dev/null
	for case in unparsed missing empty; do \
	  status=0; python3 scripts/power_units.py --instances $(POWER_UNITS)_bad/$$case/instances.tsv \
	    --report $(POWER_UNITS)_bad/$$case/report.json > $(POWER_UNITS)_bad/$$case.log 2>&1 || status=$$?; \
	  tail -n 1 $(POWER_UNITS)_bad/$$case.log; \
	  test $$status -eq 1 || { echo "power table bad case $$case: exit $$status, expected 1"; exit 1; }; \
	done
