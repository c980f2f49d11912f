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

# Simulations of the netlists
-include tools/sim.mk
-include tools/scan.mk

.PHONY: floorplan global_place place cts route eco final picture picture_final check equiv_place equiv_final early ci signoff handoff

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
$(eval $(call restart,2_1_floorplan,flow/config.mk tools/flow.mk $(FLOORPLAN_FILES)))
$(eval $(call restart,2_3_floorplan_tapcell,$(POST_TAPCELL_TCL)))
$(eval $(call restart,2_4_floorplan_pdn,$(PDN_TCL) $(PRE_PDN_TCL) $(POST_PDN_TCL) flow/checks.tcl))
$(eval $(call restart,3_1_place_gp_skip_io,$(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL) flow/hub_density.tcl))
$(eval $(call restart,3_3_place_gp,$(POST_GLOBAL_PLACE_TCL) flow/checks.tcl))
$(eval $(call restart,3_4_place_resized,$(PRE_RESIZE_TCL) flow/clock_reach.tcl))
$(eval $(call restart,3_5_place_dp,$(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) flow/checks.tcl))
$(eval $(call restart,4_1_cts,$(PRE_CTS_TCL) $(POST_CTS_TCL) flow/test_modes.tcl))
$(eval $(call restart,5_1_grt,$(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) flow/clock_match.tcl flow/clock_branch.tcl \
  flow/tie_padding.tcl))
$(eval $(call restart,5_4_eco,flow/eco.tcl flow/eco_trim.tcl flow/eco_extract.tcl flow/clock_branch.tcl))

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

$(ECO_WORK)/ss_100C_1v60.spef $(ECO_WORK)/ff_n40C_1v95.spef &: $(RESULTS)/5_3_fillcell.def $(STAMPS)/5_4_eco.sum
	mkdir -p $(ECO_WORK)
	$(call eco_extract,max,$(ECO_WORK)/ss_100C_1v60.spef) & slow=$$!; \
	  $(call eco_extract,min,$(ECO_WORK)/ff_n40C_1v95.spef); \
	  wait $$slow

# Branch trim, repair of what misses and routing of what changed
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(ECO_WORK)/ss_100C_1v60.spef $(ECO_WORK)/ff_n40C_1v95.spef
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$< ECO_OUTPUT=$@ SPEF_SLOW=$(ECO_WORK)/ss_100C_1v60.spef SPEF_FAST=$(ECO_WORK)/ff_n40C_1v95.spef
	test -f $@
	cp $@ $(RESULTS)/5_route.odb

# ================================================================
# Hand-off views
# ================================================================

# GDS, LEF, a Liberty view for each sign-off corner, the netlist, the
# SPEF of the flow's own extraction and the three mode constraints
HANDOFF      := $(PROJECT_BUILD)/handoff
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: handoff

handoff: final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/txe.gds $(HANDOFF)/txe.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/txe.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/txe.spef
	cp $(MODE_SDC_FILES) constraints/common.sdc constraints/interfaces.sdc constraints/crossings.sdc $(HANDOFF)/
	for corner in $(VIEW_CORNERS); do \
	  env ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef SDC_FILE=$(PROJECT_ROOT)/constraints/func.sdc \
	    CORNER=$$corner LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib $(ADDITIONAL_LIBS)" VIEW_DIR=$(HANDOFF) \
	    $$(test $$corner = tt_025C_1v80 && echo WRITE_LEF=1) \
	    $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit flow/write_views.tcl > $(HANDOFF)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/views_$$corner.log; exit 1; }; \
	done
	ls -l $(HANDOFF)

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
	  --netlist $(SYNTH_NETLIST_FILES)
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

equiv_final: final
	$(MAKE) --no-print-directory $(RESULTS)/6_final_logic.v
	$(MAKE) --no-print-directory equiv_layout EQ_LAYOUT_NETLIST=$(RESULTS)/6_final_logic.v EQ_BUDGET_S=900

ci:
	bash scripts/run_ci.sh

# The level from a clean checkout to GDS, the sign-off command with
# every check, and the project's own checks of the routed level
signoff:
	bash scripts/run_signoff.sh $(SIGNOFF_ARGS)
