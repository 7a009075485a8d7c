# Release 1.4: revision 2 with the dispatcher's descriptor taken at acceptance and the
# miss port's free-entry assertion, both as patches on the copy of the frozen RTL. The
# partitions do not change. The top is laid out again at both grades: at 1.0 GHz over
# release 1.2's ECO partition, and at 1.1 GHz over release 1.3's partition. Every stage
# runs in build folders of its own.

R14_PATCHES := eco/r14/dispatch_descriptor.patch eco/r14/miss_port_assertion.patch
$(eval $(call rtl_copy,r14,$(R2_PATCHES) $(R14_PATCHES)))
R14_COPY := $(BUILD)/rtl_r14
R14_TOP_RTL := $(patsubst rtl/%,$(R14_COPY)/rtl/%,$(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv)))

.PHONY: rtl-r14
rtl-r14: $(R14_COPY)/applied

# Synthesis of the top at each grade
R14_TOP_BUILD := $(BUILD)/shs_top_r14
R14G_TOP_BUILD := $(BUILD)/shs_top_r14_1100
R14_TOP_NETLIST := $(R14_TOP_BUILD)/synth/shs_top.v
R14G_TOP_NETLIST := $(R14G_TOP_BUILD)/synth/shs_top.v
R14_TOP_CPUS ?= 12-14
R14G_TOP_CPUS ?= 4-7

$(eval $(call signature,$(R14_TOP_BUILD)/synth.sig,$(R14_TOP_RTL) constraints/shs_top.sdc $(SYNTH_INPUTS),\
	$(SYNTH_SETTINGS)))
$(eval $(call signature,$(R14G_TOP_BUILD)/synth.sig,$(R14_TOP_RTL) $(R13_TOP_SDC) $(SYNTH_INPUTS),\
	$(SYNTH_SETTINGS) vts=$(R13_SYNTH_VTS)))

$(R14_TOP_NETLIST): $(R14_TOP_BUILD)/synth.sig
	$(call synthesize,shs_top,$(@D),$(R14_TOP_RTL))

$(R14G_TOP_NETLIST): $(R14G_TOP_BUILD)/synth.sig
	$(call synthesize,shs_top,$(@D),$(R14_TOP_RTL),,$(R13_TOP_SDC),$(R13_SYNTH_VTS))

.PHONY: r14-synth
r14-synth: $(R14_TOP_NETLIST) $(R14G_TOP_NETLIST)
	@for netlist in $^; do python3 scripts/cell_report.py $$netlist --top shs_top | sed -n 1p; done

# Layouts of the top: release 1.2's top settings and spare pool over release 1.2's ECO
# partition at 1.0 GHz, and release 1.3's over its partition at 1.1 GHz
R14_TOP_VARS = $(R12_PART_VARS) TOP_BUILD=$(R14_TOP_BUILD) TOP_NETLIST=$(R14_TOP_NETLIST) TOP_SETTINGS=$(R12_TOP_SETTINGS) \
	PLATFORM_DIR=$(R12_KIT) PART_VIEWS=$(ECO12_PART_BUILD)/views PART_GDS=$(ECO12_PART_BUILD)/final/shs_part.gds \
	TOP_KIT_DONT_USE=$(R12_DONT_USE) TOP_SIGNED='$(KIT_STAMP) doc/pins/shs_top_pins.csv $(R12_TOP_SETTINGS) $(SPARE_FLOW)' \
	TOP_CPUS=$(R14_TOP_CPUS)
R14G_TOP_VARS = $(R13_TOP_VARS) TOP_BUILD=$(R14G_TOP_BUILD) TOP_NETLIST=$(R14G_TOP_NETLIST) TOP_CPUS=$(R14G_TOP_CPUS)

.PHONY: r14-top r14-top-1100 r14-layout r14-top-place r14-top-1100-place

r14-top-place: $(R14_TOP_NETLIST) $(KIT_STAMP) eco12-part-views eco12-part-gds
	$(MAKE) --no-print-directory $(R14_TOP_VARS) $(R14_TOP_BUILD)/5_place.odb $(R14_TOP_BUILD)/reports/spares_5_place.txt

r14-top: $(R14_TOP_NETLIST) $(KIT_STAMP) eco12-part-views eco12-part-gds
	$(MAKE) --no-print-directory $(R14_TOP_VARS) top-flow $(R14_TOP_BUILD)/reports/spares.rpt $(R14_TOP_BUILD)/shs_top_spares.png

r14-top-1100-place: $(R14G_TOP_NETLIST) $(KIT_STAMP) r13-part
	$(MAKE) --no-print-directory $(R14G_TOP_VARS) $(R14G_TOP_BUILD)/5_place.odb $(R14G_TOP_BUILD)/reports/spares_5_place.txt

r14-top-1100: $(R14G_TOP_NETLIST) $(KIT_STAMP) r13-part
	$(MAKE) --no-print-directory $(R14G_TOP_VARS) top-flow $(R14G_TOP_BUILD)/reports/spares.rpt $(R14G_TOP_BUILD)/shs_top_spares.png

r14-layout: r14-top r14-top-1100

# Spares kept by every stage, as in release 1.2
$(foreach build,$(R14_TOP_BUILD) $(R14G_TOP_BUILD),\
	$(foreach stage,$(R12_TOP_STAGES),$(eval $(call spare_stage_check,$(build),$(stage),$(build)/$(stage).def,$(build)/$(stage).odb)))\
	$(eval $(call spare_stage_check,$(build),final,$(build)/final/shs_top.def,$(build)/final/shs_top.def))\
	$(eval $(build)/6_cts.odb: | $(build)/reports/spares_5_place.txt)\
	$(eval $(build)/7_groute.odb: | $(build)/reports/spares_6_cts.txt)\
	$(eval $(build)/8_route.odb: | $(build)/reports/spares_7_groute.txt)\
	$(eval $(build)/8_eco.odb: | $(build)/reports/spares_8_route.txt)\
	$(eval $(build)/final/shs_top.def: | $(build)/reports/spares_8_eco.txt)\
	$(eval $(build)/final/shs_top.gds: | $(build)/reports/spares_final.txt))

$(eval $(call spare_record,$(R14_TOP_BUILD),shs_top,$(TOP_LEFS),$(R14_TOP_CPUS),4.0))
$(eval $(call spare_record,$(R14G_TOP_BUILD),shs_top,$(TOP_LEFS),$(R14G_TOP_CPUS),4.0))

# Own checks of each top with its partitions, by the ECO checks' targets pointed at them
R14_CHECKS := $(BUILD)/checks_r14
R14G_CHECKS := $(BUILD)/checks_r14_1100
R14_CHECK_VARS = ECO_PART_FINAL=$(ECO12_PART_BUILD)/final ECO_TOP_FINAL=$(R14_TOP_BUILD)/final \
	ECO_PLATFORM_DIR=$(R12_KIT) ECO_PART_REPORT=$(BUILD)/signoff/shs_part_r12_eco/report.json \
	ECO_TOP_REPORT=$(BUILD)/signoff/shs_top_r14/report.json \
	ECO_SCAN_PART_CHAINS=$(ECO12_PART_BASE)/scan_chains_cts.txt \
	ECO_SCAN_TOP_CHAINS=$(R14_TOP_BUILD)/reports/scan_chains_cts.txt \
	ECO_CHECKS_BUILD=$(R14_CHECKS) FLAT_BUILD=$(R14_CHECKS)/flat
R14G_CHECK_VARS = ECO_PART_FINAL=$(R13_PART_BUILD)/final ECO_TOP_FINAL=$(R14G_TOP_BUILD)/final \
	ECO_PLATFORM_DIR=$(R13_KIT) ECO_PART_REPORT=$(BUILD)/signoff/shs_part_1100/report.json \
	ECO_TOP_REPORT=$(BUILD)/signoff/shs_top_r14_1100/report.json \
	ECO_SCAN_PART_CHAINS=$(R13_PART_BUILD)/scan_chains_cts.txt \
	ECO_SCAN_TOP_CHAINS=$(R14G_TOP_BUILD)/reports/scan_chains_cts.txt \
	ECO_CHECKS_BUILD=$(R14G_CHECKS) FLAT_BUILD=$(R14G_CHECKS)/flat ECO_TOP_SDC=$(R13_TOP_SDC) \
	ECO_IR_SPLIT='$(R13_IR_SPLIT)'

R14_CHECK_NAMES := flat-timing ir-split check-scan-top cell-reports
.PHONY: $(addprefix r14-,$(R14_CHECK_NAMES)) $(addprefix r14-1100-,$(R14_CHECK_NAMES)) \
	r14-cell-classes r14-1100-cell-classes r14-pin-order-check r14-1100-pin-order-check r14-fourstate \
	r14-pictures

# Flat timing, IR split, scan shift through the top's reordered chains, cell reports
$(addprefix r14-,$(R14_CHECK_NAMES)): r14-%:
	$(MAKE) --no-print-directory $(R14_CHECK_VARS) eco-$*

$(addprefix r14-1100-,$(R14_CHECK_NAMES)): r14-1100-%:
	$(MAKE) --no-print-directory $(R14G_CHECK_VARS) eco-$*

# Standard cells of the top by origin
r14-cell-classes r14-1100-cell-classes: r14-%cell-classes:
	@checks=$(if $*,$(R14G_CHECKS),$(R14_CHECKS)); netlist=$(if $*,$(R14G_TOP_BUILD),$(R14_TOP_BUILD))/final/shs_top.v; \
	  mkdir -p $$checks; \
	  $(CELL_CLASSES) $$netlist $(CELL_CLASSES_LEFS) --json $$checks/cell_classes_shs_top.json \
	    > $$checks/cell_classes_shs_top.txt.new || exit 1; \
	  mv $$checks/cell_classes_shs_top.txt.new $$checks/cell_classes_shs_top.txt; \
	  grep -E '^(hold|setup rebuffer|standard cells) +[0-9]' $$checks/cell_classes_shs_top.txt | sed "s/^/shs_top: /"

# Drop-in: the top keeps the edges, order and layers of the pin table
r14-pin-order-check r14-1100-pin-order-check: r14-%pin-order-check:
	python3 scripts/pin_order.py --def $(if $*,$(R14G_TOP_BUILD),$(R14_TOP_BUILD))/final/shs_top.def --level shs_top \
	  --check-order $(PIN_DOCS)/shs_top_pins.csv

# Four-state reset check of the release's RTL
r14-fourstate: $(R14_COPY)/applied
	@rm -rf $(R14_CHECKS)/fourstate && mkdir -p $(R14_CHECKS)/fourstate
	@$(call fourstate_sim,$(R14_CHECKS)/fourstate,$(R14_COPY),SHS_REVISION_2)
	@log=$(R14_CHECKS)/fourstate/sim.log; \
	  $(call check_verdict,r14-fourstate,[ "$$(cat $(R14_CHECKS)/fourstate/status)" = 0 ] \
	    && [ "$$(grep '^FOURSTATE' $$log | tail -n 1)" = "FOURSTATE PASS" ] && $(call sim_error_free,$$log),\
	    every control output of shs_top known after reset in $$log)

# The miss port's free-entry assertion on a bad input: the release's RTL with two of
# the four miss entries never free, on which the bench's stall run must stop on it
R14_ASSERTION_BAD := $(R14_CHECKS)/assertion_bad
R14_ASSERTION_BAD_PATCH := tests/cases/miss_port_two_entries.patch

.PHONY: r14-assertion-bad r14-descriptor-bad
r14-assertion-bad: $(R14_COPY)/applied
	@rm -rf $(R14_ASSERTION_BAD) && mkdir -p $(R14_ASSERTION_BAD)
	@cp -r $(R14_COPY)/rtl $(R14_ASSERTION_BAD)/
	patch -d $(R14_ASSERTION_BAD) -p1 -s --forward --no-backup-if-mismatch < $(R14_ASSERTION_BAD_PATCH)
	@$(call bench_sim,$(R14_ASSERTION_BAD),$(R14_ASSERTION_BAD),SHS_REVISION_2,+test=stall)
	@log=$(R14_ASSERTION_BAD)/sim.log; grep -m 3 '^BENCH' $$log || true; \
	  $(call check_verdict,r14-assertion-bad,[ "$$(cat $(R14_ASSERTION_BAD)/status)" != 0 ] \
	    && $(call sim_assertion_failed,$$log,shs_top_miss_port.sv,miss port: no free entry for a metadata miss),\
	    the run with two miss entries never free stopped on the free-entry assertion in $$log)

# The directed run of the descriptor rule on its bad input: revision 2 without the
# release's patches, on which a quad that waits at the west port through a descriptor
# write must be caught with the new descriptor
R14_DESCRIPTOR_BAD := $(R14_CHECKS)/descriptor_bad

.PHONY: r14-descriptor-bad
r14-descriptor-bad: $(R2_COPY)/applied
	@rm -rf $(R14_DESCRIPTOR_BAD) && mkdir -p $(R14_DESCRIPTOR_BAD)
	@$(call bench_sim,$(R14_DESCRIPTOR_BAD),$(R2_COPY),SHS_REVISION_2,+test=descriptor_wait)
	@log=$(R14_DESCRIPTOR_BAD)/sim.log; grep -m 2 '^BENCH FAIL' $$log || true; \
	  failures=$$(grep -c '^BENCH FAIL: tag .* before the address phase of the descriptor write .* must use the old descriptor' $$log); \
	  $(call check_verdict,r14-descriptor-bad,[ "$$(cat $(R14_DESCRIPTOR_BAD)/status)" != 0 ] && [ $$failures -eq 4 ],\
	    revision 2 returned the new descriptor for $$failures quads that waited at the west port in $$log)

# Small copies of the tops' pictures for the documents
r14-pictures:
	@for file in $(R14_TOP_BUILD)/shs_top_route.png $(R14G_TOP_BUILD)/shs_top_route.png; do \
	  test -s $$file || { echo "r14-pictures: $$file is missing; make r14-layout draws it"; exit 1; }; done
	convert $(R14_TOP_BUILD)/shs_top_route.png -resize 640x doc/images/shs_top_r14.png
	convert $(R14G_TOP_BUILD)/shs_top_route.png -resize 640x doc/images/shs_top_r14_1100.png
