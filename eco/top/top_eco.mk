# ECO of shs_top for the late kit update, on the frozen routed layout

TOP_ECO_BUILD := $(BUILD)/shs_top_eco
TOP_ECO_FINAL := $(TOP_ECO_BUILD)/final
TOP_ECO_START ?= $(BUILD)/shs_top/final/shs_top.odb
TOP_ECO_KIT ?= $(or $(KIT_DIR),$(BUILD)/kit/asap7)
TOP_ECO_KIT_INPUTS ?= $(or $(KIT_STAMP),$(TOP_ECO_KIT)/rcx_patterns.rules $(TOP_ECO_KIT)/setRC.tcl)
TOP_ECO_BANNED ?= $(BUILD)/kit/banned_cells.txt
TOP_ECO_PART_VIEWS ?= $(BUILD)/shs_part_eco/views
TOP_ECO_PART_GDS ?= $(BUILD)/shs_part_eco/final/shs_part.gds
TOP_ECO_CPUS ?= 10-13
TOP_ECO_THREADS ?= 4

TOP_ECO_PART_LIBS := $(foreach corner,ss tt ff,$(TOP_ECO_PART_VIEWS)/shs_part_$(corner).lib)
TOP_ECO_SCRIPTS := eco/top/eco.tcl eco/top/banned.tcl eco/top/top_eco.mk \
	flow/top/common.tcl flow/top/settings.tcl flow/top/timing_report.tcl
TOP_ECO_GEOMETRY := $(BUILD)/shs_top/floorplan/geometry.tcl

top_eco_env = TOP_FLOW=flow/top TOP_SETTINGS=flow/top/settings.tcl TOP_BUILD=$(TOP_ECO_BUILD) TOP_SDC=constraints/shs_top.sdc \
	TOP_GEOMETRY=$(TOP_ECO_GEOMETRY) PART_LEF=$(TOP_ECO_PART_VIEWS)/shs_part.lef \
	PART_LIB=$(TOP_ECO_PART_VIEWS)/shs_part_ss.lib PLATFORM_DIR=$(TOP_ECO_KIT) SIGNOFF_MODE=func \
	TOP_ECO_START=$(TOP_ECO_START) TOP_ECO_BANNED=$(TOP_ECO_BANNED) TOP_ECO_THREADS=$(TOP_ECO_THREADS)

# $(call top_eco_run,SCRIPT,LOG): a script in the router's shell, pinned to TOP_ECO_CPUS
define top_eco_run
	@test -n "$(PNR)" || { echo "top-eco: PNR names no router; tools/tools.mk sets it"; exit 1; }
	@mkdir -p $(TOP_ECO_BUILD)/logs
	@start=$$(date +%s); \
	  $(top_eco_env) taskset -c $(TOP_ECO_CPUS) $(PNR) -exit -no_init $(1) > $(TOP_ECO_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(TOP_ECO_BUILD)/logs/$(2).log; echo "top-eco: $(1) failed, see $(TOP_ECO_BUILD)/logs/$(2).log"; exit 1; }; \
	  echo "top-eco: $(2) took $$(( $$(date +%s) - start )) s"
endef

# Swap, repair, legalization and route of the changed nets
$(eval $(call signature,$(TOP_ECO_BUILD)/sig/eco,$(TOP_ECO_START) $(TOP_ECO_KIT_INPUTS) $(TOP_ECO_BANNED) \
	$(TOP_ECO_PART_VIEWS)/shs_part.lef $(TOP_ECO_PART_LIBS) constraints/shs_top.sdc $(TOP_ECO_GEOMETRY) \
	$(TOP_ECO_SCRIPTS),$(PNR_VERSION) threads=$(TOP_ECO_THREADS)))
$(TOP_ECO_FINAL)/shs_top.def: $(TOP_ECO_BUILD)/sig/eco
	$(call top_eco_run,eco/top/eco.tcl,eco)
	@cat $(TOP_ECO_BUILD)/reports/eco_summary.rpt
	@echo "before:" && cat $(TOP_ECO_BUILD)/reports/eco_before.rpt
	@echo "after:" && sed -n '1,7p' $(TOP_ECO_BUILD)/reports/eco_after.rpt

$(TOP_ECO_FINAL)/shs_top.odb $(TOP_ECO_FINAL)/shs_top.v $(foreach corner,ss tt ff,$(TOP_ECO_FINAL)/shs_top_$(corner).spef): \
	$(TOP_ECO_FINAL)/shs_top.def ;

# GDS, with the partition's ECO layout merged in
# The update changes no LEF and no cell GDS, so the GDS is streamed from the installed
# platform's files with relative paths, exactly as the frozen top's is. Streamed from
# the kit copy with absolute paths, the mirrored P0 came out one partition height too
# high (sign-off LVS of the first whole ECO run).
TOP_ECO_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(TOP_ECO_PART_VIEWS)/shs_part.lef
TOP_ECO_GDS_CELLS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(eval $(call signature,$(TOP_ECO_BUILD)/sig/stream,$(TOP_ECO_FINAL)/shs_top.def $(TOP_ECO_PART_GDS) \
	$(TOP_ECO_PART_VIEWS)/shs_part.lef $(TOP_ECO_KIT_INPUTS) flow/top/stream.py eco/top/top_eco.mk,))
$(TOP_ECO_FINAL)/shs_top.gds: $(TOP_ECO_BUILD)/sig/stream
	@mkdir -p $(TOP_ECO_BUILD)/logs
	$(KLAYOUT_PYTHON) flow/top/stream.py --def $(TOP_ECO_FINAL)/shs_top.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TOP_ECO_LEFS),--lef $(lef)) $(foreach gds,$(TOP_ECO_GDS_CELLS),--cells $(gds)) \
	  --block shs_part=$(TOP_ECO_PART_GDS) --black-box 'fakeram7_.*' --out $@ > $(TOP_ECO_BUILD)/logs/stream.log 2>&1 \
	  || { cat $(TOP_ECO_BUILD)/logs/stream.log; exit 1; }
	@tail -n 1 $(TOP_ECO_BUILD)/logs/stream.log

# Swap, cell and change-budget checks: planted banned and SLVT cells and a count over
# the budget must each fail them, and the planted cells must pass once swapped
.PHONY: top-eco top-eco-final top-eco-bad
top-eco-bad: $(TOP_ECO_START) $(TOP_ECO_BANNED) eco/top/banned.tcl eco/top/swap_test.tcl
	$(call top_eco_run,eco/top/swap_test.tcl,swap_test)
	@grep '^swap test' $(TOP_ECO_BUILD)/logs/swap_test.log

top-eco: $(TOP_ECO_FINAL)/shs_top.def
top-eco-final: $(TOP_ECO_FINAL)/shs_top.gds

# Picture of the routed ECO top, drawn as the frozen top's is, and the small copy that
# the README shows
.PHONY: top-eco-picture
top-eco-picture: $(TOP_ECO_BUILD)/shs_top_eco_route.png
	convert $< -resize 640x doc/images/shs_top_eco_routed.png

$(TOP_ECO_BUILD)/shs_top_eco_route.png: $(TOP_ECO_FINAL)/shs_top.def $(TOP_FLOW)/images.tcl
	@mkdir -p $(TOP_ECO_BUILD)/logs
	QT_QPA_PLATFORM=offscreen $(top_env) IMAGE_DEF=$< IMAGE_PNG=$(abspath $@) \
	  taskset -c $(TOP_CPUS) $(OPENROAD) -no_init -exit $(TOP_FLOW)/images.tcl > $(TOP_ECO_BUILD)/logs/images_route.log 2>&1 \
	  || { tail -n 20 $(TOP_ECO_BUILD)/logs/images_route.log; exit 1; }
	@test -s $@
