# Release 1.2's base layout: release 1.1's layout of the revision-1 netlists with a pool
# of spare cells at both levels, placed after global placement in clusters that follow
# the logic, for metal-only changes later. Every stage runs in build folders of its own
# with the release's settings.

R12_PART_BUILD := $(BUILD)/shs_part_r12
R12_TOP_BUILD := $(BUILD)/shs_top_r12
R12_CHECKS := $(BUILD)/checks_r12
R12_KIT := $(abspath $(KIT_BUILD)/asap7)
R12_DONT_USE := $(KIT_BUILD)/dont_use.tcl
R12_PART_SETTINGS ?= flow/part/settings_r12.tcl
R12_TOP_SETTINGS ?= flow/top/settings_r12.tcl
R12_PART_CPUS ?= 8-11
R12_TOP_CPUS ?= 12-14
SPARE_FLOW := flow/spares.tcl scripts/spare_plan.py

# Every stage signs the whole settings file and the spare scripts, since the spares'
# settings belong to no stage's section.
R12_PART_VARS = PART_BUILD=$(R12_PART_BUILD) PART_NETLIST=$(PART_NETLIST) PART_SETTINGS=$(R12_PART_SETTINGS) \
	PART_SDC=constraints/shs_part_r12_layout.sdc PLATFORM_DIR=$(R12_KIT) PART_KIT_DONT_USE=$(R12_DONT_USE) \
	PART_SIGNED='$(KIT_STAMP) constraints/shs_part.sdc constraints/shs_part_r11.sdc $(R12_PART_SETTINGS) $(SPARE_FLOW)' PART_CPUS=$(R12_PART_CPUS)
R12_TOP_VARS = $(R12_PART_VARS) TOP_BUILD=$(R12_TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SETTINGS=$(R12_TOP_SETTINGS) \
	PLATFORM_DIR=$(R12_KIT) PART_VIEWS=$(R12_PART_BUILD)/views PART_GDS=$(R12_PART_BUILD)/final/shs_part.gds \
	TOP_KIT_DONT_USE=$(R12_DONT_USE) TOP_SIGNED='$(KIT_STAMP) doc/pins/shs_top_pins.csv $(R12_TOP_SETTINGS) $(SPARE_FLOW)' \
	TOP_CPUS=$(R12_TOP_CPUS)

R12_CHECK_VARS = ECO_PART_FINAL=$(R12_PART_BUILD)/final ECO_TOP_FINAL=$(R12_TOP_BUILD)/final \
	ECO_PLATFORM_DIR=$(R12_KIT) ECO_PART_REPORT=$(BUILD)/signoff/shs_part_r12/report.json \
	ECO_TOP_REPORT=$(BUILD)/signoff/shs_top_r12/report.json \
	ECO_SCAN_PART_CHAINS=$(R12_PART_BUILD)/scan_chains_cts.txt \
	ECO_SCAN_TOP_CHAINS=$(R12_TOP_BUILD)/reports/scan_chains_cts.txt \
	ECO_CHECKS_BUILD=$(R12_CHECKS) FLAT_BUILD=$(R12_CHECKS)/flat

.PHONY: r12-part r12-top r12-layout r12-part-check r12-part-check-routed r12-part-check-routed-bad r12-flat-timing \
	r12-ir-split r12-check-scan-part r12-check-scan-top r12-cell-reports r12-cell-classes r12-equivalence \
	r12-part-spares r12-top-spares r12-spare-check-bad

# Layouts
r12-part: $(PART_NETLIST) $(KIT_STAMP)
	$(MAKE) --no-print-directory $(R12_PART_VARS) part-gds part-views part-picture r12-part-spares

r12-top: r12-part $(TOP_NETLIST)
	$(MAKE) --no-print-directory $(R12_TOP_VARS) top-flow r12-top-spares

r12-layout: r12-top

# Spares kept by every stage
# Each stage's DEF is checked against the list that placement wrote. A stage that lost
# a spare, changed its master or gave it a banned cell loses its database, so that the
# next stage never starts on it.
SPARE_CHECK = python3 scripts/spare_check.py --banned $(R12_DONT_USE)

# $(call spare_stage_check,BUILD,STAGE,DEF,DATABASE)
define spare_stage_check
$(1)/reports/spares_$(2).txt: $(4) scripts/spare_check.py
	@mkdir -p $$(@D)
	@$(SPARE_CHECK) --def $(3) --spares $(1)/spares/spares.csv --stage $(2) > $$@.new \
	  || { cat $$@.new; rm -f $(4); echo "spares: $(2) lost spares, $(4) removed"; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

R12_PART_STAGES := 5_place 6_cts 7_groute 8_route 8_eco
R12_TOP_STAGES := 5_place 6_cts 7_groute 8_route 8_eco
$(foreach stage,$(R12_PART_STAGES),$(eval $(call spare_stage_check,$(R12_PART_BUILD),$(stage),$(R12_PART_BUILD)/$(stage).def,$(R12_PART_BUILD)/$(stage).odb)))
$(foreach stage,$(R12_TOP_STAGES),$(eval $(call spare_stage_check,$(R12_TOP_BUILD),$(stage),$(R12_TOP_BUILD)/$(stage).def,$(R12_TOP_BUILD)/$(stage).odb)))
$(eval $(call spare_stage_check,$(R12_PART_BUILD),final,$(R12_PART_BUILD)/final/shs_part.def,$(R12_PART_BUILD)/final/shs_part.def))
$(eval $(call spare_stage_check,$(R12_TOP_BUILD),final,$(R12_TOP_BUILD)/final/shs_top.def,$(R12_TOP_BUILD)/final/shs_top.def))

# Each stage starts only on a checked database.
$(R12_PART_BUILD)/6_cts.odb: | $(R12_PART_BUILD)/reports/spares_5_place.txt
$(R12_PART_BUILD)/7_groute.odb: | $(R12_PART_BUILD)/reports/spares_6_cts.txt
$(R12_PART_BUILD)/8_route.odb: | $(R12_PART_BUILD)/reports/spares_7_groute.txt
$(R12_PART_BUILD)/8_eco.odb: | $(R12_PART_BUILD)/reports/spares_8_route.txt
$(R12_PART_BUILD)/final/shs_part.def: | $(R12_PART_BUILD)/reports/spares_8_eco.txt
$(R12_PART_BUILD)/final/shs_part.gds $(R12_PART_BUILD)/sig/views: | $(R12_PART_BUILD)/reports/spares_final.txt
$(R12_TOP_BUILD)/6_cts.odb: | $(R12_TOP_BUILD)/reports/spares_5_place.txt
$(R12_TOP_BUILD)/7_groute.odb: | $(R12_TOP_BUILD)/reports/spares_6_cts.txt
$(R12_TOP_BUILD)/8_route.odb: | $(R12_TOP_BUILD)/reports/spares_7_groute.txt
$(R12_TOP_BUILD)/8_eco.odb: | $(R12_TOP_BUILD)/reports/spares_8_route.txt
$(R12_TOP_BUILD)/final/shs_top.def: | $(R12_TOP_BUILD)/reports/spares_8_eco.txt
$(R12_TOP_BUILD)/final/shs_top.gds: | $(R12_TOP_BUILD)/reports/spares_final.txt

# Bad input: the placed partition with one spare taken out and another given a banned
# master, on which the check must name both
R12_SPARE_BAD_DEF := $(R12_CHECKS)/shs_part_spares_bad.def

r12-spare-check-bad: $(R12_PART_BUILD)/reports/spares_5_place.txt
	@mkdir -p $(R12_CHECKS)
	awk '$$1 == "-" && $$2 == "spare_c00_nand2_0" {skip = 1} skip {if ($$NF == ";") skip = 0; next} \
	  $$1 == "-" && $$2 == "spare_c01_inv_0" {$$3 = "INVxp33_ASAP7_75t_SL"} {print}' \
	  $(R12_PART_BUILD)/5_place.def > $(R12_SPARE_BAD_DEF)
	@if $(SPARE_CHECK) --def $(R12_SPARE_BAD_DEF) --spares $(R12_PART_BUILD)/spares/spares.csv \
	  > $(R12_CHECKS)/spares_bad.txt; then \
	  cat $(R12_CHECKS)/spares_bad.txt; echo "r12-spare-check-bad: the DEF with a lost and a banned spare passed"; exit 1; fi
	@cat $(R12_CHECKS)/spares_bad.txt
	@grep -q '^FAIL spare_c00_nand2_0: missing' $(R12_CHECKS)/spares_bad.txt \
	  && grep -q '^FAIL spare_c01_inv_0: INVxp33_ASAP7_75t_SL is banned' $(R12_CHECKS)/spares_bad.txt \
	  || { echo "r12-spare-check-bad: the check did not name both spares"; exit 1; }
	@echo "r12-spare-check-bad: the DEF with a lost and a banned spare failed as expected"

# Spare record: cells by cluster and region with their area and leakage, and a picture
# of each level with the clusters marked
SPARE_LIBERTY = $(sort $(wildcard $(R12_KIT)/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib*))
SPARE_LEF = $(R12_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# $(call spare_record,BUILD,LEVEL,LEFS,CPUS,LABEL_RISE)
define spare_record
$(1)/reports/spares.rpt: $(1)/final/$(2).def $(1)/reports/spares_final.txt scripts/spare_report.py
	python3 scripts/spare_report.py --def $$< --spares $(1)/spares/spares.csv --clusters $(1)/spares/clusters.csv \
	  --lef $(SPARE_LEF) $(foreach lib,$(SPARE_LIBERTY),--liberty $(lib)) --level $(2) --out $$@
	@sed -n '/^Regions/,/^$$$$/p' $$@

$(1)/$(2)_spares.png: $(1)/final/$(2).def $(1)/spares/clusters.csv flow/spares_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(R12_KIT) PICTURE_DEF=$$< PICTURE_PNG=$$(abspath $$@) \
	  PICTURE_LEFS='$(3)' PICTURE_CLUSTERS=$(1)/spares/clusters.csv PICTURE_LABEL_RISE=$(5) \
	  taskset -c $(4) $(OPENROAD) -no_init -exit flow/spares_picture.tcl > $(1)/logs/spares_picture.log 2>&1 \
	  || { tail -n 20 $(1)/logs/spares_picture.log; exit 1; }
	@test -s $$@
endef

$(eval $(call spare_record,$(R12_PART_BUILD),shs_part,$(PART_LEFS),$(R12_PART_CPUS),1.5))
$(eval $(call spare_record,$(R12_TOP_BUILD),shs_top,$(TOP_LEFS),$(R12_TOP_CPUS),4.0))

r12-part-spares: $(R12_PART_BUILD)/reports/spares.rpt $(R12_PART_BUILD)/shs_part_spares.png
r12-top-spares: $(R12_TOP_BUILD)/reports/spares.rpt $(R12_TOP_BUILD)/shs_top_spares.png

# Floorplan checks of the placed partition and its routed utilization, 54% within two points
r12-part-check r12-part-check-routed r12-part-check-routed-bad: r12-%:
	$(MAKE) --no-print-directory $(R12_PART_VARS) $*

# Flat timing, IR split, scan shift through the reordered chains, cell reports
r12-flat-timing r12-ir-split r12-check-scan-part r12-check-scan-top r12-cell-reports: r12-%:
	$(MAKE) --no-print-directory $(R12_CHECK_VARS) eco-$*

# Standard cells by origin at each level
r12-cell-classes:
	@mkdir -p $(R12_CHECKS)
	@for level in shs_part shs_top; do \
	  netlist=$(BUILD)/$${level}_r12/final/$$level.v; \
	  $(CELL_CLASSES) $$netlist $(CELL_CLASSES_LEFS) --json $(R12_CHECKS)/cell_classes_$$level.json \
	    > $(R12_CHECKS)/cell_classes_$$level.txt.new || exit 1; \
	  mv $(R12_CHECKS)/cell_classes_$$level.txt.new $(R12_CHECKS)/cell_classes_$$level.txt; \
	  grep -E '^(hold|setup rebuffer|standard cells) +[0-9]' $(R12_CHECKS)/cell_classes_$$level.txt | sed "s/^/$$level: /"; \
	done

# Equivalence of the routed partition, with its chains reordered, against the RTL
$(eval $(call signature,$(R12_CHECKS)/equivalence.sig,$(R12_PART_BUILD)/final/shs_part.v $(PART_NETLIST) \
	$(sort $(wildcard rtl/lib/*.sv rtl/part/*.sv)) \
	$(EQUIVALENCE_INPUTS),$(EQUIVALENCE_SETTINGS)))
$(R12_CHECKS)/equivalence/passed: $(R12_CHECKS)/equivalence.sig
	$(call equivalence,shs_part,$(R12_PART_BUILD)/final/shs_part.v,$(PART_RTL),$(BUILD)/shs_part/synth/stages,$(@D),fakeram7_64x256)
	touch $@

r12-equivalence: $(R12_CHECKS)/equivalence/passed

# Pins: both levels keep the edges, order and layers of release 1.0's tables
.PHONY: r12-pin-order-check
r12-pin-order-check:
	@failed=0; \
	for level in shs_part shs_top; do \
	  python3 scripts/pin_order.py --def $(BUILD)/$${level}_r12/final/$$level.def --level $$level \
	    --check-order $(PIN_DOCS)/$${level}_pins.csv || failed=1; \
	done; \
	test $$failed -eq 0

# Bad input: release 1.1's, two pins of the partition's north edge traded, on the 1.2
# base partition's DEF
.PHONY: r12-pin-order-check-bad
r12-pin-order-check-bad: $(R12_PART_BUILD)/final/shs_part.def
	$(MAKE) --no-print-directory r11-pin-order-check-bad R11_PART_BUILD=$(R12_PART_BUILD) R11_CHECKS=$(R12_CHECKS)

# Small copies of the release's pictures for the documents
.PHONY: r12-pictures
r12-pictures:
	@for file in $(R12_TOP_BUILD)/shs_top_route.png $(R12_PART_BUILD)/shs_part.png \
	  $(R12_PART_BUILD)/shs_part_spares.png $(R12_TOP_BUILD)/shs_top_spares.png; do \
	  test -s $$file || { echo "r12-pictures: $$file is missing; make r12-layout draws it"; exit 1; }; done
	convert $(R12_PART_BUILD)/shs_part_spares.png -resize 600x doc/images/shs_part_r12_spares.png
	convert $(R12_TOP_BUILD)/shs_top_spares.png -resize 640x doc/images/shs_top_r12_spares.png
