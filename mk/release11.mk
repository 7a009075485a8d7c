# Release 1.1: both levels laid out again on the updated kit from the same netlists,
# with the scan chains stitched again on the clock tree and hold repaired on known
# wires. The stages are those of the frozen flow, run in build folders of their own
# with the release's settings, so that release 1.0 keeps building as it was.

R11_PART_BUILD := $(BUILD)/shs_part_r11
R11_TOP_BUILD := $(BUILD)/shs_top_r11
R11_CHECKS := $(BUILD)/checks_r11
R11_KIT := $(abspath $(KIT_BUILD)/asap7)
R11_DONT_USE := $(KIT_BUILD)/dont_use.tcl
R11_PART_SETTINGS ?= flow/part/settings_r11.tcl
R11_TOP_SETTINGS ?= flow/top/settings_r11.tcl
R11_PART_CPUS ?= 8-11
R11_TOP_CPUS ?= 12-14

R11_PART_VARS = PART_BUILD=$(R11_PART_BUILD) PART_NETLIST=$(PART_NETLIST) PART_SETTINGS=$(R11_PART_SETTINGS) \
	PART_SDC=constraints/shs_part_r11.sdc PLATFORM_DIR=$(R11_KIT) PART_KIT_DONT_USE=$(R11_DONT_USE) \
	PART_SIGNED='$(KIT_STAMP) constraints/shs_part.sdc' PART_CPUS=$(R11_PART_CPUS)
# The top's run carries the partition's settings too, since part.mk's rules for the
# views that it reads must be the release's own.
R11_TOP_VARS = $(R11_PART_VARS) TOP_BUILD=$(R11_TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SETTINGS=$(R11_TOP_SETTINGS) \
	PLATFORM_DIR=$(R11_KIT) PART_VIEWS=$(R11_PART_BUILD)/views PART_GDS=$(R11_PART_BUILD)/final/shs_part.gds \
	TOP_KIT_DONT_USE=$(R11_DONT_USE) TOP_SIGNED='$(KIT_STAMP) doc/pins/shs_top_pins.csv' TOP_CPUS=$(R11_TOP_CPUS)

# Own checks of the release's databases, by the ECO checks' targets pointed at them
R11_CHECK_VARS = ECO_PART_FINAL=$(R11_PART_BUILD)/final ECO_TOP_FINAL=$(R11_TOP_BUILD)/final \
	ECO_PLATFORM_DIR=$(R11_KIT) ECO_PART_REPORT=$(BUILD)/signoff/shs_part_r11/report.json \
	ECO_TOP_REPORT=$(BUILD)/signoff/shs_top_r11/report.json \
	ECO_SCAN_PART_CHAINS=$(R11_PART_BUILD)/scan_chains_cts.txt \
	ECO_SCAN_TOP_CHAINS=$(R11_TOP_BUILD)/reports/scan_chains_cts.txt \
	ECO_CHECKS_BUILD=$(R11_CHECKS) FLAT_BUILD=$(R11_CHECKS)/flat

.PHONY: r11-part r11-top r11-layout r11-part-check r11-part-check-routed r11-flat-timing r11-ir-split r11-check-scan-part \
	r11-check-scan-top r11-cell-reports r11-cell-classes r11-equivalence

# Layouts
r11-part: $(PART_NETLIST) $(KIT_STAMP)
	$(MAKE) --no-print-directory $(R11_PART_VARS) part-gds part-views part-picture

r11-top: r11-part $(TOP_NETLIST)
	$(MAKE) --no-print-directory $(R11_TOP_VARS) top-flow

r11-layout: r11-top

# Floorplan checks of the placed partition and its routed utilization, 54% within two points
r11-part-check r11-part-check-routed r11-part-check-routed-bad: r11-%:
	$(MAKE) --no-print-directory $(R11_PART_VARS) $*

# Flat timing, IR split, scan shift through the reordered chains, cell reports
r11-flat-timing r11-ir-split r11-check-scan-part r11-check-scan-top r11-cell-reports: r11-%:
	$(MAKE) --no-print-directory $(R11_CHECK_VARS) eco-$*

# Standard cells by origin at each level
r11-cell-classes:
	@mkdir -p $(R11_CHECKS)
	@for level in shs_part shs_top; do \
	  netlist=$(BUILD)/$${level}_r11/final/$$level.v; \
	  $(CELL_CLASSES) $$netlist $(CELL_CLASSES_LEFS) --json $(R11_CHECKS)/cell_classes_$$level.json \
	    > $(R11_CHECKS)/cell_classes_$$level.txt.new || exit 1; \
	  mv $(R11_CHECKS)/cell_classes_$$level.txt.new $(R11_CHECKS)/cell_classes_$$level.txt; \
	  grep -E '^(hold|setup rebuffer|standard cells) +[0-9]' $(R11_CHECKS)/cell_classes_$$level.txt | sed "s/^/$$level: /"; \
	done

# Equivalence of the routed partition, with its chains reordered, against the RTL
$(eval $(call signature,$(R11_CHECKS)/equivalence.sig,$(R11_PART_BUILD)/final/shs_part.v $(PART_NETLIST) \
	$(sort $(wildcard rtl/lib/*.sv rtl/part/*.sv)) \
	$(EQUIVALENCE_INPUTS),$(EQUIVALENCE_SETTINGS)))
$(R11_CHECKS)/equivalence/passed: $(R11_CHECKS)/equivalence.sig
	$(call equivalence,shs_part,$(R11_PART_BUILD)/final/shs_part.v,$(PART_RTL),$(BUILD)/shs_part/synth/stages,$(@D),fakeram7_64x256)
	touch $@

r11-equivalence: $(R11_CHECKS)/equivalence/passed

# Pins: both levels keep the edges, order and layers of release 1.0's tables, wherever
# the smaller outlines put them along their edges
R11_PIN_BAD_DEF := $(R11_CHECKS)/shs_part_swapped_pins.def

.PHONY: r11-pin-order-check r11-pin-order-check-bad
r11-pin-order-check:
	@failed=0; \
	for level in shs_part shs_top; do \
	  python3 scripts/pin_order.py --def $(BUILD)/$${level}_r11/final/$$level.def --level $$level \
	    --check-order $(PIN_DOCS)/$${level}_pins.csv || failed=1; \
	done; \
	test $$failed -eq 0

# Bad input: the first two pins of the partition's north edge trade places, and the
# check must name both
r11-pin-order-check-bad: $(R11_PART_BUILD)/final/shs_part.def
	@mkdir -p $(R11_CHECKS)
	awk '$$1 == "PINS" {pins = 1} $$1 == "END" && $$2 == "PINS" {pins = 0} \
	  pins && $$1 == "-" {pin = $$2} \
	  pins && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") && (pin == "dq_valid" || pin == "dq_tag[0]") {x[pin] = $$4} \
	  {lines[NR] = $$0; names[NR] = pins && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") ? pin : ""} \
	  END {if (!("dq_valid" in x) || !("dq_tag[0]" in x)) exit 1; \
	    for (n = 1; n <= NR; n++) { line = lines[n]; \
	      if (names[n] == "dq_valid") sub(" " x["dq_valid"] " ", " " x["dq_tag[0]"] " ", line); \
	      else if (names[n] == "dq_tag[0]") sub(" " x["dq_tag[0]"] " ", " " x["dq_valid"] " ", line); \
	      print line } }' $< > $(R11_PIN_BAD_DEF)
	@if python3 scripts/pin_order.py --def $(R11_PIN_BAD_DEF) --level shs_part \
	  --check-order $(PIN_DOCS)/shs_part_pins.csv > $(R11_CHECKS)/swapped_pins.txt; then \
	  cat $(R11_CHECKS)/swapped_pins.txt; echo "r11-pin-order-check-bad: the DEF with two pins swapped passed"; exit 1; fi
	@cat $(R11_CHECKS)/swapped_pins.txt
	@grep -q '^  dq_valid: order 1 -> 2' $(R11_CHECKS)/swapped_pins.txt && grep -q '^  dq_tag\[0\]: order 2 -> 1' $(R11_CHECKS)/swapped_pins.txt \
	  || { echo "r11-pin-order-check-bad: the check did not name both pins"; exit 1; }
	@echo "r11-pin-order-check-bad: the DEF with dq_valid and dq_tag[0] swapped failed as expected"

# Small copies of the release's routed pictures and congestion map for the documents
.PHONY: r11-pictures
r11-pictures:
	@for file in $(R11_TOP_BUILD)/shs_top_route.png $(R11_TOP_BUILD)/shs_top_congestion.png $(R11_PART_BUILD)/shs_part.png; do \
	  test -s $$file || { echo "r11-pictures: $$file is missing; make r11-layout draws it"; exit 1; }; done
	convert $(R11_TOP_BUILD)/shs_top_route.png -resize 640x doc/images/shs_top_r11_routed.png
	convert $(R11_TOP_BUILD)/shs_top_congestion.png -resize 640x doc/images/shs_top_r11_congestion.png
	convert $(R11_PART_BUILD)/shs_part.png -resize 600x doc/images/shs_part_r11_routed.png
