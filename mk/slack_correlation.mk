# Endpoint slack of the routed levels on the repair stages' parasitics against extracted ones

SLACK_BUILD ?= $(BUILD)
SLACK_OUT ?= $(BUILD)/slack_correlation
SLACK_CPUS ?= 4-7
SLACK_THREADS ?= 4
SLACK_PART_DB ?= $(SLACK_BUILD)/shs_part/final/shs_part.odb
SLACK_PART_SPEF ?= $(SLACK_BUILD)/shs_part/final/shs_part.spef
SLACK_PART_VIEWS ?= $(SLACK_BUILD)/shs_part/views
SLACK_TOP_DB ?= $(SLACK_BUILD)/shs_top/final/shs_top.odb
SLACK_TOP_SPEF ?= $(SLACK_BUILD)/shs_top/final/shs_top.spef
SLACK_LEVELS := shs_part shs_top
SLACK_VIEWS := placement groute extracted
SLACK_TABLES := $(foreach level,$(SLACK_LEVELS),$(foreach view,$(SLACK_VIEWS),$(SLACK_OUT)/$(level)/$(view).tsv))

# The stages' own environment, with the build folder moved to the output so that
# nothing of the measured build can be written.
slack_part_env = $(part_env) PART_BUILD=$(SLACK_OUT)/shs_part
slack_top_env = $(top_env) TOP_BUILD=$(SLACK_OUT)/shs_top \
	PART_LEF=$(SLACK_PART_VIEWS)/shs_part.lef PART_LIB=$(SLACK_PART_VIEWS)/shs_part_ss.lib

# $(call slack_run,LEVEL,ENVIRONMENT,DATABASE,SPEF): the three views of one level in the router's shell
define slack_run
	@test -n "$(PNR)" || { echo "slack-correlation: PNR names no router; tools/tools.mk sets it"; exit 1; }
	@rm -rf $(SLACK_OUT)/$(1) && mkdir -p $(SLACK_OUT)/$(1)
	@start=$$(date +%s); \
	  $(2) SLACK_LEVEL=$(1) SLACK_DB=$(3) SLACK_SPEF=$(4) SLACK_OUT=$(SLACK_OUT)/$(1) SLACK_THREADS=$(SLACK_THREADS) \
	  taskset -c $(SLACK_CPUS) $(PNR) -exit -no_init scripts/slack_correlation.tcl > $(SLACK_OUT)/$(1)/run.log 2>&1 \
	  || { tail -n 20 $(SLACK_OUT)/$(1)/run.log; echo "slack-correlation: $(1) failed, see $(SLACK_OUT)/$(1)/run.log"; exit 1; }; \
	  echo "slack-correlation: $(1) took $$(( $$(date +%s) - start )) s"
	@grep -e '^slack correlation:' -e ' worst ' $(SLACK_OUT)/$(1)/run.log
endef

.PHONY: slack-correlation slack-correlation-bad
slack-correlation:
	$(call slack_run,shs_part,$(slack_part_env),$(SLACK_PART_DB),$(SLACK_PART_SPEF))
	$(call slack_run,shs_top,$(slack_top_env),$(SLACK_TOP_DB),$(SLACK_TOP_SPEF))
	python3 scripts/slack_correlation.py $(SLACK_TABLES) --out $(SLACK_OUT)/tables.rst
	@echo "slack-correlation: tables in $(SLACK_OUT)/tables.rst"

# Bad input: a placement view with a line of three slacks and one endpoint left out
# must fail on both
slack-correlation-bad:
	@mkdir -p $(SLACK_OUT)
	@if python3 scripts/slack_correlation.py tests/cases/slack_correlation_bad.tsv \
	  tests/cases/slack_correlation/groute.tsv tests/cases/slack_correlation/extracted.tsv > $(SLACK_OUT)/bad.txt; then \
	  cat $(SLACK_OUT)/bad.txt; echo "slack-correlation-bad: the bad table passed"; exit 1; fi
	@cat $(SLACK_OUT)/bad.txt
	@grep -q '^FAIL: .*unparsed line' $(SLACK_OUT)/bad.txt && grep -q '^FAIL: .*only in the extracted view' $(SLACK_OUT)/bad.txt \
	  || { echo "slack-correlation-bad: failed, but not on both faults"; exit 1; }
	@echo "slack-correlation-bad: the bad table failed on both faults as expected"
