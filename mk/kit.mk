# Late kit update: the installed platform copied to build/kit and updated there, and its check

KIT_SOURCE ?= $(FLOW_HOME)/platforms/asap7
KIT_BUILD := $(BUILD)/kit
KIT_DIR := $(KIT_BUILD)/asap7
KIT_STAMP := $(KIT_BUILD)/kit.sha256
KIT_CPUS ?= 0-2
KIT_THREADS ?= 3
OPENROAD ?= openroad
STA ?= sta

# Every installed file is copied, so every one is an input. A missing platform leaves
# one path that does not exist, and the signature then fails on it when the kit is made.
KIT_INPUTS := $(or $(shell find $(KIT_SOURCE) -type f 2> /dev/null | LC_ALL=C sort),$(KIT_SOURCE)/config.mk)

.PHONY: kit-update kit-check kit-check-bad kit-check-part
kit-update: $(KIT_STAMP)

$(eval $(call signature,$(KIT_BUILD)/kit.sig,scripts/kit_update.py $(KIT_INPUTS),source=$(KIT_SOURCE)))

# The stamp holds a checksum of every file of the updated platform, so that a stage that
# signs it reruns only when the kit's content changes.
$(KIT_STAMP): $(KIT_BUILD)/kit.sig
	@start=$$(date +%s); \
	taskset -c $(KIT_CPUS) python3 scripts/kit_update.py $(KIT_SOURCE) $(KIT_BUILD) --jobs $(KIT_THREADS) \
	  > $(KIT_BUILD)/kit_update.log 2>&1 || { cat $(KIT_BUILD)/kit_update.log; exit 1; }; \
	echo "kit-update: took $$(( $$(date +%s) - start )) s"
	@sed -n '/^Banned/,/^Unchanged/p' $(KIT_BUILD)/README
	cd $(KIT_BUILD) && find asap7 -type f | LC_ALL=C sort | xargs sha256sum > $(@F).new && mv $(@F).new $(@F)

# Check runs
KIT_CHECK := $(KIT_BUILD)/check
KIT_CHECK_BAD := $(KIT_BUILD)/check_bad
KIT_LAYERS := M1,M2,M3,M4,M5,M6,M7
KIT_TECH_LEF = $(KIT_SOURCE)/lef/asap7_tech_1x_201209.lef
KIT_INSTALLED_RULES = $(KIT_SOURCE)/rcx_patterns.rules
KIT_UPDATED_RULES = $(KIT_DIR)/rcx_patterns.rules

# $(call kit_extract,TOOL,RULES,OUT[,DEF,LEFS]): nets of the DEF, or of the test block
# when no DEF is given, extracted with RULES into OUT
define kit_extract
	KIT_CHECK_STEP=extract KIT_CHECK_OUT=$(3) KIT_CHECK_THREADS=1 KIT_CHECK_RULES=$(2) \
	  KIT_CHECK_TECH_LEF=$(KIT_TECH_LEF) KIT_CHECK_DEF='$(4)' KIT_CHECK_LEFS='$(5)' \
	  taskset -c $(KIT_CPUS) $(1) -exit -no_init scripts/kit_rc_check.tcl > $(basename $(3)).log 2>&1 \
	  || { tail -n 20 $(basename $(3)).log; echo "kit: extraction into $(3) failed"; exit 1; }
endef

# $(call kit_liberty,LIB_DIR,OUT): cells of every Liberty file in LIB_DIR, run in the background
define kit_liberty
	KIT_CHECK_STEP=liberty KIT_CHECK_OUT=$(2) KIT_CHECK_LIB_DIR=$(1) \
	  taskset -c $(KIT_CPUS) $(STA) -no_init -no_splash -exit scripts/kit_rc_check.tcl > $(basename $(2)).log 2>&1
endef

# $(call kit_wait,OUT...): wait for the background listings, and show the log of any that failed
define kit_wait
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  if [ $$status != 0 ]; then for out in $(1); do tail -n 5 $$(dirname $$out)/$$(basename $$out .txt).log; done; exit 1; fi
endef

# Updated Liberty against the installed one, and the test block extracted by the router
# and by OpenROAD with both sets of rules
kit-check: $(KIT_STAMP)
	@rm -rf $(KIT_CHECK) && mkdir -p $(KIT_CHECK)
	@start=$$(date +%s); pids=; \
	$(call kit_liberty,$(KIT_SOURCE)/lib/NLDM,$(KIT_CHECK)/liberty_installed.txt) & pids="$$pids $$!"; \
	$(call kit_liberty,$(KIT_DIR)/lib/NLDM,$(KIT_CHECK)/liberty_updated.txt) & pids="$$pids $$!"; \
	$(call kit_extract,$(PNR),$(KIT_INSTALLED_RULES),$(KIT_CHECK)/block_router_installed.tsv); \
	$(call kit_extract,$(PNR),$(KIT_UPDATED_RULES),$(KIT_CHECK)/block_router_updated.tsv); \
	$(call kit_extract,$(OPENROAD),$(KIT_INSTALLED_RULES),$(KIT_CHECK)/block_openroad_installed.tsv); \
	$(call kit_extract,$(OPENROAD),$(KIT_UPDATED_RULES),$(KIT_CHECK)/block_openroad_updated.tsv); \
	$(call kit_wait,$(KIT_CHECK)/liberty_installed.txt $(KIT_CHECK)/liberty_updated.txt); \
	echo "kit-check: tool runs took $$(( $$(date +%s) - start )) s"
	@status=0; \
	python3 scripts/kit_rc_check.py liberty --installed $(KIT_CHECK)/liberty_installed.txt \
	  --updated $(KIT_CHECK)/liberty_updated.txt --banned $(KIT_BUILD)/banned_cells.txt || status=1; \
	for tool in router openroad; do \
	  python3 scripts/kit_rc_check.py rc --installed $(KIT_CHECK)/block_$${tool}_installed.tsv \
	    --updated $(KIT_CHECK)/block_$${tool}_updated.tsv --layers $(KIT_LAYERS) --groups alone,stack \
	    --title "test block, $$tool extraction" || status=1; \
	done; \
	exit $$status

# The routed partition, outside CI. Only M2 and M3 carry nets that lie on one layer alone.
# The DEF is not a prerequisite, so that this check never starts the partition's flow.
KIT_PART_DEF ?= $(BUILD)/shs_part/final/shs_part.def
KIT_PART_LEFS ?= $(foreach flavor,R L SL,$(KIT_SOURCE)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(KIT_SOURCE)/lef/fakeram7_64x256.lef
KIT_PART_REQUIRE ?= M2,M3
KIT_CHECK_PART := $(KIT_BUILD)/check_part

kit-check-part: $(KIT_STAMP)
	@test -f $(KIT_PART_DEF) || { echo "kit-check-part: no routed partition at $(KIT_PART_DEF)"; exit 1; }
	@rm -rf $(KIT_CHECK_PART) && mkdir -p $(KIT_CHECK_PART)
	@start=$$(date +%s); \
	$(call kit_extract,$(PNR),$(KIT_INSTALLED_RULES),$(KIT_CHECK_PART)/router_installed.tsv,$(KIT_PART_DEF),$(KIT_PART_LEFS)); \
	$(call kit_extract,$(PNR),$(KIT_UPDATED_RULES),$(KIT_CHECK_PART)/router_updated.tsv,$(KIT_PART_DEF),$(KIT_PART_LEFS)); \
	$(call kit_extract,$(OPENROAD),$(KIT_INSTALLED_RULES),$(KIT_CHECK_PART)/openroad_installed.tsv,$(KIT_PART_DEF),$(KIT_PART_LEFS)); \
	$(call kit_extract,$(OPENROAD),$(KIT_UPDATED_RULES),$(KIT_CHECK_PART)/openroad_updated.tsv,$(KIT_PART_DEF),$(KIT_PART_LEFS)); \
	echo "kit-check-part: tool runs took $$(( $$(date +%s) - start )) s"
	@status=0; \
	for tool in router openroad; do \
	  python3 scripts/kit_rc_check.py rc --installed $(KIT_CHECK_PART)/$${tool}_installed.tsv \
	    --updated $(KIT_CHECK_PART)/$${tool}_updated.tsv --layers $(KIT_LAYERS) --require $(KIT_PART_REQUIRE) \
	    --title "$(KIT_PART_DEF), $$tool extraction" || status=1; \
	done; \
	exit $$status

# Bad inputs: the installed rules given as updated must fail on every layer's ratio, and
# the installed Liberty given as updated must fail on the banned cells left in it.
# $(call kit_expect_fail,ARGUMENTS,PATTERN,COUNT): the check must fail with COUNT lines that match PATTERN
define kit_expect_fail
	@if python3 scripts/kit_rc_check.py $(1) > $(KIT_CHECK_BAD)/out.txt; then \
	  cat $(KIT_CHECK_BAD)/out.txt; echo "kit-check-bad: the bad input passed"; exit 1; fi; \
	found=$$(grep -c -E '$(2)' $(KIT_CHECK_BAD)/out.txt || true); \
	if [ "$$found" -lt $(3) ]; then cat $(KIT_CHECK_BAD)/out.txt; \
	  echo "kit-check-bad: $$found of $(3) failures on '$(2)'"; exit 1; fi; \
	echo "kit-check-bad: failed as expected, $$found lines on '$(2)'"
endef

kit-check-bad: $(KIT_STAMP)
	@rm -rf $(KIT_CHECK_BAD) && mkdir -p $(KIT_CHECK_BAD)
	@pids=; \
	$(call kit_liberty,$(KIT_SOURCE)/lib/NLDM,$(KIT_CHECK_BAD)/liberty_installed.txt) & pids="$$pids $$!"; \
	$(call kit_extract,$(PNR),$(KIT_INSTALLED_RULES),$(KIT_CHECK_BAD)/router_installed.tsv); \
	$(call kit_extract,$(PNR),$(KIT_INSTALLED_RULES),$(KIT_CHECK_BAD)/router_unscaled.tsv); \
	$(call kit_extract,$(OPENROAD),$(KIT_INSTALLED_RULES),$(KIT_CHECK_BAD)/openroad_installed.tsv); \
	$(call kit_extract,$(OPENROAD),$(KIT_INSTALLED_RULES),$(KIT_CHECK_BAD)/openroad_unscaled.tsv); \
	$(call kit_wait,$(KIT_CHECK_BAD)/liberty_installed.txt)
	$(call kit_expect_fail,rc --installed $(KIT_CHECK_BAD)/router_installed.tsv --updated $(KIT_CHECK_BAD)/router_unscaled.tsv \
	  --layers $(KIT_LAYERS) --groups alone$(comma)stack,^FAIL: M[1-7] (alone|stack): ratio 1.0000,14)
	$(call kit_expect_fail,rc --installed $(KIT_CHECK_BAD)/openroad_installed.tsv --updated $(KIT_CHECK_BAD)/openroad_unscaled.tsv \
	  --layers $(KIT_LAYERS) --groups alone$(comma)stack,^FAIL: M[1-7] (alone|stack): ratio 1.0000,14)
	$(call kit_expect_fail,liberty --installed $(KIT_CHECK_BAD)/liberty_installed.txt \
	  --updated $(KIT_CHECK_BAD)/liberty_installed.txt --banned $(KIT_BUILD)/banned_cells.txt,^FAIL: banned cell left,1)
