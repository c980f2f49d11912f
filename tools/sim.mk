# ----------------------------------------------------------------
# sim.mk : clock controller and four-state netlist simulations
# ----------------------------------------------------------------

# ================================================================
# Simulator and models
# ================================================================

# Poppy runs the kit's functional cell models without specify blocks.
# UNIT_DELAY is the delay of the models' flop and latch primitives:
# empty for none, #1 for 1 ns. Gates, clock gates and the controllers'
# NAND cells switch at once in both.
SIM_DIR      := $(PROJECT_BUILD)/sim
SIM_THREADS  ?= 2
SIM_NETLIST  ?= $(SYNTH_DIR)/txe.v
SIM_CELLS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS   := $(wildcard tb/models/*.v) -v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v
SIM_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM          := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +define+FUNCTIONAL -nospecify
SIM_ZERO     := +define+UNIT_DELAY=
SIM_UNIT     := +define+UNIT_DELAY=\#1

.PHONY: occ_sim occ_timed_sim four_state_sim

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
# the RTL a few seeds as a cross-check of the testbench. Two bad cases
# must fail: the faulty netlist, and a run that raises scan_en in
# mission mode, which the testbench never does otherwise.
OCC_SEEDS     ?= $(shell seq 1 32)
OCC_RTL_SEEDS ?= 1 2 3 4
OCC_FILES     := tb/occ_monitor.sv tb/occ_tb.sv
OCC_BAD       := $(SIM_DIR)/occ_bad/txe.v
OCC_OVERLAP   := $(SIM_DIR)/occ_bad/overlap.v
OCC_STOP      := $(SIM_DIR)/occ_bad/reset_stop.v
OCC_TEST_CUT  := $(SIM_DIR)/occ_bad/test_cut.v

# The second faulty copy opens both branches of u_occ_tx in shift, which
# the handover check must count. The third feeds the functional gate of
# u_occ_tx from its enable flop, which a reset clears at any phase, and
# the gate input check must flag it. The fourth clears the latch input
# of u_occ_tx straight from the test_mode pin, and the latch input check
# must flag it at the swept test_mode rises.
$(OCC_BAD) $(OCC_OVERLAP) $(OCC_STOP) $(OCC_TEST_CUT) &: $(SIM_NETLIST) tests/cases/occ_bad/make_case.py
	mkdir -p $(@D)
	python3 tests/cases/occ_bad/make_case.py --netlist $< --out $(OCC_BAD) --overlap $(OCC_OVERLAP) \
	  --reset-stop $(OCC_STOP) --test-cut $(OCC_TEST_CUT)

occ_sim: $(SIM_NETLIST) $(OCC_BAD) $(OCC_OVERLAP) $(OCC_STOP) $(OCC_TEST_CUT)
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
	  log=$(SIM_DIR)/occ_bad/overlap_$$delay.log; status=0; \
	  $(SIM) $$(test $$delay = zero && echo '$(SIM_ZERO)' || echo '$(SIM_UNIT)') +define+NETLIST --top occ_tb \
	    $(OCC_FILES) $(OCC_OVERLAP) $(SIM_MODELS) +seed=1 > $$log 2>&1 || status=$$?; \
	  $(call sim_fail,$$log,OCC FAIL,$$status); \
	  grep '^occ_tx: branch handovers .* both high [1-9][0-9]* times' $$log \
	    || { echo "$$log: the handover check must count both branches open"; exit 1; }; \
	  log=$(SIM_DIR)/occ_bad/reset_stop_$$delay.log; status=0; \
	  $(SIM) $$(test $$delay = zero && echo '$(SIM_ZERO)' || echo '$(SIM_UNIT)') +define+NETLIST --top occ_tb \
	    $(OCC_FILES) $(OCC_STOP) $(SIM_MODELS) +seed=1 > $$log 2>&1 || status=$$?; \
	  $(call sim_fail,$$log,OCC FAIL,$$status); \
	  grep -m 1 '^occ_tx: error at .*functional gate enable changed' $$log \
	    || { echo "$$log: the gate input check must flag a reset taken at any phase"; exit 1; }; \
	  log=$(SIM_DIR)/occ_bad/test_cut_$$delay.log; status=0; \
	  $(SIM) $$(test $$delay = zero && echo '$(SIM_ZERO)' || echo '$(SIM_UNIT)') +define+NETLIST --top occ_tb \
	    $(OCC_FILES) $(OCC_TEST_CUT) $(SIM_MODELS) +seed=1 > $$log 2>&1 || status=$$?; \
	  $(call sim_fail,$$log,OCC FAIL,$$status); \
	  grep -m 1 '^occ_tx: error at .*functional gate latch input changed' $$log \
	    || { echo "$$log: the latch input check must flag test_mode taken at any phase"; exit 1; }; \
	done
	log=$(SIM_DIR)/occ_bad/mission_scan_en.log; status=0; \
	$(SIM) $(SIM_ZERO) +define+NETLIST --top occ_tb $(OCC_FILES) $(SIM_NETLIST) $(SIM_MODELS) +seed=1 +mission_scan_en \
	  > $$log 2>&1 || status=$$?; \
	$(call sim_fail,$$log,OCC FAIL,$$status); \
	grep -m 1 'scan_en high in mission mode' $$log || { echo "$$log: scan_en in mission mode must fail"; exit 1; }
	echo "clock controller simulation passed, and failed on the four faulty netlists and on scan_en in mission mode"

# ================================================================
# Clock controllers with the layout's delays
# ================================================================

# The routed netlist runs with the kit's timing models (their specify
# blocks, without FUNCTIONAL) and the SDF of the slow and fast corners.
# Each file holds one value per arc, so max picks it at both corners.
# The notifiers rest, because the testbench changes asynchronous inputs
# at any phase of the functional clocks and the synchronizers' first
# stages would turn to X. The timing checks are still written. Those on
# the controllers' latches and NAND cells are listed, and every miss on a
# clock gate cell or latch, the bank gate copies included, is put down to
# a change of its own domain's reset port or of a test pin ahead of it.
# A miss on a gate more than TIMED_REACTION after such a change, or after
# the other domain's reset alone, has no asynchronous cause and fails the
# target. Each list is written to a file before it is searched, because
# under pipefail a grep -q that stops at its first match fails the awk
# ahead of it once the list outgrows the pipe.
TIMED_DIR     := $(SIM_DIR)/occ_timed
TIMED_NETLIST ?= $(RESULTS)/6_final_logic.v
TIMED_SEEDS   ?= $(shell seq 1 16)
TIMED_CORNERS := ss_100C_1v60 ff_n40C_1v95
TIMED_SDF     := $(TIMED_CORNERS:%=$(SDF_DIR)/txe_%.sdf)
TIMED_BAD     := $(TIMED_DIR)/bad/txe.v
TIMED_MODELS  := $(wildcard tb/models/*.v) -v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v
TIMED_DOMAINS := $(TIMED_DIR)/gate_domains.txt

# TIMED_REACTION is the max delay of 11.111 ns that the constraints give
# each reset port (crossings.sdc, shift.sdc). It times the port to the
# clear pins of the synchronizers that it feeds, and in test mode through
# their bypass to the registers that it clears. Only the gates of the
# port's own domain are excused, because no bound follows a register's
# clear to its output into the other domain's logic, as rst_sys_n reaches
# clk_tx through u_rst_link_tx.
TIMED_REACTION := 11111
SIM_TIMED     := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +define+TIMED +define+NETLIST \
                 +no_notifier

# A run counts only if every cell, path and check of its SDF was applied
# and no wire was left unresolved
sdf_whole = { grep -qE '^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\);.*, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\3 applied\);.* parse errors 0;' $(1) \
              || { grep '^\[sdf\]' $(1) | cut -c 1-400; echo "$(1): the SDF was not applied whole"; exit 1; }; }

# Each load sets the clock-crossing FIFOs' pointer and handshake
# registers to a state that mission mode reaches, as a test program must.
# They are found by name in the netlist. Seed 14 left to the shift loads
# must fail the check of the loaded values at the slow corner. With the
# resets in shift changed only while scan_clk is stopped, no seed from 1
# to 16 misses a gate check without the loads on the layout of run r108,
# so the rule's bad inputs are the runs with no reaction time and with the
# domains swapped.
TIMED_POINTERS  := $(TIMED_DIR)/fifo_pointers.svh
TIMED_SKIP_SEED := 14

$(TIMED_POINTERS): $(TIMED_NETLIST) scripts/fifo_pointers.py
	mkdir -p $(@D)
	python3 scripts/fifo_pointers.py --netlist $< --out $@

$(TIMED_DOMAINS): $(TIMED_NETLIST) scripts/clock_gate_domains.py scripts/gate_banks.py
	mkdir -p $(@D)
	python3 scripts/clock_gate_domains.py --netlist $< --out $@

$(TIMED_BAD): $(TIMED_NETLIST) $(TIMED_SDF) tests/cases/occ_bad/make_case.py
	mkdir -p $(@D)
	python3 tests/cases/occ_bad/make_case.py --netlist $< --out $@ \
	  $(foreach corner,$(TIMED_CORNERS),--sdf $(SDF_DIR)/txe_$(corner).sdf $(@D)/txe_$(corner).sdf)

occ_timed_sim: $(TIMED_NETLIST) $(TIMED_SDF) $(TIMED_POINTERS) $(TIMED_BAD) $(TIMED_DOMAINS)
	mkdir -p $(TIMED_DIR)
	rm -f $(TIMED_DIR)/*.log $(TIMED_DIR)/*.tchk
	for corner in $(TIMED_CORNERS); do \
	  for seed in $(TIMED_SEEDS); do \
	    log=$(TIMED_DIR)/$${corner}_$$seed.log; status=0; \
	    $(SIM_TIMED) --top occ_tb -I $(TIMED_DIR) $(OCC_FILES) $(TIMED_NETLIST) $(TIMED_MODELS) \
	      -sdf max:occ_tb.dut=$(SDF_DIR)/txe_$$corner.sdf -tchk_report $(TIMED_DIR)/$${corner}_$$seed.tchk \
	      +seed=$$seed > $$log 2>&1 || status=$$?; \
	    $(call sdf_whole,$$log); \
	    $(call sim_pass,$$log,OCC PASS,$$status); \
	    test -f $(TIMED_DIR)/$${corner}_$$seed.tchk || { echo "$$log: no timing check report"; exit 1; }; \
	  done; \
	  grep -h '^occ_.*: \(functional high\|latency\|branch handovers\)\|^scan enable low' $(TIMED_DIR)/$${corner}_$(firstword $(TIMED_SEEDS)).log | sed "s/^/$$corner /"; \
	done
	echo "$$(grep -l '^OCC PASS' $(TIMED_DIR)/*.log | wc -l) runs with delays passed"
	echo "timing checks missed on the controllers' latches and NAND cells:"
	cat $(TIMED_DIR)/*.tchk | grep -E 'u_occ_(tx|sys)\.u_(func|scan)_(latch|nand)\.|u_occ_(tx|sys)\.u_merge\.' || echo "none"
	for corner in $(TIMED_CORNERS); do \
	  for seed in $(TIMED_SEEDS); do \
	    awk -v RUN=$${corner}_$$seed -v REACTION=$(TIMED_REACTION) -f tools/clock_gate_misses.awk \
	      $(TIMED_DOMAINS) $(TIMED_DIR)/$${corner}_$$seed.log $(TIMED_DIR)/$${corner}_$$seed.tchk; \
	  done; \
	done > $(TIMED_DIR)/gate_misses.txt
	echo "timing checks missed on clock gate cells, by owner, domain and cause:"
	awk '{ sub(/,/, "", $$11); print $$2, $$3, $$11 }' $(TIMED_DIR)/gate_misses.txt | sort | uniq -c
	grep ': unexplained' $(TIMED_DIR)/gate_misses.txt > $(TIMED_DIR)/unexplained.txt || true
	head -n 40 $(TIMED_DIR)/unexplained.txt
	for corner in $(TIMED_CORNERS); do \
	  for seed in $(TIMED_SEEDS); do \
	    awk -v RUN=$${corner}_$$seed -v REACTION=0 -f tools/clock_gate_misses.awk \
	      $(TIMED_DOMAINS) $(TIMED_DIR)/$${corner}_$$seed.log $(TIMED_DIR)/$${corner}_$$seed.tchk; \
	  done; \
	done > $(TIMED_DIR)/gate_misses_no_reaction.txt
	grep -q ': unexplained' $(TIMED_DIR)/gate_misses_no_reaction.txt \
	  || { echo "with no reaction time the misses after reset changes must show as unexplained"; exit 1; }
	for corner in $(TIMED_CORNERS); do \
	  for seed in $(TIMED_SEEDS); do \
	    awk -v RUN=$${corner}_$$seed -v REACTION=$(TIMED_REACTION) -v SWAP=1 -f tools/clock_gate_misses.awk \
	      $(TIMED_DOMAINS) $(TIMED_DIR)/$${corner}_$$seed.log $(TIMED_DIR)/$${corner}_$$seed.tchk; \
	  done; \
	done > $(TIMED_DIR)/gate_misses_swapped.txt
	grep ': unexplained, .* ps after rst_\(tx\|sys\)_n [a-z]*$$' $(TIMED_DIR)/gate_misses_swapped.txt \
	  > $(TIMED_DIR)/unexplained_swapped.txt || true
	echo "$$(wc -l < $(TIMED_DIR)/unexplained_swapped.txt) misses unexplained with the domains swapped, after one domain's reset alone"
	test -s $(TIMED_DIR)/unexplained_swapped.txt \
	  || { echo "with the domains swapped the misses after one domain's reset alone must show as unexplained"; exit 1; }
	for corner in $(TIMED_CORNERS); do \
	  log=$(TIMED_DIR)/bad/$$corner.log; status=0; \
	  $(SIM_TIMED) --top occ_tb -I $(TIMED_DIR) $(OCC_FILES) $(TIMED_BAD) $(TIMED_MODELS) \
	    -sdf max:occ_tb.dut=$(TIMED_DIR)/bad/txe_$$corner.sdf +seed=1 > $$log 2>&1 || status=$$?; \
	  $(call sdf_whole,$$log); \
	  $(call sim_fail,$$log,OCC FAIL,$$status); \
	  grep -q '^occ_tx: FAIL' $$log && grep -q '^occ_sys: FAIL' $$log || { echo "$$log: both controllers must fail"; exit 1; }; \
	done
	log=$(TIMED_DIR)/bad/skip_fifo_load.log; status=0; \
	$(SIM_TIMED) --top occ_tb -I $(TIMED_DIR) $(OCC_FILES) $(TIMED_NETLIST) $(TIMED_MODELS) \
	  -sdf max:occ_tb.dut=$(SDF_DIR)/txe_$(firstword $(TIMED_CORNERS)).sdf -tchk_report $(TIMED_DIR)/bad/skip_fifo_load.tchk \
	  +seed=$(TIMED_SKIP_SEED) +skip_fifo_load > $$log 2>&1 || status=$$?; \
	$(call sdf_whole,$$log); \
	$(call sim_fail,$$log,OCC FAIL,$$status); \
	grep -q 'registers missed their values' $$log || { echo "$$log: the FIFO loads must fail"; exit 1; }
	if test -s $(TIMED_DIR)/unexplained.txt; then \
	  echo "$$(wc -l < $(TIMED_DIR)/unexplained.txt) missed checks on clock gates with no reset or test pin change ahead"; \
	  exit 1; \
	fi
	echo "clock controller simulation with delays passed, and failed on the faulty netlist and without the FIFO loads, and the rule failed with no reaction time and with the domains swapped"

# ================================================================
# Four-state outputs after reset
# ================================================================

# Two faulty copies: the tx_valid flop without reset, which shows in
# reset, and one MAC_OFFSET bit without reset, which shows after it.
# The netlist runs with flop delay, so that the testbench samples the
# outputs clear of the clock edges.
FOUR_STATE_SEEDS ?= 1 2 3
FOUR_STATE_BAD   := $(addprefix $(SIM_DIR)/four_state_bad/,tx_valid.v line_count.v)

$(SIM_DIR)/four_state_bad/tx_valid.v: $(SIM_NETLIST) tests/cases/four_state_bad/make_case.py
	mkdir -p $(@D)
	python3 tests/cases/four_state_bad/make_case.py --drives tx_valid --netlist $< --out $@

# A counter of the release unit, which keeps an unknown value once it has
# one. A gated register is loaded through its open gate during reset, and
# a pointer is cleared by its flush, so neither stays unknown unreset.
$(SIM_DIR)/four_state_bad/line_count.v: $(SIM_NETLIST) tests/cases/four_state_bad/make_case.py
	mkdir -p $(@D)
	python3 tests/cases/four_state_bad/make_case.py --instance 'u_release.line_count[0]' --netlist $< --out $@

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

# ================================================================
# Gated banks with the layout's delays
# ================================================================

# The routed netlist and SDF of the clock controller runs, with capture
# states shifted in through every chain: the generated states of
# GATE_STATES, shared out over the seeds of each corner, and state 0 of
# the testbench in every seed. The table of gates, watched copies,
# registers, chain positions and states is written from the netlist, the
# chain list and the state list. Every run has its own process with
# GATE_THREADS threads. Even seeds leave test mode after the last capture
# and odd seeds from shift. Over the seeds of a corner every bank's
# enable must be seen true and false at a capture pulse, and with one
# seed alone it must not. A missed timing check on any gate copy or
# register of the banks fails the target, except at the first stage of a
# synchronizer behind an always-enabled gate, which takes the other
# domain's data at any phase.
GATE_DIR     := $(SIM_DIR)/gate_bank
GATE_SEEDS   ?= 1 2
GATE_THREADS ?= 1
GATE_CHAINS  ?= $(RESULTS)/scan_chains.txt
GATE_DEF     ?= $(RESULTS)/6_final.def
GATE_STATES  ?= tests/cases/gate_bank_states.txt
GATE_TABLE   := $(GATE_DIR)/gate_banks.svh
GATE_BAD     := $(GATE_DIR)/bad/txe.v
GATE_FILES   := tb/gate_bank_tb.sv
SIM_GATE     := poppy sim --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) +define+TIMED +define+NETLIST \
                +no_notifier

# Faults of the bad case: the watched copy of the transmit record's gate
# tied open, and the first watched register of data FIFO entry 4 clocked
# ahead of its gate copy
GATE_FAILING := u_status.u_transmit_gate 'u_data_fifo.g_entry[4].u_entry_gate'

# Cells of a later layout, which the table must take apart from the banks:
# an always-enabled gate ahead of the ungated registers of one u_select
# clock leaf, and a clock buffer ahead of a bank gate copy
GATE_ALWAYS  := $(GATE_DIR)/always/txe.v
GATE_LEAF    := u_select.level1_queue[0]

$(GATE_TABLE): $(TIMED_NETLIST) $(GATE_CHAINS) $(GATE_DEF) $(GATE_STATES) scripts/gate_banks.py scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/gate_banks.py --netlist $(TIMED_NETLIST) --chains $(GATE_CHAINS) --def $(GATE_DEF) \
	  --states $(GATE_STATES) --include $@.new --names $(GATE_DIR)/instances.txt --watched $(GATE_DIR)/watched.txt \
	  > $(GATE_DIR)/banks.txt
	tail -n 1 $(GATE_DIR)/banks.txt
	mv $@.new $@

$(GATE_BAD): $(TIMED_NETLIST) $(TIMED_SDF) $(GATE_TABLE) tests/cases/gate_bank_bad/make_case.py
	mkdir -p $(@D)
	python3 tests/cases/gate_bank_bad/make_case.py --netlist $< --out $@ \
	  --tie-gate "$$(awk '$$1 == "u_status.u_transmit_gate" { print $$2 }' $(GATE_DIR)/watched.txt)" \
	  --move-clock "$$(awk '$$1 == "u_data_fifo.g_entry[4].u_entry_gate" { print $$3 }' $(GATE_DIR)/watched.txt)" \
	  $(foreach corner,$(TIMED_CORNERS),--sdf $(SDF_DIR)/txe_$(corner).sdf $(@D)/txe_$(corner).sdf)

# gate_run NETLIST SDF LOG SEED PLUSARGS
gate_run = status=0; $(SIM_GATE) --top gate_bank_tb -I $(GATE_DIR) $(GATE_FILES) $(1) $(TIMED_MODELS) \
           -sdf max:gate_bank_tb.dut=$(2) -tchk_report $(3:.log=.tchk) +seed=$(4) $(5) > $(3) 2>&1 || status=$$?; \
           echo $$status > $(3:.log=.status)

.PHONY: gate_bank_timed_sim

gate_bank_timed_sim: $(TIMED_NETLIST) $(TIMED_SDF) $(GATE_TABLE) $(GATE_BAD)
	rm -f $(GATE_DIR)/*.log $(GATE_DIR)/*.tchk $(GATE_DIR)/*.status $(GATE_DIR)/bad/*.log $(GATE_DIR)/bad/*.status
	for corner in $(TIMED_CORNERS); do \
	  for seed in $(GATE_SEEDS); do \
	    { $(call gate_run,$(TIMED_NETLIST),$(SDF_DIR)/txe_$$corner.sdf,$(GATE_DIR)/$${corner}_$$seed.log,$$seed,+shares=$(words $(GATE_SEEDS))); } & \
	  done; \
	done; \
	wait
	for corner in $(TIMED_CORNERS); do \
	  { $(call gate_run,$(GATE_BAD),$(GATE_DIR)/bad/txe_$$corner.sdf,$(GATE_DIR)/bad/$$corner.log,2,+generated=0); } & \
	done; \
	wait
	tail -n 1 $(GATE_DIR)/banks.txt
	for corner in $(TIMED_CORNERS); do \
	  for seed in $(GATE_SEEDS); do \
	    log=$(GATE_DIR)/$${corner}_$$seed.log; status=$$(cat $(GATE_DIR)/$${corner}_$$seed.status); \
	    $(call sdf_whole,$$log); \
	    $(call sim_pass,$$log,GATE BANK PASS,$$status); \
	    test -f $(GATE_DIR)/$${corner}_$$seed.tchk || { echo "$$log: no timing check report"; exit 1; }; \
	    grep -h '^test_mode\|^clk_\|^captures' $$log | sed "s/^/$$corner $$seed /"; \
	  done; \
	done
	echo "$$(grep -l '^GATE BANK PASS' $(GATE_DIR)/*.log | wc -l) runs passed"
	for corner in $(TIMED_CORNERS); do \
	  python3 scripts/gate_bank_cover.py --states $(GATE_STATES) --label "$$corner: " $(GATE_DIR)/$${corner}_*.log; \
	  status=0; python3 scripts/gate_bank_cover.py --states $(GATE_STATES) --label "$$corner, seed $(firstword $(GATE_SEEDS)) alone: " \
	    $(GATE_DIR)/$${corner}_$(firstword $(GATE_SEEDS)).log > $(GATE_DIR)/cover_one_$$corner.txt || status=$$?; \
	  head -n 3 $(GATE_DIR)/cover_one_$$corner.txt; \
	  test $$status -eq 1 && grep -q 'enable never true' $(GATE_DIR)/cover_one_$$corner.txt \
	    || { echo "one seed's states alone must leave banks unseen"; exit 1; }; \
	done
	mkdir -p $(GATE_DIR)/always
	python3 tests/cases/gate_bank_always/make_case.py --netlist $(TIMED_NETLIST) --out $(GATE_ALWAYS) --leaf '$(GATE_LEAF)' \
	  --copy "$$(awk '$$1 == "u_status.u_transmit_gate" { print $$2 }' $(GATE_DIR)/watched.txt)"
	python3 scripts/gate_banks.py --netlist $(GATE_ALWAYS) --chains $(GATE_CHAINS) --states $(GATE_STATES) \
	  --include $(GATE_DIR)/always/gate_banks.svh --names $(GATE_DIR)/always/instances.txt \
	  --watched $(GATE_DIR)/always/watched.txt > $(GATE_DIR)/always/banks.txt
	grep '^always ' $(GATE_DIR)/always/banks.txt
	banks=$$(tail -n 1 $(GATE_DIR)/banks.txt | cut -d ' ' -f 1); \
	always=$$(tail -n 1 $(GATE_DIR)/banks.txt | cut -d ' ' -f 4); \
	tail -n 1 $(GATE_DIR)/always/banks.txt | grep "^$$banks banks and $$((always + 1)) always-enabled gates" \
	  || { echo "the table must keep $$banks banks and take the always-enabled gate apart"; exit 1; }
	echo "timing checks missed on the banks' gate copies and registers:"
	awk -F '\t' 'NR == FNR { bank["gate_bank_tb.dut." $$0]; next } FNR > 1 && ($$2 in bank) && $$2 !~ /_sync\.meta/' \
	  $(GATE_DIR)/instances.txt $(GATE_DIR)/*.tchk > $(GATE_DIR)/missed.txt
	if test -s $(GATE_DIR)/missed.txt; then head -n 20 $(GATE_DIR)/missed.txt; exit 1; else echo "none"; fi
	for corner in $(TIMED_CORNERS); do \
	  log=$(GATE_DIR)/bad/$$corner.log; status=$$(cat $(GATE_DIR)/bad/$$corner.status); \
	  $(call sdf_whole,$$log); \
	  $(call sim_fail,$$log,GATE BANK FAIL,$$status); \
	  for bank in $(GATE_FAILING); do \
	    grep -F "$$bank: " $$log | grep ' errors$$' || { echo "$$log: $$bank must fail"; exit 1; }; \
	  done; \
	done
	echo "gated bank simulation with delays passed, and failed on the faulty netlist"
