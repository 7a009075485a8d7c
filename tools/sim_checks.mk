# Own simulation checks in poppy, each with the bad input that it must fail on

CHECKS_BUILD := $(BUILD)/checks
CHECK_THREADS := 3
CHECK_TIMEOUT := 900
CHECK_SIM = timeout $(CHECK_TIMEOUT) $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps

# $(call check_verdict,NAME,CONDITION,WHAT): last line PASS or FAIL, non-zero exit on FAIL
define check_verdict
	if $(2); then echo "$(1): $(strip $(3))"; echo PASS; else echo "$(1): $(strip $(3)), not met"; echo FAIL; exit 1; fi
endef

# $(call sim_missing,DIR): an absent simulator leaves a log and status that fail the check
define sim_missing
	command -v $(SIM) > /dev/null || { echo "$(SIM) is not installed" | tee $(1)/sim.log; echo 127 > $(1)/status; exit 0; }
endef

# $(call bench_sim,DIR,RTL_ROOT,DEFINES,PLUSARGS): the top-level bench on the top's RTL
# under RTL_ROOT, with the RTL's macros and the bench's plusargs; DIR/sim.log and DIR/status
define bench_sim
	$(call sim_missing,$(1)); \
	printf '%s\n' $(addprefix $(abspath $(2))/,$(TOP_RTL)) $(abspath $(wildcard tb/models/*.sv) $(wildcard tb/*.sv)) > $(1)/files.f; \
	status=0; $(CHECK_SIM) -f $(1)/files.f $(addprefix -D ,$(3)) --top shs_tb $(4) > $(1)/sim.log 2>&1 || status=$$?; \
	echo $$status > $(1)/status
endef

# $(call sim_assertion_failed,LOG,FILE,MESSAGE): true when LOG holds a failed assertion of
# FILE with MESSAGE, as the simulator reports one
sim_assertion_failed = grep -q '^ERROR: .*$(2):[0-9]*: $(3)' $(1)
# $(call sim_error_free,LOG): true when LOG holds no error of the simulator's
sim_error_free = ! grep -q '^ERROR' $(1)

# Four-state reset check
FOURSTATE_BENCH := tests/fourstate_tb.sv
FOURSTATE_BAD_PATCH := tests/cases/fourstate_no_reset.patch

# $(call fourstate_sim,DIR,RTL_ROOT[,DEFINES]): DIR/sim.log and DIR/status
define fourstate_sim
	$(call sim_missing,$(1)); \
	printf '%s\n' $(addprefix $(abspath $(2))/,$(TOP_RTL)) $(abspath $(wildcard tb/models/*.sv) $(FOURSTATE_BENCH)) > $(1)/files.f; \
	start=$$(date +%s); status=0; \
	$(CHECK_SIM) -f $(1)/files.f $(addprefix -D ,$(3)) --top fourstate_tb > $(1)/sim.log 2>&1 || status=$$?; echo $$status > $(1)/status; \
	echo "four-state run took $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -E '^(FAIL|ERROR)' $(1)/sim.log | head -n 12 || true; \
	grep '^FOURSTATE' $(1)/sim.log || true
endef

.PHONY: check-fourstate check-fourstate-bad
check-fourstate:
	@rm -rf $(CHECKS_BUILD)/fourstate && mkdir -p $(CHECKS_BUILD)/fourstate
	@$(call fourstate_sim,$(CHECKS_BUILD)/fourstate,.)
	@log=$(CHECKS_BUILD)/fourstate/sim.log; \
	  $(call check_verdict,check-fourstate,[ "$$(cat $(CHECKS_BUILD)/fourstate/status)" = 0 ] \
	    && [ "$$(grep '^FOURSTATE' $$log | tail -n 1)" = "FOURSTATE PASS" ] && ! grep -q '^ERROR' $$log,\
	    every control output of shs_top known after reset in $$log)

# The bad RTL must fail on the unknown qres_valid, after a full compile and run
check-fourstate-bad:
	@rm -rf $(CHECKS_BUILD)/fourstate_bad && mkdir -p $(CHECKS_BUILD)/fourstate_bad
	@cp -r rtl $(CHECKS_BUILD)/fourstate_bad/
	@patch -s -d $(CHECKS_BUILD)/fourstate_bad -p1 < $(FOURSTATE_BAD_PATCH) \
	  || { echo "check-fourstate-bad: $(FOURSTATE_BAD_PATCH) does not apply"; echo FAIL; exit 1; }
	@$(call fourstate_sim,$(CHECKS_BUILD)/fourstate_bad,$(CHECKS_BUILD)/fourstate_bad)
	@log=$(CHECKS_BUILD)/fourstate_bad/sim.log; \
	  $(call check_verdict,check-fourstate-bad,[ "$$(cat $(CHECKS_BUILD)/fourstate_bad/status)" = 1 ] \
	    && grep -q '^FOURSTATE FAIL' $$log && grep -q '^FAIL at .*: qres_valid unknown' $$log,\
	    the RTL without the south port valid reset fails on qres_valid in $$log)

# Scan shift check of a placed netlist with its chain list
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES = $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v))
SCAN_PART_NETLIST ?= $(or $(PART_PLACED_NETLIST),build/shs_part/5_place.v)
SCAN_PART_CHAINS ?= $(dir $(SCAN_PART_NETLIST))scan_chains.txt
SCAN_PART_CHAIN_COUNT := 8
SCAN_BAD_CASE := tests/cases/scan_chain_swap.txt

# $(call scan_sim,DIR,NETLIST,TOP,CHAINS,CLOCKS,MACRO_MODELS,GENERATOR_OPTIONS): DIR/sim.log and DIR/status
define scan_sim
	$(call sim_missing,$(1)); \
	test -n "$(CELL_MODEL_FILES)" || { echo "no cell models in $(CELL_MODELS)" | tee $(1)/sim.log; echo 2 > $(1)/status; exit 0; }; \
	python3 tests/gen_scan_shift.py --netlist $(2) --top $(3) --chains $(4) $(foreach clock,$(5),--clock $(clock)) \
	  $(foreach model,$(CELL_MODEL_FILES),--kit-models $(model)) $(7) --out-dir $(1) > $(1)/sim.log 2>&1 \
	  || { echo 2 > $(1)/status; cat $(1)/sim.log; exit 0; }; \
	start=$$(date +%s); status=0; \
	$(CHECK_SIM) --top scan_shift_tb -nospecify $(CELL_MODEL_FILES) $(CELL_MODELS)/empty.v $(1)/scan_shift_cells.v \
	  $(2) $(6) $(1)/scan_shift_dut.sv tests/scan_shift_tb.sv >> $(1)/sim.log 2>&1 || status=$$?; echo $$status > $(1)/status; \
	echo "scan shift run took $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -E '^(MISMATCH|STREAM|ERROR)' $(1)/sim.log | head -n 12 || true; \
	grep -E '^(gen_scan_shift|chain|SCAN)' $(1)/sim.log || true
endef

# $(call scan_passed,DIR,CHAIN_COUNT): a clean run that reports every chain
scan_passed = [ "$$(cat $(1)/status)" = 0 ] && [ "$$(grep '^SCAN' $(1)/sim.log | tail -n 1)" = "SCAN PASS" ] \
	&& ! grep -q '^ERROR' $(1)/sim.log && [ "$$(grep -c '^chain [0-9]*:' $(1)/sim.log)" = $(2) ]

.PHONY: check-scan-part check-scan-bad
check-scan-part: $(SCAN_PART_NETLIST)
	@rm -rf $(CHECKS_BUILD)/scan_part && mkdir -p $(CHECKS_BUILD)/scan_part
	@$(call scan_sim,$(CHECKS_BUILD)/scan_part,$(SCAN_PART_NETLIST),shs_part,$(SCAN_PART_CHAINS),sclk,tb/models/fakeram7_64x256.sv)
	@$(call check_verdict,check-scan-part,$(call scan_passed,$(CHECKS_BUILD)/scan_part,$(SCAN_PART_CHAIN_COUNT)),\
	  $(SCAN_PART_CHAIN_COUNT) chains of $(SCAN_PART_NETLIST) shift as listed in $(CHECKS_BUILD)/scan_part/sim.log)

# Two flops trade places in the list, and exactly those two positions must fail
check-scan-bad: $(SCAN_PART_NETLIST)
	@rm -rf $(CHECKS_BUILD)/scan_bad && mkdir -p $(CHECKS_BUILD)/scan_bad
	@swap="$$(grep -v '^#' $(SCAN_BAD_CASE) | head -n 1 || true)"; \
	  $(call scan_sim,$(CHECKS_BUILD)/scan_bad,$(SCAN_PART_NETLIST),shs_part,$(SCAN_PART_CHAINS),sclk,tb/models/fakeram7_64x256.sv,--swap $$swap)
	@log=$(CHECKS_BUILD)/scan_bad/sim.log; set -- $$(grep -v '^#' $(SCAN_BAD_CASE) | head -n 1 || true); \
	  found="$$(sed -n 's/^MISMATCH chain \([0-9]*\) position \([0-9]*\) .*/\1:\2/p' $$log | sort | xargs)"; \
	  expected="$$(printf '%s\n' $${1-}:$${2-} $${1-}:$${3-} | sort | xargs)"; \
	  $(call check_verdict,check-scan-bad,[ "$$(cat $(CHECKS_BUILD)/scan_bad/status)" = 1 ] \
	    && grep -q '^SCAN FAIL' $$log && ! grep -q '^STREAM' $$log && [ "$$found" = "$$expected" ],\
	    the list with two flops swapped fails at [$$found] and only at [$$expected] in $$log)

# Scan shift check of the top's own chains, with the partitions as RTL and the lockup latch of chain 0
SCAN_TOP_NETLIST ?= $(or $(TOP_PLACED_NETLIST),build/shs_top/5_place.v)
SCAN_TOP_CHAINS ?= $(dir $(SCAN_TOP_NETLIST))reports/scan_chains.txt
SCAN_TOP_CHAIN_COUNT := 12
SCAN_TOP_MODELS = $(PART_RTL) $(sort $(wildcard tb/models/fakeram7_*.sv))
SCAN_TOP_BAD_CASE := tests/cases/scan_top_chain_swap.txt

.PHONY: check-scan-top check-scan-top-bad
check-scan-top: $(SCAN_TOP_NETLIST)
	@rm -rf $(CHECKS_BUILD)/scan_top && mkdir -p $(CHECKS_BUILD)/scan_top
	@$(call scan_sim,$(CHECKS_BUILD)/scan_top,$(SCAN_TOP_NETLIST),shs_top,$(SCAN_TOP_CHAINS),sclk hclk,$(SCAN_TOP_MODELS))
	@$(call check_verdict,check-scan-top,$(call scan_passed,$(CHECKS_BUILD)/scan_top,$(SCAN_TOP_CHAIN_COUNT)),\
	  $(SCAN_TOP_CHAIN_COUNT) chains of $(SCAN_TOP_NETLIST) shift as listed in $(CHECKS_BUILD)/scan_top/sim.log)

# The last hclk flop of chain 0 and the first after its lockup latch trade places
check-scan-top-bad: $(SCAN_TOP_NETLIST)
	@rm -rf $(CHECKS_BUILD)/scan_top_bad && mkdir -p $(CHECKS_BUILD)/scan_top_bad
	@swap="$$(grep -v '^#' $(SCAN_TOP_BAD_CASE) | head -n 1 || true)"; \
	  $(call scan_sim,$(CHECKS_BUILD)/scan_top_bad,$(SCAN_TOP_NETLIST),shs_top,$(SCAN_TOP_CHAINS),sclk hclk,$(SCAN_TOP_MODELS),--swap $$swap)
	@log=$(CHECKS_BUILD)/scan_top_bad/sim.log; set -- $$(grep -v '^#' $(SCAN_TOP_BAD_CASE) | head -n 1 || true); \
	  found="$$(sed -n 's/^MISMATCH chain \([0-9]*\) position \([0-9]*\) .*/\1:\2/p' $$log | sort | xargs)"; \
	  expected="$$(printf '%s\n' $${1-}:$${2-} $${1-}:$${3-} | sort | xargs)"; \
	  $(call check_verdict,check-scan-top-bad,[ "$$(cat $(CHECKS_BUILD)/scan_top_bad/status)" = 1 ] \
	    && grep -q '^SCAN FAIL' $$log && ! grep -q '^STREAM' $$log && [ "$$found" = "$$expected" ],\
	    the list with two flops swapped fails at [$$found] and only at [$$expected] in $$log)
