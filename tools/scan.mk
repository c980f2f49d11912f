# ----------------------------------------------------------------
# scan.mk : scan shift simulation of the stitched netlist
# ----------------------------------------------------------------

SCAN_SIM      := $(PROJECT_BUILD)/scan_sim
SCAN_NETLIST  ?= $(RESULTS)/3_3_place_gp.v
SCAN_CHAINS   ?= $(RESULTS)/scan_chains.txt
SCAN_NAME     ?= $(basename $(notdir $(SCAN_NETLIST)))
SCAN_THREADS  ?= 2
SCAN_SEED     ?= 1
SCAN_CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_MODELS   := $(wildcard tb/models/*.v) $(SCAN_CELL_DIR)/primitives.v $(SCAN_CELL_DIR)/sky130_fd_sc_hd.v

# Broken chains of the bad cases, one on each clock
SCAN_CUT_CHAIN  := 5
SCAN_SKIP_CHAIN := 14

# The kit's functional cell models with a unit delay on every flop and
# latch, and none on gates. A clock tree of buffers then reaches all its
# flops before any of them changes, so a zero-delay race can't shift a
# bit through two flops on one edge.
SCAN_POPPY = poppy sim --top scan_tb --seed $(SCAN_SEED) --threads $(SCAN_THREADS) \
  --build-threads $(SCAN_THREADS) -nospecify -D FUNCTIONAL -D 'UNIT_DELAY=\#1'

.PHONY: scan_shift scan_shift_netlist scan_shift_broken

scan_shift: scan_shift_netlist scan_shift_broken

# ================================================================
# Simulation run
# ================================================================

# scan_run DIR NETLIST CHAINS: copies of the inputs and the run in DIR,
# leaving the simulator's exit code in DIR/status
define scan_run
	test -s $(2) || { echo "scan shift: no netlist $(2)"; exit 2; }
	test -s $(3) || { echo "scan shift: no chain list $(3)"; exit 2; }
	rm -rf $(1)
	mkdir -p $(1)
	cp $(2) $(1)/netlist.v
	cp $(3) $(1)/scan_chains.txt
	python3 scripts/scan_chains.py --chains $(1)/scan_chains.txt --netlist $(1)/netlist.v \
	  --out $(1)/chains.args --positions $(1)/scan_positions.svh > $(1)/chains.log
	printf '%s\n' tb/scan_tb.sv $(1)/netlist.v $(SCAN_MODELS) > $(1)/files.f
	start=$$(date +%s); status=0; \
	  $(SCAN_POPPY) -I $(1) -f $(1)/files.f -f $(1)/chains.args > $(1)/sim.log 2>&1 || status=$$?; \
	  echo $$status > $(1)/status; \
	  grep -E '^(chain |SCAN SHIFT)' $(1)/sim.log || true; \
	  echo "scan shift $(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# ================================================================
# Stitched netlist
# ================================================================

scan_shift_netlist:
	$(call scan_run,$(SCAN_SIM)/$(SCAN_NAME),$(SCAN_NETLIST),$(SCAN_CHAINS))
	test $$(cat $(SCAN_SIM)/$(SCAN_NAME)/status) -eq 0
	grep -q '^SCAN SHIFT PASS' $(SCAN_SIM)/$(SCAN_NAME)/sim.log
	test $$(grep -c '^chain .* PASS$$' $(SCAN_SIM)/$(SCAN_NAME)/sim.log) -eq 16

# ================================================================
# Bad cases
# ================================================================

# Each must fail as a fault (exit 1) on its broken chain alone, with
# every other chain passing, or the check is not what made it fail
SCAN_BROKEN := $(SCAN_SIM)/broken

# scan_expect_fail DIR CHAIN
define scan_expect_fail
	test $$(cat $(1)/status) -eq 1 || { echo "bad scan case $(notdir $(1)): exit $$(cat $(1)/status), expected 1"; exit 1; }
	grep -qE '^chain +$(2) .* FAIL$$' $(1)/sim.log || { echo "bad scan case $(notdir $(1)): chain $(2) passed"; exit 1; }
	test $$(grep -c '^chain .* FAIL$$' $(1)/sim.log) -eq 1 || { echo "bad scan case $(notdir $(1)): another chain failed"; exit 1; }
	grep -q '^SCAN SHIFT FAIL' $(1)/sim.log
endef

scan_shift_broken:
	mkdir -p $(SCAN_BROKEN)
	python3 tests/cases/scan_broken/make_case.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --chain $(SCAN_CUT_CHAIN) --fault cut --out $(SCAN_BROKEN)/cut.v
	python3 tests/cases/scan_broken/make_case.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --chain $(SCAN_SKIP_CHAIN) --fault skip --out $(SCAN_BROKEN)/skip.v
	$(call scan_run,$(SCAN_BROKEN)/cut,$(SCAN_BROKEN)/cut.v,$(SCAN_CHAINS))
	$(call scan_run,$(SCAN_BROKEN)/skip,$(SCAN_BROKEN)/skip.v,$(SCAN_CHAINS))
	$(call scan_expect_fail,$(SCAN_BROKEN)/cut,$(SCAN_CUT_CHAIN))
	$(call scan_expect_fail,$(SCAN_BROKEN)/skip,$(SCAN_SKIP_CHAIN))
	echo "bad scan cases failed as expected"
