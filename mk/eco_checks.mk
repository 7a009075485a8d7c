# Own checks of the ECO databases, each beside the frozen one it started from
# The targets read the databases as they stand and never rebuild them, so that a check
# cannot start a layout run. A missing file fails the check that reads it.

ECO_CHECKS_BUILD := $(BUILD)/eco_checks

# Frozen databases
FROZEN_PART_NETLIST := $(BUILD)/shs_part/final/shs_part.v
FROZEN_PART_DEF := $(BUILD)/shs_part/final/shs_part.def
FROZEN_PART_SPEF := $(BUILD)/shs_part/final/shs_part.spef
FROZEN_TOP_NETLIST := $(BUILD)/shs_top/final/shs_top.v
FROZEN_TOP_DEF := $(BUILD)/shs_top/final/shs_top.def
FROZEN_TOP_SPEF := $(BUILD)/shs_top/final/shs_top.spef

# The ECO keeps the chains as stitched, so the frozen chain lists serve it.
ECO_SCAN_PART_CHAINS ?= $(BUILD)/shs_part/scan_chains.txt
ECO_SCAN_TOP_CHAINS ?= $(BUILD)/shs_top/reports/scan_chains.txt

# ECO databases, or with ECO_STAND_IN=frozen the frozen ones standing in for them
ifeq ($(ECO_STAND_IN),frozen)
ECO_PART_FINAL ?= $(BUILD)/shs_part/final
ECO_TOP_FINAL ?= $(BUILD)/shs_top/final
ECO_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ECO_PART_REPORT ?= $(BUILD)/signoff/shs_part/report.json
ECO_TOP_REPORT ?= $(BUILD)/signoff/shs_top/report.json
ECO_BANNED_LIST ?= $(wildcard $(BUILD)/kit/banned_cells.txt)
# A frozen SPEF that stands in for the ECO's compares with itself.
ECO_CAP_RATIO ?= 1.0 1.15
else
ECO_PART_FINAL ?= $(BUILD)/shs_part_eco/final
ECO_TOP_FINAL ?= $(BUILD)/shs_top_eco/final
ECO_PLATFORM_DIR ?= $(BUILD)/kit/asap7
ECO_PART_REPORT ?= $(BUILD)/signoff/shs_part_eco/report.json
ECO_TOP_REPORT ?= $(BUILD)/signoff/shs_top_eco/report.json
ECO_BANNED_LIST ?= $(BUILD)/kit/banned_cells.txt
ECO_CAP_RATIO ?= 1.05 1.15
endif

ECO_PART_NETLIST ?= $(ECO_PART_FINAL)/shs_part.v
ECO_PART_DEF ?= $(ECO_PART_FINAL)/shs_part.def
ECO_TOP_NETLIST ?= $(ECO_TOP_FINAL)/shs_top.v
ECO_TOP_DEF ?= $(ECO_TOP_FINAL)/shs_top.def

# ASAP7 has one set of extraction rules, so the slow corner's SPEF serves every corner.
# A level that has only one SPEF names it without the corner.
eco_spef = $(firstword $(wildcard $(1)/$(2)_ss.spef $(1)/$(2).spef) $(1)/$(2)_ss.spef)
ECO_PART_SPEF ?= $(call eco_spef,$(ECO_PART_FINAL),shs_part)
ECO_TOP_SPEF ?= $(call eco_spef,$(ECO_TOP_FINAL),shs_top)

.PHONY: eco-checks eco-checks-bad eco-spef-scale eco-flat-timing eco-ir-split eco-check-scan-part \
	eco-check-scan-top eco-cell-reports eco-count eco-unmoved

# Wire capacitance
# The update scales unit capacitance by 1.06 to 1.10 and the ECO's own wires move the total by
# a few percent at most, so a total outside ECO_CAP_RATIO of the frozen one means the ECO was
# extracted with the wrong rules. The corners' SPEFs must be equal, as flat timing reads one.
spef_total = awk '/^\*C_UNIT/ {unit = $$2 $$3} /^\*D_NET/ {nets++; total += $$3} \
	END {if (!nets) exit 1; printf "%d nets %.4f %s\n", nets, total, unit}' $(1)

# $(call spef_scale,LEVEL,FROZEN_SPEF,ECO_SPEF,LOW HIGH)
define spef_scale
	@frozen="$$($(call spef_total,$(2)))" || { echo "$(1): no nets read from $(2)"; exit 1; }; \
	eco="$$($(call spef_total,$(3)))" || { echo "$(1): no nets read from $(3)"; exit 1; }; \
	echo "$(1): frozen $(2): $$frozen"; echo "$(1): ECO $(3): $$eco"; \
	set -- $$frozen $$eco $(4); \
	[ "$$4" = "$$8" ] || { echo "$(1): capacitance units differ"; exit 1; }; \
	awk -v level=$(1) -v frozen=$$3 -v eco=$$7 -v low=$$9 -v high=$${10} 'BEGIN { ratio = eco / frozen; \
	  verdict = (ratio >= low && ratio <= high) ? "PASS" : "FAIL"; \
	  printf "%s: total wire capacitance ECO/frozen %.4f (%s to %s): %s\n", level, ratio, low, high, verdict; \
	  exit verdict != "PASS" }'
	@for corner in tt ff; do \
	  other=$(subst _ss.spef,_$$corner.spef,$(3)); \
	  [ "$$other" != $(3) ] && [ -e $$other ] || continue; \
	  cmp -s <(sed -n '/^\*NAME_MAP/,$$p' $(3)) <(sed -n '/^\*NAME_MAP/,$$p' $$other) \
	    || { echo "$(1): $$other differs from $(3)"; exit 1; }; \
	  echo "$(1): $$other equals $(3) from its name map on"; \
	done
endef

eco-spef-scale:
	$(call spef_scale,shs_part,$(FROZEN_PART_SPEF),$(ECO_PART_SPEF),$(ECO_CAP_RATIO))
	$(call spef_scale,shs_top,$(FROZEN_TOP_SPEF),$(ECO_TOP_SPEF),$(ECO_CAP_RATIO))

# Flat timing of the ECO top with its four ECO partitions, on the updated kit
eco_flat_env = PLATFORM_DIR=$(ECO_PLATFORM_DIR) FLAT_PART_NETLIST=$(ECO_PART_NETLIST) FLAT_PART_SPEF=$(ECO_PART_SPEF) \
	FLAT_TOP_NETLIST=$(ECO_TOP_NETLIST) FLAT_TOP_SPEF=$(ECO_TOP_SPEF)

# A grade names its own top constraints.
ECO_TOP_SDC ?= constraints/shs_top.sdc

eco-flat-timing:
	@echo "eco-flat-timing: $(ECO_TOP_NETLIST) with $(ECO_TOP_SPEF), $(ECO_PART_NETLIST) with $(ECO_PART_SPEF)"
	@echo "eco-flat-timing: Liberty of $(ECO_PLATFORM_DIR), constraints $(ECO_TOP_SDC)"
	$(call flat_run,eco_shs_top,shs_top,$(ECO_TOP_SDC),func shift,$(eco_flat_env))
	$(call flat_verdict,eco_shs_top,func shift)

# IR drop split between the levels, from the ECO's whole sign-off runs; a grade names
# its own split in ECO_IR_SPLIT
ECO_IR_SPLIT ?=
eco-ir-split:
	python3 scripts/ir_split.py --part $(ECO_PART_REPORT) --top $(ECO_TOP_REPORT) $(ECO_IR_SPLIT)

# Scan shift through the frozen chain lists of each ECO netlist
eco-check-scan-part:
	@rm -rf $(ECO_CHECKS_BUILD)/scan_part && mkdir -p $(ECO_CHECKS_BUILD)/scan_part
	@$(call scan_sim,$(ECO_CHECKS_BUILD)/scan_part,$(ECO_PART_NETLIST),shs_part,$(ECO_SCAN_PART_CHAINS),sclk,tb/models/fakeram7_64x256.sv)
	@$(call check_verdict,eco-check-scan-part,$(call scan_passed,$(ECO_CHECKS_BUILD)/scan_part,$(SCAN_PART_CHAIN_COUNT)),\
	  $(SCAN_PART_CHAIN_COUNT) chains of $(ECO_PART_NETLIST) shift as listed in $(ECO_SCAN_PART_CHAINS))

eco-check-scan-top:
	@rm -rf $(ECO_CHECKS_BUILD)/scan_top && mkdir -p $(ECO_CHECKS_BUILD)/scan_top
	@$(call scan_sim,$(ECO_CHECKS_BUILD)/scan_top,$(ECO_TOP_NETLIST),shs_top,$(ECO_SCAN_TOP_CHAINS),sclk hclk,$(SCAN_TOP_MODELS))
	@$(call check_verdict,eco-check-scan-top,$(call scan_passed,$(ECO_CHECKS_BUILD)/scan_top,$(SCAN_TOP_CHAIN_COUNT)),\
	  $(SCAN_TOP_CHAIN_COUNT) chains of $(ECO_TOP_NETLIST) shift as listed in $(ECO_SCAN_TOP_CHAINS))

# Cell reports: no banned instance and SLVT at most 35% at each level
eco-cell-reports:
	@mkdir -p $(ECO_CHECKS_BUILD)
	@failed=0; \
	for pair in shs_part:$(ECO_PART_NETLIST) shs_top:$(ECO_TOP_NETLIST); do \
	  level=$${pair%%:*}; netlist=$${pair#*:}; report=$(ECO_CHECKS_BUILD)/$${level}_cells.txt; \
	  python3 scripts/cell_report.py $$netlist --top $$level --max-slvt-pct 35 > $$report || failed=1; \
	  echo "$$level: $$netlist"; grep -E '^(cells|vt SLVT|banned_by_update|FAIL)' $$report || true; \
	  grep -q '^banned_by_update 0 ' $$report || { echo "$$level: banned instances remain"; failed=1; }; \
	done; \
	[ $$failed = 0 ] && echo "eco-cell-reports: PASS" || { echo "eco-cell-reports: FAIL"; exit 1; }

# Added and resized instances, registers and macros, by name against the frozen netlists
ECO_COUNT = python3 scripts/eco_count.py $(if $(ECO_BANNED_LIST),--banned $(ECO_BANNED_LIST))

eco-count:
	@$(if $(ECO_BANNED_LIST),,echo "eco-count: no banned list in a stand-in run before the kit update is built")
	@failed=0; \
	$(ECO_COUNT) --frozen $(FROZEN_PART_NETLIST) --eco $(ECO_PART_NETLIST) --top shs_part || failed=1; \
	$(ECO_COUNT) --frozen $(FROZEN_TOP_NETLIST) --eco $(ECO_TOP_NETLIST) --top shs_top || failed=1; \
	[ $$failed = 0 ] && echo "eco-count: PASS" || { echo "eco-count: FAIL"; exit 1; }

# Die area, rows, macros and pins, against the frozen DEFs
eco-unmoved:
	@failed=0; \
	python3 scripts/eco_unmoved.py --frozen $(FROZEN_PART_DEF) --eco $(ECO_PART_DEF) || failed=1; \
	python3 scripts/eco_unmoved.py --frozen $(FROZEN_TOP_DEF) --eco $(ECO_TOP_DEF) || failed=1; \
	[ $$failed = 0 ] && echo "eco-unmoved: PASS" || { echo "eco-unmoved: FAIL"; exit 1; }

# Bad inputs, each made at run time from a frozen or ECO file, which their checks must fail on.
# The shared scripts keep their own: flat-timing-bad, ir-split-bad, check-fourstate-bad and
# cell-report-bad.
ECO_BAD_TARGETS := eco-spef-scale-bad eco-check-scan-bad eco-count-bad eco-unmoved-bad
ECO_BAD_BUILD := $(ECO_CHECKS_BUILD)/bad
ECO_FAULTS := python3 tests/cases/eco_faults.py

.PHONY: $(ECO_BAD_TARGETS) eco-checks-bad

# The frozen SPEF given as the ECO's must fail the scale
eco-spef-scale-bad:
	@mkdir -p $(ECO_BAD_BUILD)
	@if $(MAKE) --no-print-directory eco-spef-scale ECO_PART_SPEF=$(FROZEN_PART_SPEF) ECO_CAP_RATIO='1.05 1.15' \
	  > $(ECO_BAD_BUILD)/spef_scale.txt 2>&1; then \
	  cat $(ECO_BAD_BUILD)/spef_scale.txt; echo "eco-spef-scale-bad: the frozen SPEF passed"; exit 1; fi
	@grep -q '^shs_part: total wire capacitance ECO/frozen 1.0000 .*: FAIL$$' $(ECO_BAD_BUILD)/spef_scale.txt \
	  || { cat $(ECO_BAD_BUILD)/spef_scale.txt; echo "eco-spef-scale-bad: failed, but not on the scale"; exit 1; }
	@grep 'ECO/frozen' $(ECO_BAD_BUILD)/spef_scale.txt
	@echo "eco-spef-scale-bad: the frozen SPEF failed the scale as expected"

# Two neighbouring flops of chain 0 trade scan inputs in the ECO netlist, so the chain must
# fail from the first of them on and nowhere before it
ECO_SCAN_BAD_CHAIN := 0
ECO_SCAN_BAD_POSITION := 10

eco-check-scan-bad:
	@rm -rf $(ECO_BAD_BUILD)/scan && mkdir -p $(ECO_BAD_BUILD)/scan
	@$(ECO_FAULTS) scan-swap --netlist $(ECO_PART_NETLIST) --chains $(ECO_SCAN_PART_CHAINS) \
	  --chain $(ECO_SCAN_BAD_CHAIN) --position $(ECO_SCAN_BAD_POSITION) --out $(ECO_BAD_BUILD)/shs_part_scan.v
	@$(call scan_sim,$(ECO_BAD_BUILD)/scan,$(ECO_BAD_BUILD)/shs_part_scan.v,shs_part,$(ECO_SCAN_PART_CHAINS),sclk,tb/models/fakeram7_64x256.sv)
	@log=$(ECO_BAD_BUILD)/scan/sim.log; \
	  chains="$$(sed -n 's/^MISMATCH chain \([0-9]*\) .*/\1/p' $$log | sort -u | xargs)"; \
	  first="$$(sed -n 's/^MISMATCH chain [0-9]* position \([0-9]*\) .*/\1/p' $$log | sort -n | head -n 1)"; \
	  $(call check_verdict,eco-check-scan-bad,! { $(call scan_passed,$(ECO_BAD_BUILD)/scan,$(SCAN_PART_CHAIN_COUNT)); } \
	    && grep -q '^SCAN FAIL' $$log && [ "$$chains" = $(ECO_SCAN_BAD_CHAIN) ] && [ "$$first" = $(ECO_SCAN_BAD_POSITION) ],\
	    the netlist with a miswired chain fails in chain [$$chains] from position [$$first] on in $$log)

# Too many changes, a renamed register and a changed macro, each in its own copy of the
# frozen partition netlist
ECO_COUNT_FAULTS := over-limit rename-register change-macro
eco_count_reason_over-limit := ^FAIL: added plus resized .* not under 8%
eco_count_reason_rename-register := ^FAIL: frozen registers gone or renamed
eco_count_reason_change-macro := ^FAIL: macros changed

eco-count-bad:
	@rm -rf $(ECO_BAD_BUILD)/count && mkdir -p $(ECO_BAD_BUILD)/count
	@for fault in $(ECO_COUNT_FAULTS); do \
	  $(ECO_FAULTS) $$fault --netlist $(FROZEN_PART_NETLIST) --out $(ECO_BAD_BUILD)/count/$$fault.v; \
	  if python3 scripts/eco_count.py --frozen $(FROZEN_PART_NETLIST) --eco $(ECO_BAD_BUILD)/count/$$fault.v \
	    --top shs_part > $(ECO_BAD_BUILD)/count/$$fault.txt; then \
	    cat $(ECO_BAD_BUILD)/count/$$fault.txt; echo "eco-count-bad: the $$fault netlist passed"; exit 1; fi; \
	done
	@$(foreach fault,$(ECO_COUNT_FAULTS),grep -H '$(eco_count_reason_$(fault))' $(ECO_BAD_BUILD)/count/$(fault).txt \
	  || { cat $(ECO_BAD_BUILD)/count/$(fault).txt; echo "eco-count-bad: $(fault) failed for another reason"; exit 1; };)
	@echo "eco-count-bad: each faulty netlist failed on its own reason"

# One pin and one macro moved by 1.08 um in a copy of the frozen partition DEF
eco-unmoved-bad:
	@rm -rf $(ECO_BAD_BUILD)/unmoved && mkdir -p $(ECO_BAD_BUILD)/unmoved
	@$(ECO_FAULTS) move-def --def $(FROZEN_PART_DEF) --out $(ECO_BAD_BUILD)/unmoved/shs_part.def \
	  > $(ECO_BAD_BUILD)/unmoved/moved.txt
	@cat $(ECO_BAD_BUILD)/unmoved/moved.txt
	@if python3 scripts/eco_unmoved.py --frozen $(FROZEN_PART_DEF) --eco $(ECO_BAD_BUILD)/unmoved/shs_part.def \
	  > $(ECO_BAD_BUILD)/unmoved/check.txt; then \
	  cat $(ECO_BAD_BUILD)/unmoved/check.txt; echo "eco-unmoved-bad: the moved DEF passed"; exit 1; fi
	@pin=$$(sed -n 's/^eco_faults: moved pin //p' $(ECO_BAD_BUILD)/unmoved/moved.txt); \
	  macro=$$(sed -n 's/^eco_faults: moved macro //p' $(ECO_BAD_BUILD)/unmoved/moved.txt); \
	  found="$$(grep -c -F -e "FAIL: pin $$pin differs" -e "FAIL: macro $$macro differs" $(ECO_BAD_BUILD)/unmoved/check.txt)"; \
	  [ "$$found" = 2 ] && [ "$$(grep -c '^FAIL: ' $(ECO_BAD_BUILD)/unmoved/check.txt)" = 2 ] \
	    || { cat $(ECO_BAD_BUILD)/unmoved/check.txt; echo "eco-unmoved-bad: expected exactly the pin and the macro"; exit 1; }
	@grep '^FAIL: ' $(ECO_BAD_BUILD)/unmoved/check.txt
	@echo "eco-unmoved-bad: the moved pin and macro both failed as expected"

# Every ECO check and bad input, each in its own make run and log. The four-state check
# simulates the RTL, which the ECO leaves as it is, so its one target serves both layouts.
ECO_CHECK_STEPS := eco-spef-scale eco-flat-timing eco-ir-split eco-check-scan-part eco-check-scan-top \
	check-fourstate eco-cell-reports eco-count eco-unmoved $(ECO_BAD_TARGETS)

eco-checks:
	@rm -rf $(ECO_CHECKS_BUILD)/steps && mkdir -p $(ECO_CHECKS_BUILD)/steps
	@for step in $(ECO_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory ci-step STEP=$$step STEP_DIR=$(ECO_CHECKS_BUILD)/steps; done
	@failed=0; for step in $(ECO_CHECK_STEPS); do \
	  grep -qs '^passed' $(ECO_CHECKS_BUILD)/steps/$$step.status || failed=$$((failed + 1)); done; \
	echo "eco-checks: $(words $(ECO_CHECK_STEPS)) steps, $$failed failed; logs in $(ECO_CHECKS_BUILD)/steps"; \
	test $$failed -eq 0

eco-checks-bad: $(ECO_BAD_TARGETS)
