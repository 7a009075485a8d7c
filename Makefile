# Bracciano-SHS build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDEXPANSION:
.DEFAULT_GOAL := synth

BUILD := build
SIGNOFF := signoff
SIGNOFF_CORES := 2

include mk/stamp.mk
include tools/tools.mk
-include flow/part/part.mk
-include flow/top/top.mk
-include tools/sim_checks.mk
-include mk/flat.mk
-include mk/frozen.mk
-include mk/kit.mk
-include mk/k1.mk
-include eco/part/part_eco.mk
-include eco/top/top_eco.mk
-include mk/eco_checks.mk
-include mk/handoff.mk
-include mk/cell_classes.mk
-include mk/slack_correlation.mk
-include mk/release11.mk
-include mk/release12.mk
-include mk/revision2.mk
-include mk/eco12.mk
-include mk/release13.mk
-include mk/release14.mk
-include mk/layout_sums.mk

# Sources
LIB_RTL := $(sort $(wildcard rtl/lib/*.sv))
PART_RTL := $(LIB_RTL) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL := $(PART_RTL) $(sort $(wildcard rtl/top/*.sv))

# Synthesis
PART_NETLIST := $(BUILD)/shs_part/synth/shs_part.v
TOP_NETLIST := $(BUILD)/shs_top/synth/shs_top.v

.PHONY: synth synth-part synth-top
synth: synth-part synth-top
synth-part: $(BUILD)/shs_part/synth/cell_report.txt
synth-top: $(BUILD)/shs_top/synth/cell_report.txt

$(eval $(call signature,$(BUILD)/shs_part/synth.sig,$(PART_RTL) constraints/shs_part.sdc $(SYNTH_INPUTS),$(SYNTH_SETTINGS)))
$(eval $(call signature,$(BUILD)/shs_top/synth.sig,$(TOP_RTL) constraints/shs_top.sdc $(SYNTH_INPUTS),$(SYNTH_SETTINGS)))

# The rules name the files, not PART_NETLIST and TOP_NETLIST, which a grade's layout
# run sets to its own netlists.
$(BUILD)/shs_part/synth/shs_part.v: $(BUILD)/shs_part/synth.sig
	$(call synthesize,shs_part,$(@D),$(PART_RTL))

$(BUILD)/shs_top/synth/shs_top.v: $(BUILD)/shs_top/synth.sig
	$(call synthesize,shs_top,$(@D),$(TOP_RTL))

$(BUILD)/%/synth/cell_report.txt: $(BUILD)/%/synth/$$*.v scripts/cell_report.py
	python3 scripts/cell_report.py $< --top $* > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	head -n 1 $@

# Bench and design checks of the sign-off command, each level in its own folder
.PHONY: bench bench-shs_top bench-shs_part bench-shs_top_r14
bench: bench-shs_top bench-shs_part
bench-shs_top bench-shs_part bench-shs_top_r14: bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff/$*.bench -j $(SIGNOFF_CORES)

# Coverage and mutants of the sign-off command, each level in its own folder
MUTANT_CORES ?= 5

.PHONY: mutants mutants-shs_top mutants-shs_part
mutants: mutants-shs_top mutants-shs_part
mutants-shs_top mutants-shs_part: mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage,mutants --out $(BUILD)/signoff/$*.mutants -j $(MUTANT_CORES)

# Own checks of the model and the cell report
.PHONY: model-tests cell-report-bad
model-tests:
	python3 -m unittest discover -s tests -p 'test_*.py'

cell-report-bad:
	@if python3 scripts/cell_report.py tests/cases/slvt_heavy.v --top slvt_heavy --max-banned-pct 3; then \
	  echo "cell-report-bad: the SLVT-heavy netlist passed the ban limit"; exit 1; fi
	@if report="$$(python3 scripts/cell_report.py tests/cases/slvt_heavy.v --top slvt_heavy --max-slvt-pct 35)" \
	  || ! grep -q '^FAIL: SLVT share' <<< "$$report"; then \
	  echo "cell-report-bad: the SLVT-heavy netlist passed the SLVT limit"; exit 1; fi
	@echo "cell-report-bad: the SLVT-heavy netlist failed the ban and the SLVT limits as expected"

# Early constraint checks: the placed DEF where the flow makes one, else the netlist
PART_EARLY_DB ?= $(or $(PART_PLACED_DEF),$(PART_NETLIST))
TOP_EARLY_DB ?= $(or $(wildcard $(TOP_PLACED_DEF)),$(TOP_NETLIST))

.PHONY: early early-shs_part early-shs_top
early: early-shs_part early-shs_top
early-shs_part: $(PART_EARLY_DB)
	$(SIGNOFF) run signoff/shs_part.toml --early $< --out $(BUILD)/signoff/shs_part.early -j $(SIGNOFF_CORES)
early-shs_top: $(TOP_EARLY_DB)
	$(SIGNOFF) run signoff/shs_top.toml --early $< --out $(BUILD)/signoff/shs_top.early -j $(SIGNOFF_CORES)

# Equivalence of the partition's last CI netlist with its RTL
PART_CI_NETLIST ?= $(PART_PLACED_NETLIST)

.PHONY: equivalence
equivalence: $(BUILD)/shs_part/equivalence/passed
$(eval $(call signature,$(BUILD)/shs_part/equivalence.sig,$(PART_CI_NETLIST) $(PART_NETLIST) $(PART_RTL) \
	$(EQUIVALENCE_INPUTS),$(EQUIVALENCE_SETTINGS)))
$(BUILD)/shs_part/equivalence/passed: $(BUILD)/shs_part/equivalence.sig
	@test -n "$(PART_CI_NETLIST)" || { echo "equivalence: the partition flow names no CI netlist"; exit 1; }
	$(call equivalence,shs_part,$(PART_CI_NETLIST),$(PART_RTL),$(BUILD)/shs_part/synth/stages,$(@D),fakeram7_64x256)
	touch $@

# Whole sign-off, outside CI, one level at a time, on the files that the configurations name
SIGNOFF_INPUTS_shs_part ?= $(PART_NETLIST) $(BUILD)/shs_part/final/shs_part.def $(BUILD)/shs_part/final/shs_part.gds
SIGNOFF_INPUTS_shs_top ?= $(TOP_NETLIST) $(BUILD)/shs_top/final/shs_top.def $(BUILD)/shs_top/final/shs_top.gds \
	$(BUILD)/shs_part/views/shs_part.lef $(BUILD)/shs_part/views/shs_part_ss.lib

SIGNOFF_INPUTS_shs_part_eco ?= $(PART_NETLIST) $(BUILD)/shs_part_eco/final/shs_part.def \
	$(BUILD)/shs_part_eco/final/shs_part.gds
SIGNOFF_INPUTS_shs_top_eco ?= $(TOP_NETLIST) $(BUILD)/shs_top_eco/final/shs_top.def $(BUILD)/shs_top_eco/final/shs_top.gds \
	$(BUILD)/shs_part_eco/views/shs_part.lef $(BUILD)/shs_part_eco/views/shs_part_ss.lib

SIGNOFF_INPUTS_shs_part_r12 ?= $(PART_NETLIST) $(BUILD)/shs_part_r12/final/shs_part.def \
	$(BUILD)/shs_part_r12/final/shs_part.gds
SIGNOFF_INPUTS_shs_top_r12 ?= $(TOP_NETLIST) $(BUILD)/shs_top_r12/final/shs_top.def $(BUILD)/shs_top_r12/final/shs_top.gds \
	$(BUILD)/shs_part_r12/views/shs_part.lef $(BUILD)/shs_part_r12/views/shs_part_ss.lib
SIGNOFF_INPUTS_shs_part_r12_eco ?= $(R2_COPY)/applied $(R2_PART_NETLIST) $(BUILD)/shs_part_r12_eco/final/shs_part.def \
	$(BUILD)/shs_part_r12_eco/final/shs_part.gds
SIGNOFF_INPUTS_shs_top_r12_eco ?= $(R2_COPY)/applied $(R2_TOP_NETLIST) $(BUILD)/shs_top_r12_eco/final/shs_top.def \
	$(BUILD)/shs_top_r12_eco/final/shs_top.gds $(BUILD)/shs_part_r12_eco/views/shs_part.lef \
	$(BUILD)/shs_part_r12_eco/views/shs_part_ss.lib
SIGNOFF_INPUTS_shs_part_1100 ?= $(R13_COPY)/applied $(R13_PART_NETLIST) $(BUILD)/shs_part_1100/final/shs_part.def \
	$(BUILD)/shs_part_1100/final/shs_part.gds
SIGNOFF_INPUTS_shs_top_1100 ?= $(R13_COPY)/applied $(R13_TOP_NETLIST) $(BUILD)/shs_top_1100/final/shs_top.def \
	$(BUILD)/shs_top_1100/final/shs_top.gds $(BUILD)/shs_part_1100/views/shs_part.lef \
	$(BUILD)/shs_part_1100/views/shs_part_ss.lib
SIGNOFF_INPUTS_shs_part_r11 ?= $(PART_NETLIST) $(BUILD)/shs_part_r11/final/shs_part.def \
	$(BUILD)/shs_part_r11/final/shs_part.gds
SIGNOFF_INPUTS_shs_top_r11 ?= $(TOP_NETLIST) $(BUILD)/shs_top_r11/final/shs_top.def $(BUILD)/shs_top_r11/final/shs_top.gds \
	$(BUILD)/shs_part_r11/views/shs_part.lef $(BUILD)/shs_part_r11/views/shs_part_ss.lib
SIGNOFF_INPUTS_shs_top_r14 ?= $(R14_COPY)/applied $(R14_TOP_NETLIST) $(R14_TOP_BUILD)/final/shs_top.def \
	$(R14_TOP_BUILD)/final/shs_top.gds $(BUILD)/shs_part_r12_eco/views/shs_part.lef \
	$(BUILD)/shs_part_r12_eco/views/shs_part_ss.lib
SIGNOFF_INPUTS_shs_top_r14_1100 ?= $(R14_COPY)/applied $(R14G_TOP_NETLIST) $(R14G_TOP_BUILD)/final/shs_top.def \
	$(R14G_TOP_BUILD)/final/shs_top.gds $(BUILD)/shs_part_1100/views/shs_part.lef \
	$(BUILD)/shs_part_1100/views/shs_part_ss.lib

WHOLE_SIGNOFF_CORES ?= 8

WHOLE_SIGNOFF_CONFIGS := shs_part shs_top shs_part_eco shs_top_eco shs_part_r11 shs_top_r11 shs_part_r12 shs_top_r12 \
	shs_part_r12_eco shs_top_r12_eco shs_part_1100 shs_top_1100 shs_top_r14 shs_top_r14_1100
.PHONY: $(foreach config,$(WHOLE_SIGNOFF_CONFIGS),signoff-$(config))
SIGNOFF_RUN_FLAGS ?=

$(foreach config,$(WHOLE_SIGNOFF_CONFIGS),signoff-$(config)): \
	signoff-%: $$(SIGNOFF_INPUTS_$$*)
	$(SIGNOFF) run signoff/$*.toml -j $(WHOLE_SIGNOFF_CORES) $(SIGNOFF_RUN_FLAGS)

# SLVT share (at most 35%) and the cells the kit update would ban (under 3%) in the
# final netlist of each level
.PHONY: final-cell-reports
final-cell-reports: $(BUILD)/shs_part/final/cell_report.txt $(BUILD)/shs_top/final/cell_report.txt
$(BUILD)/%/final/cell_report.txt: $(BUILD)/%/final/$$*.v scripts/cell_report.py
	python3 scripts/cell_report.py $< --top $* --max-slvt-pct 35 --max-banned-pct 3 > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	grep -E '^(cells|vt SLVT|banned_by_update)' $@

# Floorplan check of the routed partition, with the routed utilization tolerance, and
# its bad input: the same layout with the top 8% of its rows taken off the core must
# fail on utilization alone
.PHONY: part-check-routed part-check-routed-bad
part-check-routed: $(PART_FINAL)/shs_part.def
	$(PART_CHECK) --routed --def $<

part-check-routed-bad: $(PART_FINAL)/shs_part.def
	@mkdir -p $(BUILD)/checks
	python3 tests/shrink_core.py $< --drop-pct 8 > $(BUILD)/checks/shrunk_core.def
	@if $(PART_CHECK) --routed --def $(BUILD)/checks/shrunk_core.def > $(BUILD)/checks/shrunk_core.txt; then \
	  cat $(BUILD)/checks/shrunk_core.txt; echo "part-check-routed-bad: the shrunk core passed"; exit 1; fi
	@failed="$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(BUILD)/checks/shrunk_core.txt | xargs)"; \
	  grep '^FAIL' $(BUILD)/checks/shrunk_core.txt; \
	  [ "$$failed" = utilization ] || { echo "part-check-routed-bad: failed '$$failed', expected utilization"; exit 1; }; \
	  echo "part-check-routed-bad: the shrunk core failed on utilization as expected"

# make signoff-1.0: release 1.0. Both frozen levels rebuilt to GDS from the committed
# files and held to their checksums, the kit update, both ECO levels, the four whole
# sign-off runs and every own check. The builds run first, one step after another. Then
# three lanes run side by side: the partition's whole runs, the top's, and the own
# checks. Each of the top's runs waits for the partition's run of its configuration,
# whose report it reads for the partition's power and its own judgement of the
# partition's GDS. The check lane starts a minute after the partition's, so that their
# make runs do not check the same content signatures at the same moment. The checks that
# read the whole runs' reports come last. Each step runs in its own make run and log; a
# failed step does not stop the others, and the target fails when any step failed.
# SIGNOFF_RUN_FLAGS=--release makes the whole runs release runs.
SIGNOFF_BUILDS := frozen kit-update part-eco part-eco-views top-eco-final
SIGNOFF_PART_RUNS := signoff-shs_part signoff-shs_part_eco
SIGNOFF_TOP_RUNS := signoff-shs_top signoff-shs_top_eco
SIGNOFF_CHECKS := top-flow frozen-check-bad part-check part-check-routed part-check-routed-bad \
	check-scan-part check-scan-top check-fourstate final-cell-reports flat-timing \
	kit-check kit-check-part kit-check-bad part-eco-swap-bad top-eco-bad \
	eco-spef-scale eco-flat-timing eco-check-scan-part eco-check-scan-top eco-cell-reports \
	eco-count eco-unmoved eco-checks-bad pin-order-check pin-order-check-bad handoff
SIGNOFF_LAST := ir-split eco-ir-split
SIGNOFF_STEPS := $(SIGNOFF_BUILDS) $(SIGNOFF_PART_RUNS) $(SIGNOFF_TOP_RUNS) $(SIGNOFF_CHECKS) $(SIGNOFF_LAST)
WHOLE_SIGNOFF_CORES_LANE ?= 6

# make signoff-1.1: release 1.1, laid out on the updated kit, in the same lanes
SIGNOFF_R11_BUILDS := kit-update r11-layout
SIGNOFF_R11_PART_RUNS := signoff-shs_part_r11
SIGNOFF_R11_TOP_RUNS := signoff-shs_top_r11
SIGNOFF_R11_CHECKS := r11-part-check r11-part-check-routed r11-part-check-routed-bad r11-check-scan-part \
	r11-check-scan-top check-fourstate r11-cell-reports r11-cell-classes cell-classes-bad r11-flat-timing \
	r11-equivalence r11-pin-order-check r11-pin-order-check-bad handoff-r11
SIGNOFF_R11_LAST := r11-ir-split
SIGNOFF_R11_STEPS := $(SIGNOFF_R11_BUILDS) $(SIGNOFF_R11_PART_RUNS) $(SIGNOFF_R11_TOP_RUNS) $(SIGNOFF_R11_CHECKS) \
	$(SIGNOFF_R11_LAST)

# make signoff-1.2: release 1.2, its base layouts with spares and their metal-only ECO of
# revision 2, in the same lanes. Each top run waits for the partition run of its own
# configuration.
SIGNOFF_R12_BUILDS := kit-update r12-layout r2-synth eco12-layout
SIGNOFF_R12_PART_RUNS := signoff-shs_part_r12 signoff-shs_part_r12_eco
SIGNOFF_R12_TOP_RUNS := signoff-shs_top_r12 signoff-shs_top_r12_eco
SIGNOFF_R12_CHECKS := r12-part-check r12-part-check-routed r12-part-check-routed-bad r12-spare-check-bad \
	r12-check-scan-part r12-check-scan-top check-fourstate r12-cell-reports r12-cell-classes cell-classes-bad \
	r12-flat-timing r12-equivalence r12-pin-order-check r12-pin-order-check-bad handoff-r12 \
	eco12-part-arrivals eco12-part-arrivals-bad eco12-flat-timing eco12-check-scan-part eco12-check-scan-top \
	eco12-cell-reports eco12-cell-classes eco12-equivalence r2-equivalence-bad eco12-spare-use handoff-r12-eco
SIGNOFF_R12_LAST := r12-ir-split eco12-ir-split
SIGNOFF_R12_STEPS := $(SIGNOFF_R12_BUILDS) $(SIGNOFF_R12_PART_RUNS) $(SIGNOFF_R12_TOP_RUNS) $(SIGNOFF_R12_CHECKS) \
	$(SIGNOFF_R12_LAST)

# make signoff-1.3: release 1.3, the 1.1 GHz grade of both levels, in the same lanes, with
# the synthesized netlists of both revisions held to their checksums and the trial of
# the grade's ECO reserve. The 1.2 base is built first, since the grade's frozen check
# holds its ports, pins, pin order and outline to the base's DEFs.
SIGNOFF_R13_BUILDS := kit-update netlist-check netlist-check-bad r12-layout r13-layout
SIGNOFF_R13_PART_RUNS := signoff-shs_part_1100
SIGNOFF_R13_TOP_RUNS := signoff-shs_top_1100
SIGNOFF_R13_CHECKS := r13-part-check r13-part-check-routed r13-part-check-routed-bad r13-spare-check-bad \
	r13-check-scan-part r13-check-scan-top check-fourstate r13-cell-reports r13-cell-classes cell-classes-bad \
	r13-flat-timing r13-equivalence r13-pin-order-check r13-pin-order-check-bad handoff-r13 r13-trial
SIGNOFF_R13_LAST := r13-ir-split
SIGNOFF_R13_STEPS := $(SIGNOFF_R13_BUILDS) $(SIGNOFF_R13_PART_RUNS) $(SIGNOFF_R13_TOP_RUNS) $(SIGNOFF_R13_CHECKS) \
	$(SIGNOFF_R13_LAST)

# make signoff: release 1.4, the top of both grades laid out again from revision 2 with
# the descriptor taken at acceptance, over the partitions of release 1.2's ECO (1.0 GHz)
# and of release 1.3 (1.1 GHz), in the same lanes. The 1.2 base is built first, since
# both tops' frozen checks read its DEF and the ECO partition starts from it. Each top
# run waits for the partition run of its own grade.
SIGNOFF_R14_BUILDS := kit-update netlist-check netlist-check-bad r12-layout eco12-part-gds eco12-part-views \
	r13-part r14-synth r14-layout
SIGNOFF_R14_PART_RUNS := signoff-shs_part_r12_eco signoff-shs_part_1100
SIGNOFF_R14_TOP_RUNS := signoff-shs_top_r14 signoff-shs_top_r14_1100
SIGNOFF_R14_CHECKS := r14-fourstate r14-assertion-bad r14-descriptor-bad r14-flat-timing r14-1100-flat-timing \
	r14-check-scan-top r14-1100-check-scan-top eco12-check-scan-part r13-check-scan-part \
	r14-cell-reports r14-1100-cell-reports r14-cell-classes r14-1100-cell-classes cell-classes-bad \
	r14-pin-order-check r14-1100-pin-order-check r13-pin-order-check-bad r13-part-check-routed \
	eco12-equivalence r13-equivalence handoff-r14 handoff-r14-1100
SIGNOFF_R14_LAST := r14-ir-split r14-1100-ir-split
SIGNOFF_R14_STEPS := $(SIGNOFF_R14_BUILDS) $(SIGNOFF_R14_PART_RUNS) $(SIGNOFF_R14_TOP_RUNS) $(SIGNOFF_R14_CHECKS) \
	$(SIGNOFF_R14_LAST)

# The folder of the step logs and statuses; a release run beside another in the same
# tree takes its own
SIGNOFF_STEP_DIR ?= $(BUILD)/steps
signoff_lane = for step in $(1); do \
	  $(MAKE) --no-print-directory ci-step STEP=$$step STEP_DIR=$(SIGNOFF_STEP_DIR) WHOLE_SIGNOFF_CORES=$(WHOLE_SIGNOFF_CORES_LANE); done
signoff_wait = until [ -e $(SIGNOFF_STEP_DIR)/$(1).status ]; do sleep 20; done

# $(call signoff_verdict,STEPS): the count of steps and of those that failed
define signoff_verdict
	@failed=0; for step in $(1); do \
	  grep -qs '^passed' $(SIGNOFF_STEP_DIR)/$$step.status || failed=$$((failed + 1)); done; \
	echo "signoff: $(words $(1)) steps, $$failed failed; logs in $(SIGNOFF_STEP_DIR)"; \
	test $$failed -eq 0
endef

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3
signoff-1.0:
	@rm -rf $(SIGNOFF_STEP_DIR) && mkdir -p $(SIGNOFF_STEP_DIR)
	@$(call signoff_lane,$(SIGNOFF_BUILDS))
	@( $(call signoff_lane,$(SIGNOFF_PART_RUNS)) ) & \
	  ( $(call signoff_wait,signoff-shs_part); $(call signoff_lane,signoff-shs_top); \
	    $(call signoff_wait,signoff-shs_part_eco); \
	    $(call signoff_lane,signoff-shs_top_eco) ) & \
	  ( sleep 60; $(call signoff_lane,$(SIGNOFF_CHECKS)) ) & wait
	@$(call signoff_lane,$(SIGNOFF_LAST))
	$(call signoff_verdict,$(SIGNOFF_STEPS))

signoff-1.1:
	@rm -rf $(SIGNOFF_STEP_DIR) && mkdir -p $(SIGNOFF_STEP_DIR)
	@$(call signoff_lane,$(SIGNOFF_R11_BUILDS))
	@( $(call signoff_lane,$(SIGNOFF_R11_PART_RUNS)) ) & \
	  ( $(call signoff_wait,signoff-shs_part_r11); $(call signoff_lane,$(SIGNOFF_R11_TOP_RUNS)) ) & \
	  ( sleep 60; $(call signoff_lane,$(SIGNOFF_R11_CHECKS)) ) & wait
	@$(call signoff_lane,$(SIGNOFF_R11_LAST))
	$(call signoff_verdict,$(SIGNOFF_R11_STEPS))

signoff-1.2:
	@rm -rf $(SIGNOFF_STEP_DIR) && mkdir -p $(SIGNOFF_STEP_DIR)
	@$(call signoff_lane,$(SIGNOFF_R12_BUILDS))
	@( $(call signoff_lane,$(SIGNOFF_R12_PART_RUNS)) ) & \
	  ( $(call signoff_wait,signoff-shs_part_r12); $(call signoff_lane,signoff-shs_top_r12); \
	    $(call signoff_wait,signoff-shs_part_r12_eco); $(call signoff_lane,signoff-shs_top_r12_eco) ) & \
	  ( sleep 60; $(call signoff_lane,$(SIGNOFF_R12_CHECKS)) ) & wait
	@$(call signoff_lane,$(SIGNOFF_R12_LAST))
	$(call signoff_verdict,$(SIGNOFF_R12_STEPS))

signoff-1.3:
	@rm -rf $(SIGNOFF_STEP_DIR) && mkdir -p $(SIGNOFF_STEP_DIR)
	@$(call signoff_lane,$(SIGNOFF_R13_BUILDS))
	@( $(call signoff_lane,$(SIGNOFF_R13_PART_RUNS)) ) & \
	  ( $(call signoff_wait,signoff-shs_part_1100); $(call signoff_lane,$(SIGNOFF_R13_TOP_RUNS)) ) & \
	  ( sleep 60; $(call signoff_lane,$(SIGNOFF_R13_CHECKS)) ) & wait
	@$(call signoff_lane,$(SIGNOFF_R13_LAST))
	$(call signoff_verdict,$(SIGNOFF_R13_STEPS))

signoff:
	@rm -rf $(SIGNOFF_STEP_DIR) && mkdir -p $(SIGNOFF_STEP_DIR)
	@$(call signoff_lane,$(SIGNOFF_R14_BUILDS))
	@( $(call signoff_lane,$(SIGNOFF_R14_PART_RUNS)) ) & \
	  ( $(call signoff_wait,signoff-shs_part_r12_eco); $(call signoff_lane,signoff-shs_top_r14); \
	    $(call signoff_wait,signoff-shs_part_1100); $(call signoff_lane,signoff-shs_top_r14_1100) ) & \
	  ( sleep 60; $(call signoff_lane,$(SIGNOFF_R14_CHECKS)) ) & wait
	@$(call signoff_lane,$(SIGNOFF_R14_LAST))
	$(call signoff_verdict,$(SIGNOFF_R14_STEPS))

# The synthesized netlists of both revisions, which releases 1.0 to 1.2 are built from,
# against their recorded checksums; and the bad input, one checksum changed
NETLIST_SUMS := runs/netlists.sha256
NETLIST_FILES := shs_part/synth/shs_part.v shs_top/synth/shs_top.v shs_part_r2/synth/shs_part.v shs_top_r2/synth/shs_top.v

.PHONY: netlist-check netlist-check-bad netlist-record
netlist-check: $(addprefix $(BUILD)/,$(NETLIST_FILES))
	@test -s $(NETLIST_SUMS) || { echo "netlist-check: $(NETLIST_SUMS) is missing"; exit 1; }
	@[ "$$(grep -vc '^#' $(NETLIST_SUMS))" = $(words $(NETLIST_FILES)) ] || { echo "netlist-check: $(NETLIST_SUMS) lists another count of files"; exit 1; }
	@grep -v '^#' $(abspath $(NETLIST_SUMS)) | (cd $(BUILD) && sha256sum --strict -c -)
	@echo "netlist-check: $(words $(NETLIST_FILES)) synthesized netlists equal their recorded checksums"

netlist-check-bad: $(addprefix $(BUILD)/,$(NETLIST_FILES))
	@mkdir -p $(BUILD)/checks
	sed '/shs_part_r2\/synth\/shs_part.v$$/ { s/^0/1/; t; s/^./0/; }' $(NETLIST_SUMS) > $(BUILD)/checks/netlists_bad.sha256
	@if $(MAKE) --no-print-directory netlist-check NETLIST_SUMS=$(BUILD)/checks/netlists_bad.sha256 > $(BUILD)/checks/netlists_bad.txt 2>&1; then \
	  cat $(BUILD)/checks/netlists_bad.txt; echo "netlist-check-bad: a changed checksum passed"; exit 1; fi
	@grep -q 'shs_part_r2/synth/shs_part.v: FAILED' $(BUILD)/checks/netlists_bad.txt \
	  || { cat $(BUILD)/checks/netlists_bad.txt; echo "netlist-check-bad: failed, but not on revision 2's partition"; exit 1; }
	@echo "netlist-check-bad: the changed checksum of revision 2's partition netlist failed as expected"

# Writes the checksums of the current netlists; run once, when a netlist is meant to change
netlist-record: $(addprefix $(BUILD)/,$(NETLIST_FILES))
	{ echo "# Generated by 'make netlist-record' from the synthesized netlists; checked by 'make netlist-check'"; \
	  cd $(BUILD) && sha256sum $(NETLIST_FILES); } > $(NETLIST_SUMS).new
	mv $(NETLIST_SUMS).new $(NETLIST_SUMS)

# CI: chains of steps side by side, each step in its own make run and log
# The partition's chain lays out release 1.3's partition, the 1.1 GHz grade, through
# placement, on the updated kit that it builds first. A chain that starts with @STEP waits for that step of
# another chain and fails its own steps unrun when STEP failed, so that the kit's
# checks never write the kit in a make run of their own beside the layout. Release
# 1.4's bench waits for the kit too, since its configuration's corners read it.
PART_FLOW_TARGET ?= ci-r13-place
PART_CHECK_TARGET ?= r13-part-check

CI_CHAINS := installed \
	bench-shs_top,mutants-shs_top \
	bench-shs_part,mutants-shs_part \
	@kit-update,rtl-r14,bench-shs_top_r14,r14-fourstate,r14-assertion-bad,r14-descriptor-bad \
	kit-update,r13-synth,$(PART_FLOW_TARGET),$(PART_CHECK_TARGET),ci-r13-equivalence,ci-r13-early,ci-r13-check-scan-part,ci-r13-check-scan-bad,r13-spare-check-bad \
	synth-top,early-shs_top,model-tests,cell-report-bad,cell-classes-bad,slack-correlation-bad,ir-split-bad,check-fourstate,check-fourstate-bad \
	@kit-update,kit-check,kit-check-bad
CI_STEPS = $(filter-out @%,$(subst $(comma), ,$(CI_CHAINS)))

.PHONY: ci ci-step installed
installed: tools
	command -v $(SIGNOFF) verilator python3

ci:
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	@for chain in $(CI_CHAINS); do \
	  ( blocked=; \
	    for step in $${chain//,/ }; do \
	      if [[ $$step == @* ]]; then \
	        until [ -e $(BUILD)/ci/$${step#@}.status ]; do sleep 5; done; \
	        grep -qs '^passed' $(BUILD)/ci/$${step#@}.status || blocked=$${step#@}; \
	      elif [ -n "$$blocked" ]; then \
	        echo "failed 0 s, not run as $$blocked failed" > $(BUILD)/ci/$$step.status; \
	        echo "step $$step: $$(cat $(BUILD)/ci/$$step.status)"; \
	      else \
	        $(MAKE) --no-print-directory ci-step STEP=$$step; \
	      fi; \
	    done ) & \
	done; wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qs '^passed' $(BUILD)/ci/$$step.status; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release 1.2's base partition through placement with its spares, each check on the
# placed database in a folder of its own
CI_R12_CHECKS := $(R12_CHECKS)/ci

.PHONY: ci-r12-place ci-r12-equivalence ci-r12-early ci-r12-check-scan-part ci-r12-check-scan-bad
ci-r12-place: $(PART_NETLIST) $(KIT_STAMP)
	$(MAKE) --no-print-directory $(R12_PART_VARS) part-place $(R12_PART_BUILD)/reports/spares_5_place.txt

ci-r12-check-scan-part ci-r12-check-scan-bad: ci-r12-%:
	$(MAKE) --no-print-directory $(R12_PART_VARS) CHECKS_BUILD=$(CI_R12_CHECKS) $*

ci-r12-early: $(R12_PART_BUILD)/5_place.def
	$(SIGNOFF) run signoff/shs_part_r12.toml --early $< --out $(BUILD)/signoff/shs_part_r12.early -j $(SIGNOFF_CORES)

ci-r12-equivalence: $(CI_R12_CHECKS)/equivalence/passed
$(eval $(call signature,$(CI_R12_CHECKS)/equivalence.sig,$(R12_PART_BUILD)/5_place.v $(PART_NETLIST) $(PART_RTL) \
	$(EQUIVALENCE_INPUTS),$(EQUIVALENCE_SETTINGS)))
$(CI_R12_CHECKS)/equivalence/passed: $(CI_R12_CHECKS)/equivalence.sig
	$(call equivalence,shs_part,$(R12_PART_BUILD)/5_place.v,$(PART_RTL),$(BUILD)/shs_part/synth/stages,$(@D),fakeram7_64x256)
	touch $@

# Release 1.3's partition through placement, each check on the placed database in a
# folder of its own
CI_R13_CHECKS := $(R13_CHECKS)/ci

.PHONY: ci-r13-place ci-r13-equivalence ci-r13-early ci-r13-check-scan-part ci-r13-check-scan-bad
ci-r13-place: r13-part-place

ci-r13-check-scan-part ci-r13-check-scan-bad: ci-r13-%:
	$(MAKE) --no-print-directory $(R13_PART_VARS) CHECKS_BUILD=$(CI_R13_CHECKS) $*

ci-r13-early: $(R13_PART_BUILD)/5_place.def
	$(SIGNOFF) run signoff/shs_part_1100.toml --early $< --out $(BUILD)/signoff/shs_part_1100.early -j $(SIGNOFF_CORES)

ci-r13-equivalence: $(CI_R13_CHECKS)/equivalence/passed
$(eval $(call signature,$(CI_R13_CHECKS)/equivalence.sig,$(R13_PART_BUILD)/5_place.v $(R13_PART_NETLIST) $(R13_PART_RTL) \
	$(EQUIVALENCE_INPUTS),$(EQUIVALENCE_SETTINGS)))
$(CI_R13_CHECKS)/equivalence/passed: $(CI_R13_CHECKS)/equivalence.sig
	$(call equivalence,shs_part,$(R13_PART_BUILD)/5_place.v,$(R13_PART_RTL),$(R13_PART_BUILD)/synth/stages,$(@D),fakeram7_64x256)
	touch $@

STEP_DIR ?= $(BUILD)/ci

ci-step:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(STEP) > $(STEP_DIR)/$(STEP).log 2>&1; then result=passed; else result=failed; fi; \
	echo "$$result $$(( $$(date +%s) - start )) s" > $(STEP_DIR)/$(STEP).status; \
	echo "step $(STEP): $$(cat $(STEP_DIR)/$(STEP).status)"; \
	if [ $$result = failed ]; then tail -n 25 $(STEP_DIR)/$(STEP).log | sed 's/^/  | /'; fi
