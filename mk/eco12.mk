# Release 1.2: revision 2 by a metal-only ECO on each routed base layout. The patch of
# each level is synthesized onto the spare mix, mapped onto free spares by distance and
# wired in; only the changed nets are routed, with every other net held as special
# wiring, and their wires are spliced into the base's DEF.

ECO12_PART_BASE := $(BUILD)/shs_part_r12
ECO12_TOP_BASE := $(BUILD)/shs_top_r12
ECO12_PART_BUILD := $(BUILD)/shs_part_r12_eco
ECO12_TOP_BUILD := $(BUILD)/shs_top_r12_eco
ECO12_KIT := $(abspath $(KIT_BUILD)/asap7)
ECO12_CPUS ?= 0-3
ECO12_THREADS ?= 4
ECO12_SCRIPTS := eco/r12/common.tcl
ECO12_MIX := NAND2x1 NAND3x1 NAND4xp75 NOR2x1 NOR3x1 NOR4xp75 INVx1 BUFx2 AOI21x1 AOI22x1 OAI21x1 OAI22x1 XOR2x1 XNOR2x1
ECO12_CELLS := $(foreach cell,$(ECO12_MIX),$(cell)_ASAP7_75t_R)
# The partition's patch leaves NAND4 out: its late gates then come as NAND2 or NAND3
# and NOR2, of which the compare register's clusters hold three times as many.
ECO12_shs_part_CELLS := $(filter-out NAND4xp75_ASAP7_75t_R,$(ECO12_CELLS))
ECO12_shs_top_CELLS := $(ECO12_CELLS)
ECO12_PART_LEFS := $(ECO12_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(ECO12_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(ECO12_KIT)/lef/fakeram7_64x256.lef
ECO12_TOP_LEFS := $(ECO12_PART_LEFS) $(ECO12_KIT)/lef/fakeram7_64x28.lef $(abspath $(ECO12_PART_BASE)/views/shs_part.lef)

# $(call eco12_run,SCRIPT,BUILD,VARIABLES,LOG): one ECO step in the router's shell
define eco12_run
	@test -n "$(PNR)" || { echo "eco12: PNR names no router; tools/tools.mk sets it"; exit 1; }
	@mkdir -p $(2)/logs
	@start=$$(date +%s); \
	  ECO_THREADS=$(ECO12_THREADS) ECO_OUT=$(abspath $(2))/work $(3) taskset -c $(ECO12_CPUS) $(PNR) -exit -no_init $(1) \
	  > $(2)/logs/$(4).log 2>&1 || { tail -n 30 $(2)/logs/$(4).log; echo "eco12: $(4) failed, see $(2)/logs/$(4).log"; exit 1; }; \
	  echo "eco12: $(4) took $$(( $$(date +%s) - start )) s"
endef

# The partition's patch reads the inputs of the AND gate in front of each compare
# register bit, whose output comes too late for two more gates.
ECO12_shs_part_ABSORB := pass=u_compare.pass

# $(call eco12_level,LEVEL,BASE,BUILD,LEFS,LAYERS)
define eco12_level
$(if $(ECO12_$(1)_ABSORB),
$(3)/work/$(1)_patch_absorbed.sv $(3)/work/absorbed_points.tcl &: $(2)/final/$(1).v eco/r12/$(1)_patch.sv scripts/eco_absorb.py
	@mkdir -p $(3)/work
	python3 scripts/eco_absorb.py --netlist $(2)/final/$(1).v --rtl eco/r12/$(1)_patch.sv --module $(1)_patch \
	  --absorb $(ECO12_$(1)_ABSORB) --wrapper $(3)/work/$(1)_patch_absorbed.sv --points $(3)/work/absorbed_points.tcl
)
$(eval ECO12_$(1)_RTL := $(if $(ECO12_$(1)_ABSORB),$(3)/work/$(1)_patch_absorbed.sv) eco/r12/$(1)_patch.sv)
$(eval ECO12_$(1)_TOP := $(1)_patch$(if $(ECO12_$(1)_ABSORB),_absorbed))
$(eval ECO12_$(1)_POINTS := eco/r12/points_$(patsubst shs_%,%,$(1)).tcl $(if $(ECO12_$(1)_ABSORB),$(3)/work/absorbed_points.tcl))
$(eval $(call signature,$(3)/sig/patch,$(ECO12_$(1)_RTL) eco/r12/$(1)_patch.sdc tools/eco_patch.tcl $(KIT_STAMP),\
	$(SYNTH_VERSION) $(ECO12_$(1)_CELLS)))
$(3)/work/$(1)_patch.v: $(3)/sig/patch
	$$(call eco_patch,$(ECO12_$(1)_TOP),$(ECO12_$(1)_RTL),$$@,$(ECO12_$(1)_CELLS),eco/r12/$(1)_patch.sdc)

$(eval $(call signature,$(3)/sig/edit,$(2)/final/$(1).def $(3)/work/$(1)_patch.v $(ECO12_$(1)_POINTS) \
	eco/r12/edit.tcl $(ECO12_SCRIPTS),$(PNR_VERSION) $(4)))
$(3)/work/patched.def: $(3)/sig/edit
	$$(call eco12_run,eco/r12/edit.tcl,$(3),ECO_LEFS='$(4)' ECO_BASE_DEF=$(2)/final/$(1).def \
	  ECO_PATCH=$(3)/work/$(1)_patch.v ECO_POINTS='$(ECO12_$(1)_POINTS)',edit)
	@grep -E '^(patch|spares|mapped|changed nets):' $(3)/logs/edit.log

# A try that leaves violations beside held nets releases them for the next, up to four.
# Each step from here on is redone when its inputs' content changes, by signature.
$(eval $(call signature,$(3)/sig/route,$(3)/work/patched.def eco/r12/route.tcl $(ECO12_SCRIPTS) $(KIT_STAMP),\
	$(PNR_VERSION) $(4) $(5)))
$(3)/work/routed.def: $(3)/sig/route
	@rm -f $(3)/work/released_nets.txt
	@for try in 1 2 3 4; do \
	  if $(MAKE) --no-print-directory -s $(3)/work/route_try ECO12_TRY_BUILD=$(3) ECO12_TRY_LEFS='$(4)' ECO12_TRY_LAYERS='$(5)'; then \
	    grep -E '^(held|nets to route|released neighbours):' $(3)/logs/route.log; exit 0; fi; \
	  grep -q '^released for the next try:' $(3)/logs/route.log || exit 1; \
	done; echo "eco12: the route still left violations after four tries"; exit 1

$(eval $(call signature,$(3)/sig/splice,$(3)/work/patched.def $(3)/work/routed.def $(3)/work/routed_nets.txt \
	scripts/def_splice.py,splice))
$(3)/work/final.def: $(3)/sig/splice
	python3 scripts/def_splice.py --patched $(3)/work/patched.def --routed $(3)/work/routed.def \
	  --nets $(3)/work/routed_nets.txt --out $$@

$(eval $(call signature,$(3)/sig/finish,$(3)/work/final.def eco/r12/finish.tcl $(KIT_STAMP),$(PNR_VERSION) $(4)))
$(3)/final/$(1).def $(3)/final/$(1).odb $(3)/final/$(1).v $(3)/final/$(1).spef &: $(3)/sig/finish
	$$(call eco12_run,eco/r12/finish.tcl,$(3),ECO_LEFS='$(4)' ECO_DESIGN=$(1) ECO_FINAL=$(abspath $(3))/final \
	  ECO_RCX=$(ECO12_KIT)/rcx_patterns.rules,finish)
	@# The copied DEF keeps its source's date: it is dated now, so that make takes the step as done.
	@touch $(3)/final/$(1).def
endef

$(eval $(call eco12_level,shs_part,$(ECO12_PART_BASE),$(ECO12_PART_BUILD),$(ECO12_PART_LEFS),M2 M6))
$(eval $(call eco12_level,shs_top,$(ECO12_TOP_BASE),$(ECO12_TOP_BUILD),$(ECO12_TOP_LEFS),M2 M7))

.PHONY: $(BUILD)/%/work/route_try
$(BUILD)/%/work/route_try:
	$(call eco12_run,eco/r12/route.tcl,$(ECO12_TRY_BUILD),ECO_LEFS='$(ECO12_TRY_LEFS)' ECO_LAYERS='$(ECO12_TRY_LAYERS)' \
	  ECO_LOG=$(ECO12_TRY_BUILD)/logs/route.log,route)

.PHONY: eco12-part eco12-top
eco12-part: $(ECO12_PART_BUILD)/final/shs_part.def
eco12-top: $(ECO12_TOP_BUILD)/final/shs_top.def

# GDS of the partition, by the layout's own streaming script
ECO12_PART_GDS_CELLS := $(foreach flavor,R L SL,$(ECO12_KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
$(eval $(call signature,$(ECO12_PART_BUILD)/sig/stream,$(ECO12_PART_BUILD)/final/shs_part.def $(PART_FLOW)/stream.py \
	$(KIT_STAMP),$(ECO12_PART_LEFS) $(ECO12_PART_GDS_CELLS)))
$(ECO12_PART_BUILD)/final/shs_part.gds: $(ECO12_PART_BUILD)/sig/stream
	$(KLAYOUT_PYTHON) $(PART_FLOW)/stream.py --def $(ECO12_PART_BUILD)/final/shs_part.def --tech $(ECO12_KIT)/KLayout/asap7.lyt \
	  $(foreach lef,$(ECO12_PART_LEFS),--lef $(lef)) $(foreach gds,$(ECO12_PART_GDS_CELLS),--cells $(gds)) \
	  --black-box 'fakeram7_.*' --out $@ > $(ECO12_PART_BUILD)/logs/stream.log 2>&1 \
	  || { cat $(ECO12_PART_BUILD)/logs/stream.log; exit 1; }
	@tail -n 1 $(ECO12_PART_BUILD)/logs/stream.log

# Views of the partition, each corner in a session of its own, with the base's settings
ECO12_PART_SETTINGS ?= flow/part/settings_r12.tcl
ECO12_PART_SDC ?= constraints/shs_part_r11.sdc
eco12_part_env = PART_FLOW=$(PART_FLOW) PART_SETTINGS=$(ECO12_PART_SETTINGS) PART_SDC=$(ECO12_PART_SDC) \
	PLATFORM_DIR=$(ECO12_KIT) KIT_DONT_USE=$(KIT_BUILD)/dont_use.tcl

$(eval $(call signature,$(ECO12_PART_BUILD)/sig/views,$(ECO12_PART_BUILD)/final/shs_part.odb $(ECO12_PART_BUILD)/final/shs_part.spef \
	$(KIT_STAMP) $(ECO12_PART_SDC) $(PART_FLOW)/setup.tcl $(ECO12_PART_SETTINGS) $(PART_FLOW)/views.tcl,\
	$(PNR_VERSION) $(PART_VIEW_CORNERS)))
$(ECO12_PART_BUILD)/views/shs_part_%.lib: $(ECO12_PART_BUILD)/sig/views
	$(call eco12_run,$(PART_FLOW)/views.tcl,$(ECO12_PART_BUILD),$(eco12_part_env) PART_BUILD=$(ECO12_PART_BUILD) VIEW_CORNER=$*,views_$*)

$(ECO12_PART_BUILD)/views/shs_part.lef: $(foreach corner,$(PART_VIEW_CORNERS),$(ECO12_PART_BUILD)/views/shs_part_$(corner).lib) ;

# Timing records of the base and the ECO partition, and the port registers' clock
# arrivals of the ECO against the base's
ECO12_PART_REGISTERS := u_data.grid u_data.inexact u_compare.pass

# The base is read back from its DEF and extracted as the ECO is, so that both
# parasitics come the same way.
$(eval $(call signature,$(ECO12_PART_BUILD)/sig/base_finish,$(ECO12_PART_BASE)/final/shs_part.def eco/r12/finish.tcl \
	$(KIT_STAMP),$(PNR_VERSION) $(ECO12_PART_LEFS)))
$(ECO12_PART_BUILD)/base/final/shs_part.spef: $(ECO12_PART_BUILD)/sig/base_finish
	@mkdir -p $(ECO12_PART_BUILD)/base/work
	cp $(ECO12_PART_BASE)/final/shs_part.def $(ECO12_PART_BUILD)/base/work/final.def
	$(call eco12_run,eco/r12/finish.tcl,$(ECO12_PART_BUILD)/base,ECO_LEFS='$(ECO12_PART_LEFS)' ECO_DESIGN=shs_part \
	  ECO_FINAL=$(abspath $(ECO12_PART_BUILD))/base/final ECO_RCX=$(ECO12_KIT)/rcx_patterns.rules,finish)

$(foreach kind,base eco,$(eval $(call signature,$(ECO12_PART_BUILD)/sig/timing_$(kind),\
	$(ECO12_PART_BUILD)/$(if $(filter base,$(kind)),base/)final/shs_part.spef eco/r12/timing_part.tcl \
	$(KIT_STAMP) $(ECO12_PART_SDC) $(PART_FLOW)/setup.tcl $(ECO12_PART_SETTINGS),$(PNR_VERSION) $(ECO12_PART_REGISTERS))))
$(ECO12_PART_BUILD)/timing/%/port_register_arrivals.tsv: $(ECO12_PART_BUILD)/sig/timing_%
	$(call eco12_run,eco/r12/timing_part.tcl,$(ECO12_PART_BUILD),$(eco12_part_env) PART_BUILD=$(ECO12_PART_BUILD)/timing/$* \
	  ECO_TIMING_FINAL=$(ECO12_PART_BUILD)/$(if $(filter base,$*),base/)final ECO_TIMING_OUT=$(abspath $(@D)) \
	  ECO_TIMING_REGISTERS='$(ECO12_PART_REGISTERS)',timing_$*)
	@cat $(@D)/slack.rpt

.PHONY: eco12-part-gds eco12-part-views eco12-part-timing eco12-part-arrivals eco12-part-arrivals-bad
eco12-part-gds: $(ECO12_PART_BUILD)/final/shs_part.gds
eco12-part-views: $(ECO12_PART_BUILD)/views/shs_part.lef
eco12-part-timing: $(ECO12_PART_BUILD)/timing/base/port_register_arrivals.tsv $(ECO12_PART_BUILD)/timing/eco/port_register_arrivals.tsv

# The held clock wires keep their shapes, and only the coupling to the ECO's new wires
# beside them may move an arrival, by far less than the 10 ps of hold that flat timing
# leaves at FF.
ECO12_ARRIVAL_TOLERANCE ?= 5.0
eco12-part-arrivals: eco12-part-timing
	python3 scripts/arrival_compare.py --tolerance-ps $(ECO12_ARRIVAL_TOLERANCE) \
	  $(ECO12_PART_BUILD)/timing/base/port_register_arrivals.tsv $(ECO12_PART_BUILD)/timing/eco/port_register_arrivals.tsv

# Bad input: one port register's arrival moved by 5 ps must fail the comparison
eco12-part-arrivals-bad: eco12-part-timing
	awk -F'\t' 'BEGIN {OFS = "\t"} NR == 2 {$$3 = $$3 + 5} {print}' \
	  $(ECO12_PART_BUILD)/timing/eco/port_register_arrivals.tsv > $(ECO12_PART_BUILD)/timing/shifted_arrivals.tsv
	@if python3 scripts/arrival_compare.py --tolerance-ps $(ECO12_ARRIVAL_TOLERANCE) \
	  $(ECO12_PART_BUILD)/timing/base/port_register_arrivals.tsv \
	  $(ECO12_PART_BUILD)/timing/shifted_arrivals.tsv; then \
	  echo "eco12-part-arrivals-bad: a shifted arrival passed"; exit 1; fi
	@echo "eco12-part-arrivals-bad: the shifted arrival failed as expected"

# GDS of the top, with the ECO partition's merged in
$(eval $(call signature,$(ECO12_TOP_BUILD)/sig/stream,$(ECO12_TOP_BUILD)/final/shs_top.def \
	$(ECO12_PART_BUILD)/final/shs_part.gds $(ECO12_PART_BASE)/views/shs_part.lef $(TOP_FLOW)/stream.py $(KIT_STAMP),\
	$(ECO12_TOP_LEFS) $(ECO12_PART_GDS_CELLS)))
$(ECO12_TOP_BUILD)/final/shs_top.gds: $(ECO12_TOP_BUILD)/sig/stream
	$(KLAYOUT_PYTHON) $(TOP_FLOW)/stream.py --def $(ECO12_TOP_BUILD)/final/shs_top.def --tech $(ECO12_KIT)/KLayout/asap7.lyt \
	  $(foreach lef,$(ECO12_TOP_LEFS),--lef $(lef)) $(foreach gds,$(ECO12_PART_GDS_CELLS),--cells $(gds)) \
	  --block shs_part=$(ECO12_PART_BUILD)/final/shs_part.gds --black-box 'fakeram7_.*' --out $@ \
	  > $(ECO12_TOP_BUILD)/logs/stream.log 2>&1 || { cat $(ECO12_TOP_BUILD)/logs/stream.log; exit 1; }
	@tail -n 1 $(ECO12_TOP_BUILD)/logs/stream.log

.PHONY: eco12-top-gds eco12-layout
eco12-top-gds: $(ECO12_TOP_BUILD)/final/shs_top.gds
eco12-layout: eco12-part-gds eco12-part-views eco12-top-gds

# Own checks of the ECO databases, by the ECO checks' targets pointed at them
ECO12_CHECKS := $(BUILD)/checks_r12_eco
ECO12_CHECK_VARS = ECO_PART_FINAL=$(ECO12_PART_BUILD)/final ECO_TOP_FINAL=$(ECO12_TOP_BUILD)/final \
	ECO_PLATFORM_DIR=$(ECO12_KIT) ECO_PART_REPORT=$(BUILD)/signoff/shs_part_r12_eco/report.json \
	ECO_TOP_REPORT=$(BUILD)/signoff/shs_top_r12_eco/report.json \
	ECO_SCAN_PART_CHAINS=$(ECO12_PART_BASE)/scan_chains_cts.txt \
	ECO_SCAN_TOP_CHAINS=$(ECO12_TOP_BASE)/reports/scan_chains_cts.txt \
	ECO_CHECKS_BUILD=$(ECO12_CHECKS) FLAT_BUILD=$(ECO12_CHECKS)/flat

.PHONY: eco12-flat-timing eco12-ir-split eco12-check-scan-part eco12-check-scan-top eco12-cell-reports
eco12-flat-timing eco12-ir-split eco12-check-scan-part eco12-check-scan-top eco12-cell-reports: eco12-%:
	$(MAKE) --no-print-directory $(ECO12_CHECK_VARS) eco-$*

# Standard cells by origin at each ECO level
.PHONY: eco12-cell-classes
eco12-cell-classes: $(ECO12_PART_BUILD)/final/shs_part.v $(ECO12_TOP_BUILD)/final/shs_top.v
	@mkdir -p $(ECO12_CHECKS)
	@for level in shs_part shs_top; do \
	  netlist=$(BUILD)/$${level}_r12_eco/final/$$level.v; \
	  $(CELL_CLASSES) $$netlist $(CELL_CLASSES_LEFS) --json $(ECO12_CHECKS)/cell_classes_$$level.json \
	    > $(ECO12_CHECKS)/cell_classes_$$level.txt.new || exit 1; \
	  mv $(ECO12_CHECKS)/cell_classes_$$level.txt.new $(ECO12_CHECKS)/cell_classes_$$level.txt; \
	  grep -E '^(hold|setup rebuffer|standard cells) +[0-9]' $(ECO12_CHECKS)/cell_classes_$$level.txt | sed "s/^/$$level: /"; \
	done

# The project's own equivalence proof of the routed ECO partition against revision 2's
# RTL, with its chains reordered and its spares in
.PHONY: eco12-equivalence
eco12-equivalence: $(ECO12_PART_BUILD)/final/shs_part.v $(R2_PART_NETLIST)
	$(MAKE) --no-print-directory r2-equivalence R2_EQUIVALENCE_NETLIST=$< R2_EQUIVALENCE=$(ECO12_CHECKS)/equivalence

# Spares used and left at each level, from the ECO netlists
.PHONY: eco12-spare-use
eco12-spare-use: $(ECO12_PART_BUILD)/final/shs_part.v $(ECO12_TOP_BUILD)/final/shs_top.v
	@mkdir -p $(ECO12_CHECKS)
	python3 scripts/spare_use.py --spares $(ECO12_PART_BASE)/spares/spares.csv --netlist $(ECO12_PART_BUILD)/final/shs_part.v \
	  --csv $(ECO12_CHECKS)/spare_use_shs_part.csv | tee $(ECO12_CHECKS)/spare_use_shs_part.txt
	python3 scripts/spare_use.py --spares $(ECO12_TOP_BASE)/spares/spares.csv --netlist $(ECO12_TOP_BUILD)/final/shs_top.v \
	  --csv $(ECO12_CHECKS)/spare_use_shs_top.csv | tee $(ECO12_CHECKS)/spare_use_shs_top.txt

# Pictures of the ECO layouts, drawn by OpenROAD: the spares taken and the nets routed
OPENROAD ?= openroad
# $(call eco12_picture,BUILD,LEVEL,LEFS)
define eco12_picture
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(3)' PICTURE_DEF=$(1)/final/$(2).def PICTURE_PNG=$(abspath $(1))/$(2)_eco.png \
	  PICTURE_MAP=$(1)/work/eco_map.rpt PICTURE_NETS=$(1)/work/routed_nets.txt \
	  taskset -c $(ECO12_CPUS) $(OPENROAD) -no_init -exit eco/r12/picture.tcl > $(1)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(1)/logs/picture.log; exit 1; }
endef

.PHONY: eco12-pictures
eco12-pictures: $(ECO12_PART_BUILD)/final/shs_part.def $(ECO12_TOP_BUILD)/final/shs_top.def eco/r12/picture.tcl
	$(call eco12_picture,$(ECO12_PART_BUILD),shs_part,$(ECO12_PART_LEFS))
	$(call eco12_picture,$(ECO12_TOP_BUILD),shs_top,$(ECO12_TOP_LEFS))
	convert $(ECO12_PART_BUILD)/shs_part_eco.png -resize 600x doc/images/shs_part_r12_eco.png
	convert $(ECO12_TOP_BUILD)/shs_top_eco.png -resize 640x doc/images/shs_top_r12_eco.png
