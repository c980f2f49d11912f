# ----------------------------------------------------------------
# synth.mk : synthesis and equivalence check rules
# ----------------------------------------------------------------

SYNTH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ================================================================
# Kit
# ================================================================

PDK_ROOT        ?= /opt/pdk
SIGNOFF_SDC_DIR ?= /opt/signoff

SYNTH_KIT        := $(PDK_ROOT)/sky130A/libs.ref
SYNTH_CELL_DIR   := $(SYNTH_KIT)/sky130_fd_sc_hd
SYNTH_SRAM_DIR   := $(SYNTH_KIT)/sky130_sram_macros
SYNTH_TECH_LEF   := $(SYNTH_CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
SYNTH_CELL_LEF   := $(SYNTH_CELL_DIR)/lef/sky130_fd_sc_hd.lef
SYNTH_SLOW_LIB   := $(SYNTH_CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_SRAM_NAMES := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# ================================================================
# SRAM timing views
# ================================================================

# The kit's views limit address and mask slew to 0.04 ns, which stops
# repair at the slow corner. Run-time copies drop that limit, and the
# constraints set a limit of their own.
SRAM_LIB_DIR    := $(SYNTH_ROOT)/build/lib
SRAM_LIB_COPIES := $(SYNTH_SRAM_NAMES:%=$(SRAM_LIB_DIR)/%_TT_1p8V_25C.lib)

$(SRAM_LIB_DIR)/%.lib: $(SYNTH_SRAM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	! grep -q 'max_transition *: *0\.04' $@

.PHONY: sram_libs
sram_libs: $(SRAM_LIB_COPIES)

# ================================================================
# Synthesis
# ================================================================

SYNTH_THREADS ?= 3
SYNTH_DIR     := $(SYNTH_ROOT)/build/synth
SYNTH_SDC     := constraints/func.sdc
SYNTH_RTL     := $(shell cd $(SYNTH_ROOT) && python3 -c \
                   'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS  := $(addprefix $(SYNTH_ROOT)/,$(SYNTH_RTL) design.json tools/synth.tcl) \
                 $(wildcard $(SYNTH_ROOT)/constraints/*.sdc) $(SRAM_LIB_COPIES)

# synth_run DIR QUEUES: netlist, log and reports into DIR, with the
# RTL's own queue count where QUEUES is empty. It runs in the project
# root, where the constraints find the files they source. A constraint
# that synthesis could not apply fails the build.
define synth_run
	mkdir -p $(1)
	cd $(SYNTH_ROOT) && SYNTH_DIR=$(1) SYNTH_QUEUES=$(2) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_SDC=$(SYNTH_SDC) SYNTH_RTL="$(SYNTH_RTL)" SRAM_LIBS="$(SRAM_LIB_COPIES)" \
	  TECH_LEF=$(SYNTH_TECH_LEF) CELL_LEF=$(SYNTH_CELL_LEF) SLOW_LIB=$(SYNTH_SLOW_LIB) \
	  SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -n 40 $(1)/synth.log; exit 1; }
	! grep -E 'SDC-002' $(1)/synth.log
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(1)/synth.log
	cat $(1)/counts.txt
endef

.PHONY: synth synth_sweep
synth: $(SYNTH_DIR)/txe.v

$(SYNTH_DIR)/txe.v: $(SYNTH_INPUTS)
	$(call synth_run,$(SYNTH_DIR),)

# Trial builds at each queue count, for the size of the block
SWEEP_QUEUES ?= 4 5 6 7 8

synth_sweep: $(foreach queues,$(SWEEP_QUEUES),$(SYNTH_ROOT)/build/synth_q$(queues)/txe.v)

$(SYNTH_ROOT)/build/synth_q%/txe.v: $(SYNTH_INPUTS)
	$(call synth_run,$(@D),$*)

# Reads that can pass the end of an array, at each queue count. The
# synthesis log shows at most 20 warnings of one code, so the list comes
# from the findings of the reference writer, which names every one.
READS_DIR := $(SYNTH_ROOT)/build/reads

.PHONY: synth_reads
synth_reads: $(SRAM_LIB_COPIES)
	mkdir -p $(READS_DIR)
	cd $(SYNTH_ROOT) && status=0 && \
	for queues in $(SWEEP_QUEUES); do \
	  gatesyn ref --top txe -G NUM_QUEUES=$$queues $(addprefix --lib ,$(SYNTH_SLOW_LIB) $(SRAM_LIB_COPIES)) \
	    --findings $(READS_DIR)/findings_q$$queues.txt -o $(READS_DIR)/ref_q$$queues.v $(SYNTH_RTL) \
	    > $(READS_DIR)/ref_q$$queues.log 2>&1 || { tail -n 5 $(READS_DIR)/ref_q$$queues.log; exit 1; }; \
	  grep 'can pass the end' $(READS_DIR)/findings_q$$queues.txt | sed 's/^warning //; s/: this read of / /; s/ can pass the end.*//' \
	    > $(READS_DIR)/reads_q$$queues.txt || true; \
	  count=$$(wc -l < $(READS_DIR)/reads_q$$queues.txt); \
	  echo "NUM_QUEUES=$$queues: $$count reads can pass an array's end"; \
	  cat $(READS_DIR)/reads_q$$queues.txt; \
	  [ $$count -eq 0 ] || status=1; \
	done; exit $$status

# ================================================================
# Equivalence
# ================================================================

# The checker refuses a path through a link and inputs in its own
# folder, so it runs in the real build folder with its inputs in in/.
EQ_DIR       := $(realpath $(SYNTH_ROOT)/build)/eqcheck
EQ_BUDGET_S  ?= 3600
EQ_SCAN_PORT := scan_out
EQ_LIBS      := $(SYNTH_SLOW_LIB) $(SYNTH_SRAM_NAMES:%=$(SYNTH_SRAM_DIR)/lib/%_TT_1p8V_25C.lib)

eq_comma     := ,
eq_space     := $(subst ,, )
EQ_LIB_LIST  := $(subst $(eq_space),$(eq_comma) ,$(patsubst %,'%',$(EQ_LIBS)))

# eq_run NAME NETLIST STAGES JOB REMOVED: a reference of the RTL and a
# copy of NETLIST, both without the output ports in REMOVED, then the
# proof. Only exit code 0 passes.
define eq_run
	rm -rf $(EQ_DIR)/$(1)
	mkdir -p $(EQ_DIR)/$(1)/in
	cd $(SYNTH_ROOT) && gatesyn ref --top txe $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix --remove-port ,$(5)) --findings $(EQ_DIR)/$(1)/in/findings.txt \
	  -o $(EQ_DIR)/$(1)/in/ref.v $(SYNTH_RTL) > $(EQ_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/$(1)/ref.log; exit 1; }
	python3 $(SYNTH_ROOT)/tools/eqcheck/strip_ports.py $(2) $(EQ_DIR)/$(1)/in/net.v $(5)
	cp -r $(3) $(EQ_DIR)/$(1)/in/stages
	sed -e "s|@LIBS@|$(EQ_LIB_LIST)|" -e 's/@THREADS@/$(SYNTH_THREADS)/' -e 's/@BUDGET@/$(EQ_BUDGET_S)/' \
	  $(SYNTH_ROOT)/tools/eqcheck/$(4) > $(EQ_DIR)/$(1)/job.yaml
	cd $(EQ_DIR)/$(1) && start=$$(date +%s) && \
	  { eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$$?; } && \
	  tail -n 3 eqcheck.log && echo "eqcheck $(1): exit $$status after $$(( $$(date +%s) - start )) s" && \
	  exit $$status
endef

.PHONY: equiv_synth equiv_layout

# Synthesized netlist against the RTL
equiv_synth: $(SYNTH_DIR)/txe.v
	$(call eq_run,synth,$(SYNTH_DIR)/txe.v,$(SYNTH_DIR)/stages,synth.yaml,)

# Last netlist of the layout flow, with scan held off and its outputs
# left out on both sides
EQ_LAYOUT_NETLIST ?=

equiv_layout: $(SYNTH_DIR)/txe.v $(EQ_LAYOUT_NETLIST)
	test -n "$(EQ_LAYOUT_NETLIST)"
	$(call eq_run,layout,$(EQ_LAYOUT_NETLIST),$(SYNTH_DIR)/stages,layout.yaml,$(EQ_SCAN_PORT))
