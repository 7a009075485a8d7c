# Hand-off views of the frozen and ECO databases of both levels, of releases 1.1 and 1.2,
# of the 1.1 GHz grade (release 1.3) and of release 1.4 at both grades, with their pin
# order and port budgets

HANDOFF := $(BUILD)/handoff
HANDOFF_SETS ?= frozen/shs_part frozen/shs_top eco/shs_part eco/shs_top
HANDOFF_CPUS ?= 14,1
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# Databases and kit of each configuration
HANDOFF_KIT_frozen ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_KIT_eco ?= $(or $(KIT_DIR),$(BUILD)/kit/asap7)
HANDOFF_BUILD_frozen_shs_part ?= $(BUILD)/shs_part
HANDOFF_BUILD_frozen_shs_top ?= $(BUILD)/shs_top
HANDOFF_BUILD_eco_shs_part ?= $(BUILD)/shs_part_eco
HANDOFF_BUILD_eco_shs_top ?= $(BUILD)/shs_top_eco
HANDOFF_KIT_r11 ?= $(HANDOFF_KIT_eco)
HANDOFF_BUILD_r11_shs_part ?= $(BUILD)/shs_part_r11
HANDOFF_BUILD_r11_shs_top ?= $(BUILD)/shs_top_r11
HANDOFF_KIT_r12 ?= $(HANDOFF_KIT_eco)
HANDOFF_BUILD_r12_shs_part ?= $(BUILD)/shs_part_r12
HANDOFF_BUILD_r12_shs_top ?= $(BUILD)/shs_top_r12
HANDOFF_KIT_r12eco ?= $(HANDOFF_KIT_eco)
HANDOFF_BUILD_r12eco_shs_part ?= $(BUILD)/shs_part_r12_eco
HANDOFF_BUILD_r12eco_shs_top ?= $(BUILD)/shs_top_r12_eco
HANDOFF_KIT_r13 ?= $(HANDOFF_KIT_eco)
HANDOFF_BUILD_r13_shs_part ?= $(BUILD)/shs_part_1100
HANDOFF_BUILD_r13_shs_top ?= $(BUILD)/shs_top_1100
HANDOFF_KIT_r14 ?= $(HANDOFF_KIT_eco)
HANDOFF_BUILD_r14_shs_part ?= $(BUILD)/shs_part_r12_eco
HANDOFF_BUILD_r14_shs_top ?= $(BUILD)/shs_top_r14
HANDOFF_KIT_r14g ?= $(HANDOFF_KIT_eco)
HANDOFF_BUILD_r14g_shs_part ?= $(BUILD)/shs_part_1100
HANDOFF_BUILD_r14g_shs_top ?= $(BUILD)/shs_top_r14_1100
HANDOFF_CONFIGS := frozen eco r11 r12 r12eco r13 r14 r14g

# Settings and constraints of each configuration
handoff_release = $(if $(filter r12eco r14,$(1)),r12,$(if $(filter r13 r14g,$(1)),1100,$(1)))
handoff_part_settings = flow/part/$(if $(filter r11 r12 r12eco r13 r14 r14g,$(1)),settings_$(call handoff_release,$(1)).tcl,settings.tcl)
handoff_top_settings = flow/top/$(if $(filter r11 r12 r12eco r13 r14 r14g,$(1)),settings_$(call handoff_release,$(1)).tcl,settings.tcl)
handoff_part_sdc = constraints/$(if $(filter r13 r14g,$(1)),shs_part_1100.sdc,$(if $(filter r11 r12 r12eco r14,$(1)),shs_part_r11.sdc,shs_part.sdc))
handoff_top_sdc = constraints/$(if $(filter r13 r14g,$(1)),shs_top_1100.sdc,shs_top.sdc)

handoff_final = $(HANDOFF_BUILD_$(1)_$(2))/final
# The corner's own SPEF where the database has one, else its only one
handoff_spef = $(or $(wildcard $(call handoff_final,$(1),$(2))/$(2)_$(3).spef),$(call handoff_final,$(1),$(2))/$(2).spef)
handoff_part_views = $(HANDOFF_BUILD_$(1)_shs_part)/views
handoff_kit_libs = $(sort $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,\
	$(wildcard $(HANDOFF_KIT_$(1))/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_*.lib*))))

# What each level's sessions read: the final database, the partition's views and the kit
HANDOFF_DATABASE_shs_part = $(foreach ext,odb def v gds,$(call handoff_final,$(1),shs_part)/shs_part.$(ext)) \
	$(sort $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),shs_part,$(corner)))) \
	$(call handoff_part_views,$(1))/shs_part.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_part_views,$(1))/shs_part_$(corner).lib)
HANDOFF_DATABASE_shs_top = $(foreach ext,odb def v gds,$(call handoff_final,$(1),shs_top)/shs_top.$(ext)) \
	$(sort $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),shs_top,$(corner)))) \
	$(call handoff_part_views,$(1))/shs_part.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_part_views,$(1))/shs_part_$(corner).lib)
HANDOFF_KIT_FILES = $(HANDOFF_KIT_$(1))/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(HANDOFF_KIT_$(1))/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x256 fakeram7_64x28,$(HANDOFF_KIT_$(1))/lef/$(macro).lef $(HANDOFF_KIT_$(1))/lib/NLDM/$(macro).lib) \
	$(call handoff_kit_libs,$(1)) $(if $(filter eco r11 r12 r12eco r13 r14 r14g,$(1)),$(KIT_STAMP))
HANDOFF_SCRIPTS_shs_part := flow/part/setup.tcl flow/part/settings.tcl flow/part/settings_r11.tcl flow/part/settings_r12.tcl \
	constraints/shs_part.sdc constraints/shs_part_r11.sdc
HANDOFF_SCRIPTS_shs_top := flow/top/common.tcl flow/top/settings.tcl flow/top/settings_r11.tcl flow/top/settings_r12.tcl \
	constraints/shs_top.sdc
# The grade's own settings and constraints, signed by its hand-off alone
HANDOFF_SCRIPTS_r13_shs_part := flow/part/settings_1100.tcl constraints/shs_part_1100.sdc
HANDOFF_SCRIPTS_r13_shs_top := flow/top/settings_1100.tcl constraints/shs_top_1100.sdc
HANDOFF_SCRIPTS_r14g_shs_part := $(HANDOFF_SCRIPTS_r13_shs_part)
HANDOFF_SCRIPTS_r14g_shs_top := $(HANDOFF_SCRIPTS_r13_shs_top)
HANDOFF_SCRIPTS := scripts/handoff_load.tcl scripts/handoff_sdc.tcl scripts/handoff_views.tcl /opt/signoff/sdc.tcl mk/handoff.mk

# $(call handoff_inputs,SIGNATURE,FILES,SETTINGS): a content signature like the project's
# own, except that the databases are hashed without being prerequisites. A hand-off so
# never starts a layout run, and a database that is missing stops it.
define handoff_inputs
$(1): signature-check
	@mkdir -p $$(@D)
	@for file in $(2); do test -s $$$$file || { echo "handoff: $$$$file is missing"; exit 1; }; done
	@{ sha256sum $(2) && printf 'settings %s\n' $(call signature_quote,$(3)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "signature: $$@ changed"; fi
endef

# $(call handoff_run,SCRIPT,LOG,VARIABLES): one session in the router's shell, pinned to HANDOFF_CPUS
define handoff_run
	@test -n "$(PNR)" || { echo "handoff: PNR names no router; tools/tools.mk sets it"; exit 1; }
	@mkdir -p $(dir $(2))
	@start=$$$$(date +%s); \
	  $(3) HANDOFF_THREADS=$(HANDOFF_THREADS) taskset -c $(HANDOFF_CPUS) $(PNR) -exit -no_init scripts/$(1).tcl \
	  > $(2) 2>&1 || { tail -n 30 $(2); echo "handoff: $(basename $(notdir $(2))) failed, see $(2)"; exit 1; }; \
	  echo "handoff: $(basename $(notdir $(2))) took $$$$(( $$$$(date +%s) - start )) s"
endef

handoff_env_shs_part = PART_FLOW=flow/part PART_SETTINGS=$(call handoff_part_settings,$(1)) PART_BUILD=$(HANDOFF_BUILD_$(1)_shs_part) PLATFORM_DIR=$(HANDOFF_KIT_$(1)) \
	HANDOFF_LEVEL=shs_part HANDOFF_FINAL=$(call handoff_final,$(1),shs_part) HANDOFF_SDC=$(call handoff_part_sdc,$(1))
handoff_env_shs_top = TOP_FLOW=flow/top TOP_SETTINGS=$(call handoff_top_settings,$(1)) TOP_BUILD=$(HANDOFF_BUILD_$(1)_shs_top) TOP_SDC=$(call handoff_top_sdc,$(1)) \
	PART_LEF=$(call handoff_part_views,$(1))/shs_part.lef PART_LIB=$(call handoff_part_views,$(1))/shs_part_ss.lib \
	PLATFORM_DIR=$(HANDOFF_KIT_$(1)) HANDOFF_LEVEL=shs_top HANDOFF_FINAL=$(call handoff_final,$(1),shs_top) \
	HANDOFF_SDC=$(call handoff_top_sdc,$(1))

HANDOFF_FILES = $(2).gds $(2).v $(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc) \
	$(2)_pins.csv $(2)_pins.rst $(2)_budgets.csv

define handoff_newline


endef

# $(call handoff_level,CONFIG,LEVEL): the rules of one hand-off folder
define handoff_level
$(eval $(call handoff_inputs,$(HANDOFF)/sig/$(1)_$(2),$(call HANDOFF_DATABASE_$(2),$(1)) $(call HANDOFF_KIT_FILES,$(1)) \
	$(HANDOFF_SCRIPTS) $(HANDOFF_SCRIPTS_$(2)) $(HANDOFF_SCRIPTS_$(1)_$(2)),$(PNR_VERSION) threads=$(HANDOFF_THREADS)))

# Layout, netlist and parasitics as the flow wrote them
# The kit has one set of extraction rules, so a database with one SPEF gives it for
# all three corners.
$(HANDOFF)/$(1)/$(2)/$(2).gds $(HANDOFF)/$(1)/$(2)/$(2).v: $(HANDOFF)/$(1)/$(2)/$(2).%: $(HANDOFF)/sig/$(1)_$(2)
	@mkdir -p $$(@D)
	cp $(call handoff_final,$(1),$(2))/$(2).$$* $$@
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef): \
	$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(HANDOFF)/sig/$(1)_$(2)
	@mkdir -p $$(@D)
	cp $$(call handoff_spef,$(1),$(2),$$*) $$@

# Constraints of each mode, resolved on the final database
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)/$(2)_$(mode).sdc): $(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(HANDOFF)/sig/$(1)_$(2)
	$(call handoff_run,handoff_sdc,$(HANDOFF)/logs/$(1)_$(2)_sdc_$$*.log,$(call handoff_env_$(2),$(1)) \
	  HANDOFF_CORNER=ss HANDOFF_SPEF=$(call handoff_spef,$(1),$(2),ss) HANDOFF_MODE=$$* HANDOFF_OUT=$$@)

# Pin order and port budgets
$(HANDOFF)/$(1)/$(2)/$(2)_pins.csv: $(HANDOFF)/sig/$(1)_$(2) scripts/pin_order.py
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py --def $(call handoff_final,$(1),$(2))/$(2).def --level $(2) \
	  --csv $$@ --rst $$(@:.csv=.rst)
$(HANDOFF)/$(1)/$(2)/$(2)_pins.rst: $(HANDOFF)/$(1)/$(2)/$(2)_pins.csv ;

$(HANDOFF)/$(1)/$(2)/$(2)_budgets.csv: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)/$(2)_$(mode).sdc) \
	$(HANDOFF)/$(1)/$(2)/$(2)_pins.csv scripts/port_budgets.py
	python3 scripts/port_budgets.py --level $(2) $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF)/$(1)/$(2)/$(2)_$(mode).sdc) \
	  --pins $(HANDOFF)/$(1)/$(2)/$(2)_pins.csv --csv $$@

# Checksums of the folder
$(HANDOFF)/$(1)/$(2)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/$(2)/,$(call HANDOFF_FILES,$(1),$(2)))
	{ echo "# $(1) $(2) hand-off from $(call handoff_final,$(1),$(2)) with the kit in $(HANDOFF_KIT_$(1))"; \
	  cd $$(@D) && sha256sum $(call HANDOFF_FILES,$(1),$(2)); } > $$@.new
	mv $$@.new $$@
	@echo "handoff: $(1)/$(2) holds $(words $(call HANDOFF_FILES,$(1),$(2))) files"
endef

# Views of the partition, as its flow wrote them
define handoff_part_copies
$(HANDOFF)/$(1)/shs_part/shs_part.lef: $(HANDOFF)/sig/$(1)_shs_part
	@mkdir -p $$(@D)
	cp $(call handoff_part_views,$(1))/shs_part.lef $$@
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/shs_part/shs_part_$(corner).lib): \
	$(HANDOFF)/$(1)/shs_part/shs_part_%.lib: $(HANDOFF)/sig/$(1)_shs_part
	@mkdir -p $$(@D)
	cp $(call handoff_part_views,$(1))/shs_part_$$*.lib $$@
endef

# Views of the top, one session a corner with the partition's views of the same
# configuration; the SS session also writes the LEF
define handoff_top_views
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/shs_top/shs_top_$(corner).lib): \
	$(HANDOFF)/$(1)/shs_top/shs_top_%.lib: $(HANDOFF)/sig/$(1)_shs_top
	$(call handoff_run,handoff_views,$(HANDOFF)/logs/$(1)_shs_top_views_$$*.log,$(call handoff_env_shs_top,$(1)) \
	  HANDOFF_CORNER=$$* HANDOFF_SPEF=$$(call handoff_spef,$(1),shs_top,$$*) HANDOFF_MODE=func HANDOFF_OUT=$$(@D))
$(HANDOFF)/$(1)/shs_top/shs_top.lef: $(HANDOFF)/$(1)/shs_top/shs_top_ss.lib ;
endef

$(foreach config,$(HANDOFF_CONFIGS),$(foreach level,shs_part shs_top,$(eval $(call handoff_level,$(config),$(level)))))
$(foreach config,$(HANDOFF_CONFIGS),$(eval $(call handoff_part_copies,$(config))))
$(foreach config,$(HANDOFF_CONFIGS),$(eval $(call handoff_top_views,$(config))))

.PHONY: handoff handoff-r11 handoff-r12 handoff-r12-eco handoff-r13 handoff-r14 handoff-r14-1100
handoff: $(foreach set,$(HANDOFF_SETS),$(HANDOFF)/$(set)/manifest.txt)
handoff-r11: $(HANDOFF)/r11/shs_part/manifest.txt $(HANDOFF)/r11/shs_top/manifest.txt
handoff-r12: $(HANDOFF)/r12/shs_part/manifest.txt $(HANDOFF)/r12/shs_top/manifest.txt
handoff-r12-eco: $(HANDOFF)/r12eco/shs_part/manifest.txt $(HANDOFF)/r12eco/shs_top/manifest.txt
handoff-r13: $(HANDOFF)/r13/shs_part/manifest.txt $(HANDOFF)/r13/shs_top/manifest.txt
handoff-r14: $(HANDOFF)/r14/shs_part/manifest.txt $(HANDOFF)/r14/shs_top/manifest.txt
handoff-r14-1100: $(HANDOFF)/r14g/shs_part/manifest.txt $(HANDOFF)/r14g/shs_top/manifest.txt

# Pin order tables and port budgets in doc/pins, from the frozen databases
PIN_DOCS := doc/pins
PIN_LEVELS := shs_part shs_top

.PHONY: pin-order port-budgets
pin-order: $(foreach level,$(PIN_LEVELS),$(HANDOFF)/sig/frozen_$(level))
	@mkdir -p $(PIN_DOCS)
	$(foreach level,$(PIN_LEVELS),python3 scripts/pin_order.py --def $(call handoff_final,frozen,$(level))/$(level).def \
	  --level $(level) --csv $(PIN_DOCS)/$(level)_pins.csv --rst $(PIN_DOCS)/$(level)_pins.rst$(handoff_newline))

port-budgets: $(foreach level,$(PIN_LEVELS),$(HANDOFF)/frozen/$(level)/$(level)_budgets.csv)
	@mkdir -p $(PIN_DOCS)
	cp $^ $(PIN_DOCS)/

# The ECO must not move a pin: the tables from the ECO's DEFs must equal the committed ones
PIN_ORDER_CHECK_DEF_shs_part ?= $(call handoff_final,eco,shs_part)/shs_part.def
PIN_ORDER_CHECK_DEF_shs_top ?= $(call handoff_final,eco,shs_top)/shs_top.def

.PHONY: pin-order-check pin-order-check-bad
pin-order-check:
	@failed=0; \
	$(foreach level,$(PIN_LEVELS),python3 scripts/pin_order.py --def $(PIN_ORDER_CHECK_DEF_$(level)) --level $(level) \
	  --check $(PIN_DOCS)/$(level)_pins.csv || failed=1; ) \
	test $$failed -eq 0

# The same check on a copy of the frozen partition's DEF with one pin moved two pin slots east
PIN_ORDER_BAD_PIN := dq_credit
PIN_ORDER_BAD_DEF := $(HANDOFF)/check/shs_part_moved_pin.def

$(PIN_ORDER_BAD_DEF): $(HANDOFF)/sig/frozen_shs_part
	@mkdir -p $(@D)
	awk -v pin=$(PIN_ORDER_BAD_PIN) -v shift=192 '$$1 == "PINS" {pins = 1} $$1 == "END" && $$2 == "PINS" {pins = 0} \
	  pins && $$1 == "-" {moving = ($$2 == pin)} \
	  moving && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") {$$4 += shift; moving = 0; moved++} \
	  {print} END {exit moved != 1}' $(call handoff_final,frozen,shs_part)/shs_part.def > $@.new
	mv $@.new $@

pin-order-check-bad: $(PIN_ORDER_BAD_DEF)
	@if python3 scripts/pin_order.py --def $< --level shs_part --check $(PIN_DOCS)/shs_part_pins.csv \
	  > $(HANDOFF)/check/moved_pin.txt; then \
	  cat $(HANDOFF)/check/moved_pin.txt; echo "pin-order-check-bad: the DEF with a moved pin passed"; exit 1; fi
	@cat $(HANDOFF)/check/moved_pin.txt
	@grep -q '^  $(PIN_ORDER_BAD_PIN): x_um ' $(HANDOFF)/check/moved_pin.txt \
	  || { echo "pin-order-check-bad: the check did not name $(PIN_ORDER_BAD_PIN)"; exit 1; }
	@echo "pin-order-check-bad: the DEF with $(PIN_ORDER_BAD_PIN) moved failed as expected"
