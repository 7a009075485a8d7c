# Partition layout to GDS, its abstract views and its floorplan check

PART_FLOW := flow/part
PART_BUILD := build/shs_part
PART_NETLIST ?= $(PART_BUILD)/synth/shs_part.v
PART_SDC ?= constraints/shs_part.sdc
PART_SETTINGS ?= $(PART_FLOW)/settings.tcl
# The updated kit's list of banned cells, and further files that every stage signs
PART_KIT_DONT_USE ?=
PART_SIGNED ?=
PART_CPUS ?= 8-11
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

PART_PLACED_DEF := $(PART_BUILD)/5_place.def
PART_PLACED_NETLIST := $(PART_BUILD)/5_place.v
PART_FINAL := $(PART_BUILD)/final
PART_VIEWS := $(PART_BUILD)/views
PART_VIEW_CORNERS := ss tt ff
PART_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# Settings of named sections of settings.tcl, so that a stage sees only its own
# A heading is a comment line after a blank line; other comments are skipped.
part_section = $(shell awk -v want='|$(1)|' '!NF {blank = 1; next} substr($$0, 1, 2) == "\043 " {if (blank) on = index(want, "|" substr($$0, 3) "|") > 0; blank = 0; next} {blank = 0} on' $(PART_SETTINGS))

part_env = PART_FLOW=$(PART_FLOW) PART_SETTINGS=$(PART_SETTINGS) PART_BUILD=$(PART_BUILD) PART_NETLIST=$(PART_NETLIST) \
	PART_SDC=$(PART_SDC) PLATFORM_DIR=$(PLATFORM_DIR) $(if $(PART_KIT_DONT_USE),KIT_DONT_USE=$(PART_KIT_DONT_USE))

# $(call part_run,SCRIPT[,VARIABLES[,LOG]]): one stage in the router's shell, pinned to PART_CPUS
define part_run
	@test -n "$(PNR)" || { echo "part: PNR names no router; tools/tools.mk sets it"; exit 1; }
	@mkdir -p $(PART_BUILD)/logs
	@start=$$(date +%s); \
	  $(part_env) $(2) taskset -c $(PART_CPUS) $(PNR) -exit -no_init $(PART_FLOW)/$(1).tcl \
	  > $(PART_BUILD)/logs/$(or $(3),$(1)).log 2>&1 \
	  || { tail -n 30 $(PART_BUILD)/logs/$(or $(3),$(1)).log; echo "part: $(or $(3),$(1)) failed, see $(PART_BUILD)/logs/$(or $(3),$(1)).log"; exit 1; }; \
	  echo "part: $(or $(3),$(1)) took $$(( $$(date +%s) - start )) s"
endef

PART_COMMON := $(PART_FLOW)/setup.tcl $(PART_FLOW)/part.mk $(PART_KIT_DONT_USE) $(PART_SIGNED)

# Floorplan
$(eval $(call signature,$(PART_BUILD)/sig/1_floorplan,$(PART_NETLIST) $(PART_COMMON) \
	$(PART_FLOW)/stats.tcl $(PART_FLOW)/floorplan.py scripts/flow_settings.py $(PART_FLOW)/floorplan.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call part_section,Design|Floorplan|Staging SRAMs|Taps|Pins)))
$(PART_BUILD)/1_floorplan.odb: $(PART_BUILD)/sig/1_floorplan
	@mkdir -p $(PART_BUILD)/floorplan
	$(call part_run,stats)
	PYTHONPATH=scripts python3 $(PART_FLOW)/floorplan.py --settings $(PART_SETTINGS) \
	  --design-figures $(PART_BUILD)/floorplan/design.json --netlist $(PART_NETLIST) \
	  --plan $(PART_BUILD)/floorplan/plan.tcl --pins $(PART_BUILD)/floorplan/pins.csv \
	  --report $(PART_BUILD)/floorplan/floorplan.rpt
	$(call part_run,floorplan)

# Power grid
$(eval $(call signature,$(PART_BUILD)/sig/2_pdn,$(PART_BUILD)/1_floorplan.odb $(PART_COMMON) $(PART_FLOW)/pdn.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call part_section,Design|Staging SRAMs|Power grid)))
$(PART_BUILD)/2_pdn.odb: $(PART_BUILD)/sig/2_pdn
	$(call part_run,pdn)

# Scan swap, then a first placement and the chains
$(eval $(call signature,$(PART_BUILD)/sig/3_scan,$(PART_BUILD)/2_pdn.odb $(PART_COMMON) $(PART_FLOW)/scan_swap.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call part_section,Design|Power grid)))
$(PART_BUILD)/3_scan.odb: $(PART_BUILD)/sig/3_scan
	$(call part_run,scan_swap)

$(eval $(call signature,$(PART_BUILD)/sig/4_stitch,$(PART_BUILD)/3_scan.odb $(PART_COMMON) $(PART_FLOW)/scan_stitch.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call part_section,Design|Power grid|Scan|Placement)))
$(PART_BUILD)/4_stitch.odb: $(PART_BUILD)/sig/4_stitch
	$(call part_run,scan_stitch)

# Placement
$(eval $(call signature,$(PART_BUILD)/sig/5_place,$(PART_BUILD)/4_stitch.odb $(PART_SDC) $(PART_COMMON) $(PART_FLOW)/place.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call part_section,Design|Power grid|Routing layers|Placement)))
$(PART_BUILD)/5_place.odb: $(PART_BUILD)/sig/5_place
	$(call part_run,place)
	@! grep '^\[WARNING STA-' $(PART_BUILD)/logs/place.log \
	  || { echo "part: the timer warned while placing, see $(PART_BUILD)/logs/place.log"; rm -f $@; exit 1; }
	@cat $(PART_BUILD)/reports/place_summary.rpt

$(PART_PLACED_DEF) $(PART_PLACED_NETLIST): $(PART_BUILD)/5_place.odb ;

# Clock tree and repair at SS and FF
$(eval $(call signature,$(PART_BUILD)/sig/6_cts,$(PART_BUILD)/5_place.odb $(PART_SDC) $(PART_COMMON) $(PART_FLOW)/cts.tcl $(PART_FLOW)/scan_reorder.tcl flow/scan_order.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call part_section,Design|Timing corners|Routing layers|Scan|Placement|Clock tree|Timing repair)))
$(PART_BUILD)/6_cts.odb: $(PART_BUILD)/sig/6_cts
	$(call part_run,cts)
	@cat $(PART_BUILD)/reports/cts_slack.rpt $(PART_BUILD)/reports/cts_cells.rpt

# Global route and repair on its parasitics
$(eval $(call signature,$(PART_BUILD)/sig/7_groute,$(PART_BUILD)/6_cts.odb $(PART_SDC) $(PART_COMMON) $(PART_FLOW)/groute.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call part_section,Design|Timing corners|Routing layers|Placement|Clock tree|Timing repair)))
$(PART_BUILD)/7_groute.odb: $(PART_BUILD)/sig/7_groute
	$(call part_run,groute)
	@grep -E '^\[(INFO|WARNING|ERROR) GRT-' $(PART_BUILD)/logs/groute.log
	@cat $(PART_BUILD)/reports/groute_slack.rpt $(PART_BUILD)/reports/groute_cells.rpt

# Fill and detailed route
$(eval $(call signature,$(PART_BUILD)/sig/8_route,$(PART_BUILD)/7_groute.odb $(PART_SDC) $(PART_COMMON) $(PART_FLOW)/route.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call part_section,Design|Timing corners|Routing layers|Fill)))
$(PART_BUILD)/8_route.odb: $(PART_BUILD)/sig/8_route
	$(call part_run,route)
	@cat $(PART_BUILD)/reports/route_summary.rpt

# Setup and hold repair on the routed database with extracted wires, where the settings ask for it
$(eval $(call signature,$(PART_BUILD)/sig/8_eco,$(PART_BUILD)/8_route.odb $(PART_SDC) $(PART_COMMON) $(PART_FLOW)/eco.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call part_section,Design|Timing corners|Routing layers|Placement|Clock tree|Timing repair|Fill|Routed ECO)))
$(PART_BUILD)/8_eco.odb: $(PART_BUILD)/sig/8_eco
	$(call part_run,eco)
	@cat $(PART_BUILD)/reports/eco_before_slack.rpt $(PART_BUILD)/reports/eco_summary.rpt

PART_ROUTED_ECO := $(shell sed -n 's/^set routed_eco \([01]\)$$/\1/p' $(PART_SETTINGS))
PART_ROUTED := $(PART_BUILD)/$(if $(filter 1,$(PART_ROUTED_ECO)),8_eco,8_route).odb

# Final DEF, database, netlist and parasitics, and the routed timing
$(eval $(call signature,$(PART_BUILD)/sig/final,$(PART_ROUTED) $(PART_SDC) $(PART_COMMON) $(PART_FLOW)/final.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call part_section,Design|Timing corners|Routed ECO)))
$(PART_FINAL)/shs_part.def: $(PART_BUILD)/sig/final
	$(call part_run,final)
	@cat $(PART_BUILD)/reports/route_slack.rpt $(PART_BUILD)/reports/route_cells.rpt

$(PART_FINAL)/shs_part.odb $(PART_FINAL)/shs_part.v $(PART_FINAL)/shs_part.spef: $(PART_FINAL)/shs_part.def ;

# GDS, streamed by KLayout with the platform's layer map; the SRAM has no layout in the
# kit and stays an empty cell
PART_GDS_CELLS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(PART_FINAL)/shs_part.gds: $(PART_FINAL)/shs_part.def $(PART_FLOW)/stream.py
	$(KLAYOUT_PYTHON) $(PART_FLOW)/stream.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(PART_LEFS),--lef $(lef)) $(foreach gds,$(PART_GDS_CELLS),--cells $(gds)) \
	  --black-box 'fakeram7_.*' --out $@ > $(PART_BUILD)/logs/stream.log 2>&1 \
	  || { cat $(PART_BUILD)/logs/stream.log; exit 1; }
	@tail -n 1 $(PART_BUILD)/logs/stream.log

# Abstract views for the top, from the routed block: the LEF, and a timing model for
# each corner written in a session that has only that corner loaded
$(eval $(call signature,$(PART_BUILD)/sig/views,$(PART_FINAL)/shs_part.def $(PART_FINAL)/shs_part.spef $(PART_SDC) \
	$(PART_COMMON) $(PART_FLOW)/views.tcl,$(PNR_VERSION) platform=$(PLATFORM_DIR) $(PART_VIEW_CORNERS) $(call part_section,Design)))
$(PART_VIEWS)/shs_part_%.lib: $(PART_BUILD)/sig/views
	$(call part_run,views,VIEW_CORNER=$*,views_$*)

# The LEF is written in the SS session.
$(PART_VIEWS)/shs_part.lef: $(foreach corner,$(PART_VIEW_CORNERS),$(PART_VIEWS)/shs_part_$(corner).lib) ;

# Global route of the placed partition, for its congestion map only
$(eval $(call signature,$(PART_BUILD)/sig/congestion,$(PART_BUILD)/5_place.odb $(PART_COMMON) $(PART_FLOW)/congestion.tcl,\
	$(PNR_VERSION) platform=$(PLATFORM_DIR) $(call part_section,Design|Routing layers)))
$(PART_BUILD)/reports/congestion.rpt: $(PART_BUILD)/sig/congestion
	$(call part_run,congestion)
	@grep -E '^\[(INFO|WARNING|ERROR) GRT-' $(PART_BUILD)/logs/congestion.log > $@
	@cat $@

# Pictures, drawn by OpenROAD from the placed and the final DEF
$(PART_BUILD)/shs_part_place.png: $(PART_PLACED_DEF) $(PART_FLOW)/picture.tcl
$(PART_BUILD)/shs_part.png: $(PART_FINAL)/shs_part.def $(PART_FLOW)/picture.tcl
$(PART_BUILD)/shs_part_place.png $(PART_BUILD)/shs_part.png:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  taskset -c $(PART_CPUS) $(OPENROAD) -no_init -exit $(PART_FLOW)/picture.tcl > $(PART_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(PART_BUILD)/logs/picture.log; exit 1; }
	@test -s $@

# Floorplan check, and its bad input, on which these checks must fail
PART_CHECK = python3 scripts/check_floorplan.py --settings $(PART_SETTINGS) \
	--limits signoff/shs_part.limits.toml $(foreach lef,$(PART_LEFS),--lef $(lef))
PART_BAD_FAILS := utilization macro_orientation macro_edge macro_keepout pin_sides pin_layers \
	routing_layers scan_chain_count scan_chain_balance

$(PART_BUILD)/reports/check_floorplan.txt: $(PART_PLACED_DEF) scripts/check_floorplan.py scripts/flow_settings.py \
	$(PART_SETTINGS) signoff/shs_part.limits.toml
	@mkdir -p $(@D)
	$(PART_CHECK) --def $< > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: part-floorplan part-pdn part-scan part-place part-cts part-groute part-route part-eco-routed part-final part-gds \
	part-views part-congestion part-picture part-check part-check-bad
part-floorplan: $(PART_BUILD)/1_floorplan.odb
part-pdn: $(PART_BUILD)/2_pdn.odb
part-scan: $(PART_BUILD)/4_stitch.odb
part-place: $(PART_BUILD)/5_place.odb
part-cts: $(PART_BUILD)/6_cts.odb
part-groute: $(PART_BUILD)/7_groute.odb
part-route: $(PART_BUILD)/8_route.odb
part-eco-routed: $(PART_BUILD)/8_eco.odb
part-final: $(PART_FINAL)/shs_part.def
part-gds: $(PART_FINAL)/shs_part.gds
part-views: $(PART_VIEWS)/shs_part.lef
part-congestion: $(PART_BUILD)/reports/congestion.rpt
part-picture: $(PART_BUILD)/shs_part.png
part-check: $(PART_BUILD)/reports/check_floorplan.txt part-check-bad
part-check-bad:
	@mkdir -p $(PART_BUILD)/reports
	@if $(PART_CHECK) --def tests/cases/check_floorplan_bad.def > $(PART_BUILD)/reports/check_floorplan_bad.txt; then \
	  cat $(PART_BUILD)/reports/check_floorplan_bad.txt; echo "part-check-bad: the bad floorplan passed"; exit 1; fi
	@failed="$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(PART_BUILD)/reports/check_floorplan_bad.txt | sort | xargs)"; \
	  expected="$$(printf '%s\n' $(PART_BAD_FAILS) | sort | xargs)"; \
	  if [ "$$failed" != "$$expected" ]; then \
	    cat $(PART_BUILD)/reports/check_floorplan_bad.txt; echo "part-check-bad: failed $$failed, expected $$expected"; exit 1; fi; \
	  echo "part-check-bad: the bad floorplan failed as expected: $$failed"
