# ----------------------------------------------------------------
# sim.mk : clock controller and four-state netlist simulations
# ----------------------------------------------------------------

# ================================================================
# Simulator and models
# ================================================================

# Poppy runs the kit's functional cell models without specify blocks.
# UNIT_DELAY is the delay of the models' flop and latch primitives:
# empty for none, #1 for 1 ns. Gates, clock gates and the clock mux
# switch at once in both.
SIM_DIR      := $(PROJECT_BUILD)/sim
SIM_THREADS  ?= 2
SIM_NETLIST  ?= $(SYNTH_DIR)/txe.v
SIM_CELLS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS   := $(wildcard tb/models/*.v) -v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v
SIM_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM          := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +define+FUNCTIONAL -nospecify
SIM_ZERO     := +define+UNIT_DELAY=
SIM_UNIT     := +define+UNIT_DELAY=\#1

.PHONY: occ_sim four_state_sim

# sim_pass LOG VERDICT STATUS: a run passes with exit 0 and its verdict
# line. sim_fail: a faulty input must fail as a fault, with exit 1 and
# its verdict line, and not as a run that could not start.
sim_tail = grep -v 'default_nettype' $(1) | tail -n 30
sim_pass = { test $(3) -eq 0 && grep -q '^$(2)' $(1) || { $(sim_tail); echo "$(1): exit $(3), expected 0 and $(2)"; exit 1; }; }
sim_fail = { grep -E '^$(2)|: FAIL' $(1) || true; test $(3) -eq 1 && grep -q '^$(2)' $(1) \
             || { $(sim_tail); echo "$(1): exit $(3), expected 1 and $(2)"; exit 1; }; }

# ================================================================
# Clock controllers
# ================================================================

# Every seed gives the three clocks new phases and the mode changes new
# offsets. The netlist runs each seed with and without flop delay, and
# the RTL a few seeds as a cross-check of the testbench.
OCC_SEEDS     ?= $(shell seq 1 32)
OCC_RTL_SEEDS ?= 1 2 3 4
OCC_FILES     := tb/occ_monitor.sv tb/occ_tb.sv
OCC_BAD       := $(SIM_DIR)/occ_bad/txe.v

$(OCC_BAD): $(SIM_NETLIST) tests/cases/occ_bad/make_case.py
	mkdir -p $(@D)
	python3 tests/cases/occ_bad/make_case.py --netlist $< --out $@

occ_sim: $(SIM_NETLIST) $(OCC_BAD)
	mkdir -p $(SIM_DIR)/occ
	for seed in $(OCC_SEEDS); do \
	  for delay in zero unit; do \
	    log=$(SIM_DIR)/occ/netlist_$${delay}_$$seed.log; status=0; \
	    $(SIM) $$(test $$delay = zero && echo '$(SIM_ZERO)' || echo '$(SIM_UNIT)') +define+NETLIST --top occ_tb \
	      $(OCC_FILES) $(SIM_NETLIST) $(SIM_MODELS) +seed=$$seed > $$log 2>&1 || status=$$?; \
	    $(call sim_pass,$$log,OCC PASS,$$status); \
	  done; \
	done
	for seed in $(OCC_RTL_SEEDS); do \
	  log=$(SIM_DIR)/occ/rtl_$$seed.log; status=0; \
	  $(SIM) $(SIM_ZERO) --top occ_tb $(OCC_FILES) $(SIM_RTL) $(SIM_MODELS) +seed=$$seed > $$log 2>&1 || status=$$?; \
	  $(call sim_pass,$$log,OCC PASS,$$status); \
	done
	grep -h '^occ_' $(SIM_DIR)/occ/netlist_unit_1.log
	echo "$$(grep -l '^OCC PASS' $(SIM_DIR)/occ/*.log | wc -l) runs passed"
	for delay in zero unit; do \
	  log=$(SIM_DIR)/occ_bad/$$delay.log; status=0; \
	  $(SIM) $$(test $$delay = zero && echo '$(SIM_ZERO)' || echo '$(SIM_UNIT)') +define+NETLIST --top occ_tb \
	    $(OCC_FILES) $(OCC_BAD) $(SIM_MODELS) +seed=1 > $$log 2>&1 || status=$$?; \
	  $(call sim_fail,$$log,OCC FAIL,$$status); \
	  grep -q '^occ_tx: FAIL' $$log && grep -q '^occ_sys: FAIL' $$log || { echo "$$log: both controllers must fail"; exit 1; }; \
	done
	echo "clock controller simulation passed, and failed on the faulty netlist"

# ================================================================
# Four-state outputs after reset
# ================================================================

# Two faulty copies: the tx_valid flop without reset, which shows in
# reset, and one MAC_OFFSET bit without reset, which shows after it.
# The netlist runs with flop delay, so that the testbench samples the
# outputs clear of the clock edges.
FOUR_STATE_SEEDS ?= 1 2 3
FOUR_STATE_BAD   := $(addprefix $(SIM_DIR)/four_state_bad/,tx_valid.v mac_offset.v)

$(SIM_DIR)/four_state_bad/tx_valid.v: $(SIM_NETLIST) tests/cases/four_state_bad/make_case.py
	mkdir -p $(@D)
	python3 tests/cases/four_state_bad/make_case.py --drives tx_valid --netlist $< --out $@

$(SIM_DIR)/four_state_bad/mac_offset.v: $(SIM_NETLIST) tests/cases/four_state_bad/make_case.py
	mkdir -p $(@D)
	python3 tests/cases/four_state_bad/make_case.py --instance 'u_regs.mac_offset[0]' --netlist $< --out $@

four_state_sim: $(SIM_NETLIST) $(FOUR_STATE_BAD)
	mkdir -p $(SIM_DIR)/four_state
	for seed in $(FOUR_STATE_SEEDS); do \
	  log=$(SIM_DIR)/four_state/netlist_$$seed.log; status=0; \
	  $(SIM) $(SIM_UNIT) --top four_state_tb tb/four_state_tb.sv $(SIM_NETLIST) $(SIM_MODELS) +seed=$$seed \
	    > $$log 2>&1 || status=$$?; \
	  $(call sim_pass,$$log,FOUR-STATE PASS,$$status); \
	  log=$(SIM_DIR)/four_state/rtl_$$seed.log; status=0; \
	  $(SIM) $(SIM_UNIT) --top four_state_tb tb/four_state_tb.sv $(SIM_RTL) $(SIM_MODELS) +seed=$$seed \
	    > $$log 2>&1 || status=$$?; \
	  $(call sim_pass,$$log,FOUR-STATE PASS,$$status); \
	done
	grep -h '^after\|^samples' $(SIM_DIR)/four_state/netlist_1.log
	grep -h '^FOUR-STATE' $(SIM_DIR)/four_state/*.log
	for fault in $(basename $(notdir $(FOUR_STATE_BAD))); do \
	  log=$(SIM_DIR)/four_state_bad/$$fault.log; status=0; \
	  $(SIM) $(SIM_UNIT) --top four_state_tb tb/four_state_tb.sv $(SIM_DIR)/four_state_bad/$$fault.v $(SIM_MODELS) \
	    +seed=1 > $$log 2>&1 || status=$$?; \
	  $(call sim_fail,$$log,FOUR-STATE FAIL,$$status); \
	done
	echo "four-state simulation passed, and failed on both faulty netlists"
