# Run K1: the frozen layouts re-extracted with the updated kit's rules and timed with
# its Liberty, the repair that the ECO would need, and power with the IR estimate
# The frozen databases are read as they stand and checked against their checksums
# first, so that this run never starts a layout run.

K1_BUILD := $(BUILD)/k1
K1_CPUS ?= 2-5
K1_THREADS ?= 4
K1_KIT ?= $(or $(KIT_DIR),$(BUILD)/kit/asap7)
K1_INSTALLED_KIT ?= $(FLOW_HOME)/platforms/asap7
K1_BANNED ?= $(BUILD)/kit/banned_cells.txt
K1_DONT_USE ?= $(BUILD)/kit/dont_use.tcl
# A top-level session waits until this much memory is free, for at most K1_WAIT_MINUTES.
K1_MIN_FREE_GB ?= 12
K1_WAIT_MINUTES ?= 60

# The repair is estimated with the margins of the frozen top's own ECO, at both levels.
K1_SETUP_MARGIN ?= 10
K1_HOLD_MARGIN ?= 10
# Power of both extractions is taken at one input activity, toggles per clock cycle.
K1_ACTIVITY ?= 0.1

# Frozen databases
K1_FROZEN_PART := $(BUILD)/shs_part/final
K1_FROZEN_TOP := $(BUILD)/shs_top/final
K1_FROZEN_VIEWS := $(BUILD)/shs_part/views

# Parasitics: the updated ones of the partition lie where the view script looks for them.
K1_PART := $(K1_BUILD)/shs_part
K1_PART_SPEF := $(K1_PART)/final/shs_part.spef
K1_TOP_SPEF := $(K1_BUILD)/shs_top/shs_top.spef
K1_PART_INSTALLED_SPEF := $(K1_BUILD)/installed/shs_part.spef
K1_TOP_INSTALLED_SPEF := $(K1_BUILD)/installed/shs_top.spef
K1_VIEWS := $(K1_PART)/views

K1_INPUTS := runs/frozen.sha256 $(KIT_STAMP) mk/k1.mk
K1_REPORT = python3 scripts/k1_report.py

# $(call k1_pnr,SCRIPT,VARIABLES,LOG): one session of the router, pinned to K1_CPUS
define k1_pnr
	@test -n "$(PNR)" || { echo "k1: PNR names no router; tools/tools.mk sets it"; exit 1; }
	@mkdir -p $(K1_BUILD)/logs
	@start=$$(date +%s); \
	  $(2) taskset -c $(K1_CPUS) $(PNR) -exit -no_init $(1) > $(K1_BUILD)/logs/$(3).log 2>&1 \
	  || { tail -n 20 $(K1_BUILD)/logs/$(3).log; echo "k1: $(3) failed, see $(K1_BUILD)/logs/$(3).log"; exit 1; }; \
	  echo "k1: $(3) took $$(( $$(date +%s) - start )) s"
endef

# Waits until K1_MIN_FREE_GB of memory is available
define k1_wait_memory
	@for minute in $$(seq $(K1_WAIT_MINUTES)); do \
	  free="$$(free -g | awk '/^Mem:/ {print $$7}')"; \
	  [ "$$free" -ge $(K1_MIN_FREE_GB) ] && exit 0; \
	  echo "k1: $$free GB free, waiting for $(K1_MIN_FREE_GB)"; sleep 60; \
	done; echo "k1: memory stayed under $(K1_MIN_FREE_GB) GB for $(K1_WAIT_MINUTES) minutes"; exit 1
endef

# Extraction with the installed and with the updated rules
# $(call k1_extract,ODB,RULES,SPEF,LOG)
define k1_extract
	@mkdir -p $(dir $(3))
	$(call k1_pnr,scripts/kit_extract.tcl,EXTRACT_THREADS=$(K1_THREADS) EXTRACT_ODB=$(1) EXTRACT_RULES=$(2) EXTRACT_SPEF=$(3),$(4))
endef

$(eval $(call signature,$(K1_BUILD)/sig/extract,$(K1_INPUTS) scripts/kit_extract.tcl,$(PNR_VERSION) $(K1_KIT) $(K1_INSTALLED_KIT)))
$(K1_BUILD)/extract.done: $(K1_BUILD)/sig/extract
	@mkdir -p $(K1_BUILD)/logs
	$(MAKE) --no-print-directory frozen-check > $(K1_BUILD)/logs/frozen_check.log 2>&1 \
	  || { cat $(K1_BUILD)/logs/frozen_check.log; exit 1; }
	@tail -n 1 $(K1_BUILD)/logs/frozen_check.log
	$(call k1_extract,$(K1_FROZEN_PART)/shs_part.odb,$(K1_INSTALLED_KIT)/rcx_patterns.rules,$(K1_PART_INSTALLED_SPEF),extract_part_installed)
	$(call k1_extract,$(K1_FROZEN_TOP)/shs_top.odb,$(K1_INSTALLED_KIT)/rcx_patterns.rules,$(K1_TOP_INSTALLED_SPEF),extract_top_installed)
	$(call k1_extract,$(K1_FROZEN_PART)/shs_part.odb,$(K1_KIT)/rcx_patterns.rules,$(K1_PART_SPEF),extract_part)
	$(call k1_extract,$(K1_FROZEN_TOP)/shs_top.odb,$(K1_KIT)/rcx_patterns.rules,$(K1_TOP_SPEF),extract_top)
	ln -sfn $(abspath $(K1_FROZEN_PART)/shs_part.odb) $(K1_PART)/final/shs_part.odb
	@touch $@

# The installed rules must give the frozen SPEF again, and the updated rules must
# raise the total by the update's 6 to 10%.
$(K1_BUILD)/reports/caps.txt: $(K1_BUILD)/extract.done scripts/k1_report.py
	@mkdir -p $(@D)
	{ $(K1_REPORT) caps --level shs_part --frozen $(K1_FROZEN_PART)/shs_part.spef \
	    --installed $(K1_PART_INSTALLED_SPEF) --updated $(K1_PART_SPEF) && \
	  $(K1_REPORT) caps --level shs_top --frozen $(K1_FROZEN_TOP)/shs_top.spef \
	    --installed $(K1_TOP_INSTALLED_SPEF) --updated $(K1_TOP_SPEF); } > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Views of the frozen partition with the updated kit and parasitics, by the frozen
# script, each corner in a session of its own
k1_views = $(call k1_pnr,$(PART_FLOW)/views.tcl,PART_FLOW=$(PART_FLOW) PART_SETTINGS=$(PART_FLOW)/settings.tcl PART_BUILD=$(K1_PART) \
	PART_SDC=$(PART_SDC) PLATFORM_DIR=$(K1_KIT) VIEW_CORNER=$(1),views_$(1))

$(K1_BUILD)/views.done: $(K1_BUILD)/extract.done $(PART_FLOW)/views.tcl $(PART_FLOW)/setup.tcl $(PART_FLOW)/settings.tcl $(PART_SDC)
	@rm -rf $(K1_VIEWS)
	$(call k1_views,ss)
	$(call k1_views,tt)
	$(call k1_views,ff)
	@touch $@

# Flat timing by the project's own machinery, with the updated kit and parasitics
# and with the installed ones, in both modes
K1_FLAT_DONE := $(foreach run,part part_installed top top_installed,$(K1_BUILD)/timing/$(run).done)

$(K1_FLAT_DONE): FLAT_BUILD := $(K1_BUILD)/timing
$(K1_FLAT_DONE): FLAT_THREADS := $(K1_THREADS)
$(K1_FLAT_DONE): STA := taskset -c $(K1_CPUS) $(STA)
$(K1_FLAT_DONE): $(K1_BUILD)/extract.done scripts/flat_timing.tcl mk/flat.mk constraints/shs_part.sdc constraints/shs_top.sdc

$(K1_BUILD)/timing/part.done:
	$(call flat_run,part,shs_part,constraints/shs_part.sdc,func shift,PLATFORM_DIR=$(K1_KIT) \
	  FLAT_PART_NETLIST=$(K1_FROZEN_PART)/shs_part.v FLAT_PART_SPEF=$(K1_PART_SPEF))
	@touch $@

$(K1_BUILD)/timing/part_installed.done:
	$(call flat_run,part_installed,shs_part,constraints/shs_part.sdc,func shift,PLATFORM_DIR=$(K1_INSTALLED_KIT) \
	  FLAT_PART_NETLIST=$(K1_FROZEN_PART)/shs_part.v FLAT_PART_SPEF=$(K1_FROZEN_PART)/shs_part.spef)
	@touch $@

$(K1_BUILD)/timing/top.done:
	$(k1_wait_memory)
	$(call flat_run,top,shs_top,constraints/shs_top.sdc,func shift,PLATFORM_DIR=$(K1_KIT) \
	  FLAT_PART_NETLIST=$(K1_FROZEN_PART)/shs_part.v FLAT_PART_SPEF=$(K1_PART_SPEF) \
	  FLAT_TOP_NETLIST=$(K1_FROZEN_TOP)/shs_top.v FLAT_TOP_SPEF=$(K1_TOP_SPEF))
	@touch $@

$(K1_BUILD)/timing/top_installed.done:
	$(k1_wait_memory)
	$(call flat_run,top_installed,shs_top,constraints/shs_top.sdc,func shift,PLATFORM_DIR=$(K1_INSTALLED_KIT) \
	  FLAT_PART_NETLIST=$(K1_FROZEN_PART)/shs_part.v FLAT_PART_SPEF=$(K1_FROZEN_PART)/shs_part.spef \
	  FLAT_TOP_NETLIST=$(K1_FROZEN_TOP)/shs_top.v FLAT_TOP_SPEF=$(K1_FROZEN_TOP)/shs_top.spef)
	@touch $@

$(K1_BUILD)/reports/timing.txt: $(K1_FLAT_DONE) scripts/k1_report.py
	@mkdir -p $(@D)
	$(K1_REPORT) timing $(foreach run,part_installed part top_installed top,$(run)=$(K1_BUILD)/timing/$(run)) \
	  > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Failing endpoints with the facts that classify them, at each level: the partition
# alone, the top flat with its four partitions, and the top with the partition's views
k1_path_env = K1_THREADS=$(K1_THREADS) K1_PART_NETLIST=$(K1_FROZEN_PART)/shs_part.v \
	K1_TOP_NETLIST=$(K1_FROZEN_TOP)/shs_top.v
k1_path_kit_updated = K1_PLATFORM=$(K1_KIT) K1_PART_SPEF=$(K1_PART_SPEF) K1_TOP_SPEF=$(K1_TOP_SPEF) K1_VIEWS=$(K1_VIEWS)
k1_path_kit_installed = K1_PLATFORM=$(K1_INSTALLED_KIT) K1_PART_SPEF=$(K1_FROZEN_PART)/shs_part.spef \
	K1_TOP_SPEF=$(K1_FROZEN_TOP)/shs_top.spef K1_VIEWS=$(K1_FROZEN_VIEWS)

# $(call k1_paths,RUN,DESIGN,PARTITION,SDC,KIT,MODE)
k1_paths = $(call k1_pnr,scripts/k1_paths.tcl,$(k1_path_env) $(k1_path_kit_$(5)) K1_DESIGN=$(2) \
	K1_PARTITION=$(3) K1_SDC=$(4) K1_MODE=$(6) K1_OUT=$(K1_BUILD)/paths/$(1)/$(6),paths_$(1)_$(6))

$(K1_BUILD)/paths.done: $(K1_BUILD)/views.done scripts/k1_paths.tcl constraints/shs_part.sdc constraints/shs_top.sdc
	@rm -rf $(K1_BUILD)/paths
	$(call k1_paths,part,shs_part,none,constraints/shs_part.sdc,updated,func)
	$(call k1_paths,part,shs_part,none,constraints/shs_part.sdc,updated,shift)
	$(call k1_paths,part_installed,shs_part,none,constraints/shs_part.sdc,installed,func)
	$(call k1_paths,part_installed,shs_part,none,constraints/shs_part.sdc,installed,shift)
	$(k1_wait_memory)
	$(call k1_paths,top_flat,shs_top,flat,constraints/shs_top.sdc,updated,func)
	$(call k1_paths,top_flat,shs_top,flat,constraints/shs_top.sdc,updated,shift)
	$(call k1_paths,top_flat_installed,shs_top,flat,constraints/shs_top.sdc,installed,func)
	$(call k1_paths,top_flat_installed,shs_top,flat,constraints/shs_top.sdc,installed,shift)
	$(call k1_paths,top_views,shs_top,views,constraints/shs_top.sdc,updated,func)
	$(call k1_paths,top_views,shs_top,views,constraints/shs_top.sdc,updated,shift)
	$(call k1_paths,top_views_installed,shs_top,views,constraints/shs_top.sdc,installed,func)
	$(call k1_paths,top_views_installed,shs_top,views,constraints/shs_top.sdc,installed,shift)
	@touch $@

K1_PATH_RUNS := part_installed part top_flat_installed top_flat top_views_installed top_views

$(K1_BUILD)/reports/paths.txt: $(K1_BUILD)/paths.done scripts/k1_report.py
	@mkdir -p $(@D)
	$(K1_REPORT) timing $(foreach run,$(K1_PATH_RUNS),$(run)=$(K1_BUILD)/paths/$(run)) > $@.new || { cat $@.new; exit 1; }
	$(K1_REPORT) paths $(foreach run,$(K1_PATH_RUNS),$(run)=$(K1_BUILD)/paths/$(run)) >> $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '1,/^PASS/p' $@

# Repair that the ECO would need, with the updated kit and with the installed one
# $(call k1_repair,RUN,LEVEL,KIT,SPEF,VIEWS)
k1_repair_env = K1_SDC=$(if $(filter shs_top,$(2)),$(TOP_SDC),$(PART_SDC)) K1_LEVEL=$(2) \
	K1_ODB=$(if $(filter shs_top,$(2)),$(K1_FROZEN_TOP)/shs_top.odb,$(K1_FROZEN_PART)/shs_part.odb) \
	K1_SPEF=$(4) K1_DONT_USE=$(K1_DONT_USE) K1_SETUP_MARGIN=$(K1_SETUP_MARGIN) K1_HOLD_MARGIN=$(K1_HOLD_MARGIN) \
	K1_OUT=$(K1_BUILD)/repair/$(1) PLATFORM_DIR=$(3) \
	PART_FLOW=$(PART_FLOW) PART_SETTINGS=$(PART_FLOW)/settings.tcl PART_BUILD=$(K1_BUILD)/repair/$(1) PART_SDC=$(PART_SDC) \
	TOP_FLOW=$(TOP_FLOW) TOP_SETTINGS=$(TOP_FLOW)/settings.tcl TOP_BUILD=$(K1_BUILD)/repair/$(1) TOP_SDC=$(TOP_SDC) \
	PART_LEF=$(5)/shs_part.lef PART_LIB=$(5)/shs_part_ss.lib
define k1_repair
	@mkdir -p $(K1_BUILD)/repair/$(1)
	$(call k1_pnr,scripts/k1_repair.tcl,$(k1_repair_env),repair_$(1))
endef

$(K1_BUILD)/repair.done: $(K1_BUILD)/views.done scripts/k1_repair.tcl $(PART_FLOW)/setup.tcl $(PART_FLOW)/settings.tcl \
	$(TOP_FLOW)/common.tcl $(TOP_FLOW)/settings.tcl constraints/shs_part.sdc constraints/shs_top.sdc
	$(call k1_repair,shs_part,shs_part,$(K1_KIT),$(K1_PART_SPEF),$(K1_VIEWS))
	$(call k1_repair,shs_part_installed,shs_part,$(K1_INSTALLED_KIT),$(K1_FROZEN_PART)/shs_part.spef,$(K1_FROZEN_VIEWS))
	$(k1_wait_memory)
	$(call k1_repair,shs_top,shs_top,$(K1_KIT),$(K1_TOP_SPEF),$(K1_VIEWS))
	$(call k1_repair,shs_top_installed,shs_top,$(K1_INSTALLED_KIT),$(K1_FROZEN_TOP)/shs_top.spef,$(K1_FROZEN_VIEWS))
	@touch $@

K1_CELL_CLASSES := --fill 'DECAP*' --fill 'FILLER*' --tap 'TAPCELL*'

$(K1_BUILD)/reports/repair.txt: $(K1_BUILD)/repair.done scripts/k1_report.py
	@mkdir -p $(@D)
	$(K1_REPORT) repair --banned $(K1_BANNED) $(K1_CELL_CLASSES) \
	  shs_part,$(K1_FROZEN_PART)/shs_part.def,installed=$(K1_BUILD)/repair/shs_part_installed/repair.txt,updated=$(K1_BUILD)/repair/shs_part/repair.txt \
	  shs_top,$(K1_FROZEN_TOP)/shs_top.def,installed=$(K1_BUILD)/repair/shs_top_installed/repair.txt,updated=$(K1_BUILD)/repair/shs_top/repair.txt \
	  > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Power at TT with both extractions and kits, and the IR drop scaled by its ratio
# $(call k1_power,LEVEL,KIT,PART_SPEF,TOP_SPEF,LABEL)
define k1_power
	@mkdir -p $(K1_BUILD)/power
	$(call k1_pnr,scripts/k1_power.tcl,K1_THREADS=$(K1_THREADS) K1_DESIGN=$(1) K1_PLATFORM=$(2) K1_ACTIVITY=$(K1_ACTIVITY) \
	  K1_PART_NETLIST=$(K1_FROZEN_PART)/shs_part.v K1_TOP_NETLIST=$(K1_FROZEN_TOP)/shs_top.v \
	  K1_PART_SPEF=$(3) K1_TOP_SPEF=$(4) K1_SDC=$(if $(filter shs_top,$(1)),$(TOP_SDC),$(PART_SDC)) \
	  K1_OUT=$(K1_BUILD)/power/$(1)_$(5).txt,power_$(1)_$(5))
endef

$(K1_BUILD)/power.done: $(K1_BUILD)/extract.done scripts/k1_power.tcl constraints/shs_part.sdc constraints/shs_top.sdc
	$(call k1_power,shs_part,$(K1_INSTALLED_KIT),$(K1_FROZEN_PART)/shs_part.spef,,installed)
	$(call k1_power,shs_part,$(K1_KIT),$(K1_PART_SPEF),,updated)
	$(k1_wait_memory)
	$(call k1_power,shs_top,$(K1_INSTALLED_KIT),$(K1_FROZEN_PART)/shs_part.spef,$(K1_FROZEN_TOP)/shs_top.spef,installed)
	$(call k1_power,shs_top,$(K1_KIT),$(K1_PART_SPEF),$(K1_TOP_SPEF),updated)
	@touch $@

$(K1_BUILD)/reports/power.txt: $(K1_BUILD)/power.done scripts/k1_report.py signoff/shs_part.limits.toml signoff/shs_top.limits.toml
	@mkdir -p $(@D)
	$(K1_REPORT) power --part-report $(IR_PART_REPORT) --top-report $(IR_TOP_REPORT) \
	  shs_part,signoff/shs_part.limits.toml,$(K1_BUILD)/power/shs_part_installed.txt,$(K1_BUILD)/power/shs_part_updated.txt \
	  shs_top,signoff/shs_top.limits.toml,$(K1_BUILD)/power/shs_top_installed.txt,$(K1_BUILD)/power/shs_top_updated.txt \
	  > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

K1_REPORTS := $(foreach report,caps timing paths repair power,$(K1_BUILD)/reports/$(report).txt)

.PHONY: k1 k1-bad
k1: kit-update frozen-check $(K1_REPORTS)
	@cat $(K1_REPORTS) > $(K1_BUILD)/k1.txt
	@grep -h '^decision:' $(K1_BUILD)/reports/repair.txt
	@echo "k1: figures in $(K1_BUILD)/k1.txt"

# Bad inputs: a SPEF with one net changed must fail the reproduction of the frozen
# SPEF, unscaled rules must fail the ratio, and a top whose repair takes 5% of its
# instances must be sent back for closure.
K1_CASES := tests/cases/k1

k1-bad:
	@mkdir -p $(K1_BUILD)/bad
	@if $(K1_REPORT) caps --level bad --frozen $(K1_CASES)/frozen.spef --installed $(K1_CASES)/one_net_changed.spef \
	  --updated $(K1_CASES)/updated.spef > $(K1_BUILD)/bad/caps_net.txt; then \
	  cat $(K1_BUILD)/bad/caps_net.txt; echo "k1-bad: a changed net passed"; exit 1; fi
	@grep -q '^FAIL: 1 nets differ from the frozen SPEF' $(K1_BUILD)/bad/caps_net.txt \
	  || { cat $(K1_BUILD)/bad/caps_net.txt; echo "k1-bad: failed, but not on the changed net"; exit 1; }
	@if $(K1_REPORT) caps --level bad --frozen $(K1_CASES)/frozen.spef --installed $(K1_CASES)/frozen.spef \
	  --updated $(K1_CASES)/frozen.spef > $(K1_BUILD)/bad/caps_ratio.txt; then \
	  cat $(K1_BUILD)/bad/caps_ratio.txt; echo "k1-bad: unscaled rules passed"; exit 1; fi
	@grep -q '^FAIL: updated against installed total 1.0000' $(K1_BUILD)/bad/caps_ratio.txt \
	  || { cat $(K1_BUILD)/bad/caps_ratio.txt; echo "k1-bad: failed, but not on the ratio"; exit 1; }
	@$(K1_REPORT) repair --banned $(K1_CASES)/banned_cells.txt $(K1_CELL_CLASSES) \
	  shs_top,$(K1_CASES)/top.def,updated=$(K1_CASES)/repair_over.txt > $(K1_BUILD)/bad/repair.txt \
	  || { cat $(K1_BUILD)/bad/repair.txt; exit 1; }
	@grep -q '^decision: re-close the top' $(K1_BUILD)/bad/repair.txt \
	  || { cat $(K1_BUILD)/bad/repair.txt; echo "k1-bad: a repair of 5% left the top frozen"; exit 1; }
	@echo "k1-bad: the changed net, the unscaled rules and the 5% repair failed as expected"
