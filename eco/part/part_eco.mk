# ECO of the routed partition for the late kit update, its GDS and its views

PART_ECO := eco/part
PART_ECO_BUILD := build/shs_part_eco
PART_ECO_FINAL := $(PART_ECO_BUILD)/final
PART_ECO_VIEWS := $(PART_ECO_BUILD)/views
PART_ECO_START := build/shs_part/final/shs_part.odb
PART_ECO_CPUS ?= 6-9

# The updated kit, from the kit update's stage
KIT_BUILD ?= build/kit
KIT_DIR ?= $(KIT_BUILD)/asap7
PART_ECO_BANNED ?= $(KIT_BUILD)/banned_cells.txt
PART_ECO_DONT_USE ?= $(KIT_BUILD)/dont_use.tcl
PART_ECO_KIT_FILES := $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules $(PART_ECO_BANNED) $(PART_ECO_DONT_USE)
PART_ECO_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeram7_64x256.lef

part_eco_env = PART_FLOW=$(PART_FLOW) PART_SETTINGS=$(PART_FLOW)/settings.tcl PART_BUILD=$(PART_ECO_BUILD) PART_SDC=$(PART_SDC) PLATFORM_DIR=$(KIT_DIR) \
	ECO_START=$(PART_ECO_START) KIT_BANNED=$(PART_ECO_BANNED) KIT_DONT_USE=$(PART_ECO_DONT_USE)

# $(call part_eco_run,SCRIPT,VARIABLES,LOG): one script in the router's shell, pinned to PART_ECO_CPUS
define part_eco_run
	@test -n "$(PNR)" || { echo "part-eco: PNR names no router; tools/tools.mk sets it"; exit 1; }
	@mkdir -p $(PART_ECO_BUILD)/logs
	@start=$$(date +%s); \
	  $(part_eco_env) $(2) taskset -c $(PART_ECO_CPUS) $(PNR) -exit -no_init $(1) > $(PART_ECO_BUILD)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(PART_ECO_BUILD)/logs/$(3).log; echo "part-eco: $(3) failed, see $(PART_ECO_BUILD)/logs/$(3).log"; exit 1; }; \
	  echo "part-eco: $(3) took $$(( $$(date +%s) - start )) s"
endef

# The kit's files are made by its own stage.
$(PART_ECO_KIT_FILES): $(KIT_STAMP) ;

# ECO stage
$(eval $(call signature,$(PART_ECO_BUILD)/sig/eco,$(PART_ECO_START) $(KIT_STAMP) $(PART_ECO_KIT_FILES) $(PART_SDC) \
	$(PART_COMMON) $(PART_FLOW)/settings.tcl $(PART_ECO)/eco.tcl $(PART_ECO)/swap.tcl $(PART_ECO)/part_eco.mk,\
	$(PNR_VERSION)))
$(PART_ECO_FINAL)/shs_part.def: $(PART_ECO_BUILD)/sig/eco
	$(call part_eco_run,$(PART_ECO)/eco.tcl,,eco)
	@cat $(PART_ECO_BUILD)/reports/eco_before_slack.rpt $(PART_ECO_BUILD)/reports/eco_after_slack.rpt \
	  $(PART_ECO_BUILD)/reports/eco_summary.rpt

$(PART_ECO_FINAL)/shs_part.odb $(PART_ECO_FINAL)/shs_part.v $(PART_ECO_FINAL)/shs_part.spef \
	$(foreach corner,ss tt ff,$(PART_ECO_FINAL)/shs_part_$(corner).spef): $(PART_ECO_FINAL)/shs_part.def ;

# GDS, streamed by the frozen script with the same cell layouts
# KLayout reads relative LEF paths from the DEF's folder, so the kit's are made absolute.
$(PART_ECO_FINAL)/shs_part.gds: $(PART_ECO_FINAL)/shs_part.def $(PART_FLOW)/stream.py
	$(KLAYOUT_PYTHON) $(PART_FLOW)/stream.py --def $< --tech $(abspath $(KIT_DIR))/KLayout/asap7.lyt \
	  $(foreach lef,$(abspath $(PART_ECO_LEFS)),--lef $(lef)) $(foreach gds,$(PART_GDS_CELLS),--cells $(gds)) \
	  --black-box 'fakeram7_.*' --out $@ > $(PART_ECO_BUILD)/logs/stream.log 2>&1 \
	  || { cat $(PART_ECO_BUILD)/logs/stream.log; exit 1; }
	@tail -n 1 $(PART_ECO_BUILD)/logs/stream.log

# Views, by the frozen script, each corner in a session of its own
$(eval $(call signature,$(PART_ECO_BUILD)/sig/views,$(PART_ECO_FINAL)/shs_part.def $(PART_ECO_FINAL)/shs_part.spef \
	$(KIT_STAMP) $(PART_SDC) $(PART_COMMON) $(PART_FLOW)/settings.tcl $(PART_FLOW)/views.tcl,\
	$(PNR_VERSION) $(PART_VIEW_CORNERS)))
$(PART_ECO_VIEWS)/shs_part_%.lib: $(PART_ECO_BUILD)/sig/views
	$(call part_eco_run,$(PART_FLOW)/views.tcl,VIEW_CORNER=$*,views_$*)

# The LEF is written in the SS session.
$(PART_ECO_VIEWS)/shs_part.lef: $(foreach corner,$(PART_VIEW_CORNERS),$(PART_ECO_VIEWS)/shs_part_$(corner).lib) ;

# Swap check: banned cells planted in a copy of the frozen layout must fail the check of
# banned cells, the swap must replace each of them by its LVT twin, and a whole ECO run
# on the planted copy must swap them all and leave none
PART_ECO_PLANTED := 40
PART_ECO_CHECK := $(PART_ECO_BUILD)/swap_check

$(eval $(call signature,$(PART_ECO_BUILD)/sig/swap_check,$(PART_ECO_START) $(KIT_STAMP) $(PART_ECO_KIT_FILES) $(PART_SDC) \
	$(PART_COMMON) $(PART_FLOW)/settings.tcl $(PART_ECO)/eco.tcl $(PART_ECO)/swap.tcl $(PART_ECO)/swap_check.tcl,\
	$(PNR_VERSION) $(PART_ECO_PLANTED)))
$(PART_ECO_CHECK)/passed: $(PART_ECO_BUILD)/sig/swap_check
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call part_eco_run,$(PART_ECO)/swap_check.tcl,SWAP_PLANTED=$(PART_ECO_PLANTED) \
	  SWAP_REPORT=$(@D)/swaps.rpt SWAP_PLANTED_DB=$(@D)/planted.odb,swap_check)
	@grep -E '^(before the swap|swap check):' $(PART_ECO_BUILD)/logs/swap_check.log | cut -c1-160
	$(call part_eco_run,$(PART_ECO)/eco.tcl,PART_BUILD=$(@D) ECO_START=$(@D)/planted.odb,swap_check_eco)
	@grep -qx 'swapped $(PART_ECO_PLANTED)' $(@D)/reports/eco_summary.rpt \
	  || { cat $(@D)/reports/eco_summary.rpt; echo "part-eco-swap-bad: the ECO did not swap the $(PART_ECO_PLANTED) planted cells"; exit 1; }
	@echo "part-eco-swap-bad: the ECO on the planted copy swapped $(PART_ECO_PLANTED) banned cells and left none"
	@touch $@

.PHONY: part-eco part-eco-views part-eco-swap-bad
part-eco: $(PART_ECO_FINAL)/shs_part.def $(PART_ECO_FINAL)/shs_part.gds
part-eco-views: $(PART_ECO_VIEWS)/shs_part.lef
part-eco-swap-bad: $(PART_ECO_CHECK)/passed
