# Top layout to GDS, with the partitions as hardened macros

TOP_FLOW := flow/top
TOP_BUILD := build/shs_top
TOP_NETLIST ?= $(TOP_BUILD)/synth/shs_top.v
TOP_SDC ?= constraints/shs_top.sdc
TOP_SETTINGS ?= $(TOP_FLOW)/settings.tcl
# The updated kit's list of banned cells, and further files that every stage signs
TOP_KIT_DONT_USE ?=
TOP_SIGNED ?=
TOP_CPUS ?= 12-14
PART_VIEWS ?= build/shs_part/views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

TOP_PART_LEF := $(PART_VIEWS)/shs_part.lef
TOP_PART_LIB := $(PART_VIEWS)/shs_part_ss.lib
TOP_GEOMETRY := $(TOP_BUILD)/floorplan/geometry.tcl
TOP_PLACED_DEF := $(TOP_BUILD)/5_place.def
TOP_PLACED_NETLIST := $(TOP_BUILD)/5_place.v
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(TOP_PART_LEF)

# Settings of named sections of settings.tcl, so that a stage sees only its own
# A section starts at a comment line that follows a blank line.
top_section = $(shell awk -v want='|$(1)|' \
	'!NF {blank = 1; next} /^\043 / {if (blank) keep = index(want, "|" substr($$0, 3) "|") > 0; blank = 0; next} \
	{blank = 0} keep' $(TOP_SETTINGS))

top_env = TOP_FLOW=$(TOP_FLOW) TOP_SETTINGS=$(TOP_SETTINGS) TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
	TOP_GEOMETRY=$(TOP_GEOMETRY) PART_LEF=$(TOP_PART_LEF) PART_LIB=$(TOP_PART_LIB) \
	PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func $(if $(TOP_KIT_DONT_USE),KIT_DONT_USE=$(TOP_KIT_DONT_USE))

# $(call top_run,SCRIPT): one stage in the router's shell, pinned to TOP_CPUS
define top_run
	@test -n "$(PNR)" || { echo "top: PNR names no router; tools/tools.mk sets it"; exit 1; }
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@start=$$(date +%s); \
	  $(top_env) taskset -c $(TOP_CPUS) $(PNR) -exit -no_init $(TOP_FLOW)/$(1).tcl \
	  > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/$(1).log; echo "top: $(1) failed, see $(TOP_BUILD)/logs/$(1).log"; exit 1; }; \
	  echo "top: $(1) took $$(( $$(date +%s) - start )) s"
endef

TOP_COMMON := $(TOP_FLOW)/common.tcl $(TOP_FLOW)/top.mk $(TOP_KIT_DONT_USE) $(TOP_SIGNED)
TOP_TIMING := $(TOP_SDC) $(TOP_PART_LIB) $(TOP_FLOW)/timing_report.tcl

# Floorplan
$(eval $(call signature,$(TOP_BUILD)/sig/1_floorplan,$(TOP_NETLIST) $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_SDC) \
	$(TOP_COMMON) $(TOP_FLOW)/floorplan.py scripts/flow_settings.py $(TOP_FLOW)/floorplan.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call top_section,Design|Floorplan|Metadata SRAMs|Taps|Pins)))
$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/sig/1_floorplan
	@mkdir -p $(TOP_BUILD)/floorplan
	PYTHONPATH=scripts python3 $(TOP_FLOW)/floorplan.py --settings $(TOP_SETTINGS) \
	  --netlist $(TOP_NETLIST) --partition-lef $(TOP_PART_LEF) \
	  --sram-lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
	  --tcl $(TOP_GEOMETRY) --json $(TOP_BUILD)/floorplan/geometry.json
	$(call top_run,floorplan)
	@grep '^macro ' $(TOP_BUILD)/logs/floorplan.log

# Power grid
$(eval $(call signature,$(TOP_BUILD)/sig/2_pdn,$(TOP_BUILD)/1_floorplan.odb $(TOP_COMMON) $(TOP_FLOW)/pdn.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call top_section,Design|Power grid)))
$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/sig/2_pdn
	$(call top_run,pdn)

# Scan swap
$(eval $(call signature,$(TOP_BUILD)/sig/3_scan,$(TOP_BUILD)/2_pdn.odb $(TOP_COMMON) $(TOP_FLOW)/scan_swap.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call top_section,Design)))
$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/sig/3_scan
	$(call top_run,scan_swap)

# First global placement and the chains
$(eval $(call signature,$(TOP_BUILD)/sig/4_stitch,$(TOP_BUILD)/3_scan.odb $(TOP_COMMON) $(TOP_TIMING) \
	$(TOP_FLOW)/stitch.tcl $(TOP_FLOW)/scan_stitch.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call top_section,Design|Routing layers|Scan|Placement)))
$(TOP_BUILD)/4_stitch.odb: $(TOP_BUILD)/sig/4_stitch
	$(call top_run,stitch)
	@grep '^scan chains:' $(TOP_BUILD)/logs/stitch.log

# Placement
$(eval $(call signature,$(TOP_BUILD)/sig/5_place,$(TOP_BUILD)/4_stitch.odb $(TOP_COMMON) $(TOP_TIMING) \
	$(TOP_FLOW)/place.tcl,$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call top_section,Design|Routing layers|Placement)))
$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/sig/5_place
	$(call top_run,place)
	@grep -A3 '^== Summary' $(TOP_BUILD)/reports/5_place_timing.rpt

$(TOP_PLACED_DEF) $(TOP_PLACED_NETLIST): $(TOP_BUILD)/5_place.odb ;

# Clock trees and repair at SS and FF
TOP_REPAIR_TIMING := $(TOP_TIMING) $(subst _ss.lib,_ff.lib,$(TOP_PART_LIB))

$(eval $(call signature,$(TOP_BUILD)/sig/6_cts,$(TOP_BUILD)/5_place.odb $(TOP_COMMON) $(TOP_REPAIR_TIMING) \
	$(TOP_FLOW)/cts.tcl $(TOP_FLOW)/scan_reorder.tcl flow/scan_order.tcl,$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call top_section,Design|Routing layers|Scan|Placement|Clock tree)))
$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/sig/6_cts
	$(call top_run,cts)
	@cat $(TOP_BUILD)/reports/6_cts_timing.rpt | sed -n '1,5p'

# Global route and repair on its wires
$(eval $(call signature,$(TOP_BUILD)/sig/7_groute,$(TOP_BUILD)/6_cts.odb $(TOP_COMMON) $(TOP_REPAIR_TIMING) \
	$(TOP_FLOW)/groute.tcl,$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call top_section,Design|Routing layers|Clock tree)))
$(TOP_BUILD)/7_groute.odb: $(TOP_BUILD)/sig/7_groute
	$(call top_run,groute)
	@sed -n '/Final congestion report/,/^Total/p' $(TOP_BUILD)/logs/groute.log | tail -n 10
	@sed -n '1,5p' $(TOP_BUILD)/reports/7_groute_timing.rpt

$(TOP_BUILD)/7_groute.guide $(TOP_BUILD)/7_groute.def $(TOP_BUILD)/reports/7_groute_congestion.rpt: $(TOP_BUILD)/7_groute.odb ;

# Fill and detailed route
$(eval $(call signature,$(TOP_BUILD)/sig/8_route,$(TOP_BUILD)/7_groute.odb $(TOP_COMMON) $(TOP_FLOW)/route.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call top_section,Design|Routing layers|Clock tree|Fill)))
$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/sig/8_route
	$(call top_run,route)
	@cat $(TOP_BUILD)/reports/8_route_summary.rpt
	@grep -q '^router_violations 0$$' $(TOP_BUILD)/reports/8_route_summary.rpt \
	  || { echo "top: the router left violations, see $(TOP_BUILD)/reports/8_route_drc.rpt"; exit 1; }

# Hold repair on the routed database by ECO, and a route of what it changed
$(eval $(call signature,$(TOP_BUILD)/sig/8_eco,$(TOP_BUILD)/8_route.odb $(TOP_COMMON) $(TOP_REPAIR_TIMING) \
	$(TOP_FLOW)/eco.tcl,$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call top_section,Design|Routing layers|Placement|Clock tree|Fill)))
$(TOP_BUILD)/8_eco.odb: $(TOP_BUILD)/sig/8_eco
	$(call top_run,eco)
	@sed -n '1,5p' $(TOP_BUILD)/reports/8_eco_before.rpt
	@cat $(TOP_BUILD)/reports/8_eco_summary.rpt
	@grep -q '^router_violations 0$$' $(TOP_BUILD)/reports/8_eco_summary.rpt \
	  || { echo "top: the router left violations after the ECO, see $(TOP_BUILD)/reports/8_eco_drc.rpt"; exit 1; }

# Final DEF, netlist and parasitics, then the GDS with the partition's merged in
TOP_FINAL := $(TOP_BUILD)/final
PART_GDS ?= build/shs_part/final/shs_part.gds
TOP_GDS_CELLS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(eval $(call signature,$(TOP_BUILD)/sig/final,$(TOP_BUILD)/8_eco.odb $(TOP_COMMON) $(TOP_REPAIR_TIMING) \
	$(TOP_FLOW)/final.tcl,$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call top_section,Design|Clock tree)))
$(TOP_FINAL)/shs_top.def: $(TOP_BUILD)/sig/final
	$(call top_run,final)
	@sed -n '1,5p' $(TOP_BUILD)/reports/9_final_timing.rpt

$(TOP_FINAL)/shs_top.v $(TOP_FINAL)/shs_top.spef: $(TOP_FINAL)/shs_top.def ;

$(TOP_FINAL)/shs_top.gds: $(TOP_FINAL)/shs_top.def $(PART_GDS) $(TOP_FLOW)/stream.py
	$(KLAYOUT_PYTHON) $(TOP_FLOW)/stream.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) $(foreach gds,$(TOP_GDS_CELLS),--cells $(gds)) \
	  --block shs_part=$(PART_GDS) --black-box 'fakeram7_.*' --out $@ > $(TOP_BUILD)/logs/stream.log 2>&1 \
	  || { cat $(TOP_BUILD)/logs/stream.log; exit 1; }
	@tail -n 1 $(TOP_BUILD)/logs/stream.log

$(TOP_BUILD)/shs_top_route.png: $(TOP_FINAL)/shs_top.def $(TOP_FLOW)/images.tcl
	QT_QPA_PLATFORM=offscreen $(top_env) IMAGE_DEF=$< IMAGE_PNG=$(abspath $@) \
	  taskset -c $(TOP_CPUS) $(OPENROAD) -no_init -exit $(TOP_FLOW)/images.tcl > $(TOP_BUILD)/logs/images_route.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/images_route.log; exit 1; }
	@test -s $@

# Pictures: the placed top drawn by OpenROAD, the congestion map from the route's guides
$(TOP_BUILD)/shs_top_place.png: $(TOP_PLACED_DEF) $(TOP_FLOW)/images.tcl
	QT_QPA_PLATFORM=offscreen $(top_env) IMAGE_DEF=$< IMAGE_PNG=$(abspath $@) \
	  taskset -c $(TOP_CPUS) $(OPENROAD) -no_init -exit $(TOP_FLOW)/images.tcl > $(TOP_BUILD)/logs/images.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/images.log; exit 1; }
	@test -s $@

$(TOP_BUILD)/shs_top_congestion.png: $(TOP_BUILD)/7_groute.guide $(TOP_BUILD)/reports/7_groute_congestion.rpt \
	$(TOP_BUILD)/7_groute.def $(TOP_FLOW)/congestion_map.py $(TOP_SETTINGS)
	PYTHONPATH=scripts python3 $(TOP_FLOW)/congestion_map.py --settings $(TOP_SETTINGS) \
	  --def $(TOP_BUILD)/7_groute.def --guide $(TOP_BUILD)/7_groute.guide \
	  --congestion $(TOP_BUILD)/reports/7_groute_congestion.rpt $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
	  --png $@ --summary $(TOP_BUILD)/reports/congestion_map.txt
	@cat $(TOP_BUILD)/reports/congestion_map.txt

# Floorplan check of the placed top, and the bad input on which it must fail
TOP_CHECK = python3 scripts/check_floorplan.py --settings $(TOP_SETTINGS) \
	--limits signoff/shs_top.limits.toml $(foreach lef,$(TOP_LEFS),--lef $(lef))

$(TOP_BUILD)/reports/check_floorplan.txt: $(TOP_PLACED_DEF) scripts/check_floorplan.py scripts/flow_settings.py \
	$(TOP_SETTINGS) signoff/shs_top.limits.toml
	@mkdir -p $(@D)
	$(TOP_CHECK) --def $< > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The same check on copies of the placed DEF with one fault each, which must fail its rule
TOP_BAD_FAULTS := outline partition_orientation channels pin_sides

$(TOP_BUILD)/reports/check_floorplan_bad.txt: $(TOP_PLACED_DEF) $(TOP_FLOW)/bad_floorplan.py scripts/check_floorplan.py \
	scripts/flow_settings.py $(TOP_SETTINGS) signoff/shs_top.limits.toml
	@mkdir -p $(@D) $(TOP_BUILD)/floorplan
	@rm -f $@.new
	@for fault in $(TOP_BAD_FAULTS); do \
	  python3 $(TOP_FLOW)/bad_floorplan.py --def $< --fault $$fault --out $(TOP_BUILD)/floorplan/bad_$$fault.def; \
	  if $(TOP_CHECK) --def $(TOP_BUILD)/floorplan/bad_$$fault.def > $(TOP_BUILD)/floorplan/bad_$$fault.txt; then \
	    cat $(TOP_BUILD)/floorplan/bad_$$fault.txt; echo "top-check-bad: the floorplan with a bad $$fault passed"; exit 1; fi; \
	  grep "^FAIL $$fault:" $(TOP_BUILD)/floorplan/bad_$$fault.txt >> $@.new \
	    || { cat $(TOP_BUILD)/floorplan/bad_$$fault.txt; echo "top-check-bad: a bad $$fault did not fail it"; exit 1; }; \
	done
	@mv $@.new $@
	@echo "top-check-bad: each fault failed its rule:" && cat $@

.PHONY: top-floorplan top-pdn top-scan top-place top-cts top-groute top-route top-eco top-final top-pictures top-check top-check-bad top-flow
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-scan: $(TOP_BUILD)/4_stitch.odb
top-place: $(TOP_BUILD)/5_place.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-groute: $(TOP_BUILD)/7_groute.odb
top-route: $(TOP_BUILD)/8_route.odb
top-eco: $(TOP_BUILD)/8_eco.odb
top-final: $(TOP_FINAL)/shs_top.gds
top-pictures: $(TOP_BUILD)/shs_top_place.png $(TOP_BUILD)/shs_top_congestion.png $(TOP_BUILD)/shs_top_route.png
top-check: $(TOP_BUILD)/reports/check_floorplan.txt top-check-bad
top-check-bad: $(TOP_BUILD)/reports/check_floorplan_bad.txt
top-flow: top-final top-pictures top-check
