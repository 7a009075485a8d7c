# Release 1.3: the 1.1 GHz grade of both levels, sclk at 909 ps, from revision 2. It is
# a new layout of both levels with release 1.2's settings and spare pool, on the 1.2
# base's outlines, pin order, pin layers and channels, so that it drops in for the
# 1.0 GHz part. Every stage runs in build folders of its own.

R13_PART_BUILD := $(BUILD)/shs_part_1100
R13_TOP_BUILD := $(BUILD)/shs_top_1100
R13_CHECKS := $(BUILD)/checks_1100
R13_KIT := $(abspath $(KIT_BUILD)/asap7)
R13_DONT_USE := $(KIT_BUILD)/dont_use.tcl
R13_PART_SETTINGS ?= flow/part/settings_1100.tcl
R13_TOP_SETTINGS ?= flow/top/settings_1100.tcl
R13_PART_SDC := constraints/shs_part_1100.sdc
R13_PART_LAYOUT_SDC := constraints/shs_part_1100_layout.sdc
R13_TOP_SDC := constraints/shs_top_1100.sdc
R13_PART_CPUS ?= 8-11
R13_TOP_CPUS ?= 12-14

# RTL: revision 2's patch, then the grade's own patches, on one copy of the frozen RTL
R13_PATCHES :=
$(eval $(call rtl_copy,1100,$(R2_PATCHES) $(R13_PATCHES)))
R13_COPY := $(BUILD)/rtl_1100
R13_PART_RTL := $(patsubst rtl/%,$(R13_COPY)/rtl/%,$(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv)))
R13_TOP_RTL := $(R13_PART_RTL) $(patsubst rtl/%,$(R13_COPY)/rtl/%,$(sort $(wildcard rtl/top/*.sv)))

# Synthesis of both levels against the grade's constraints
R13_SYNTH_VTS ?= $(SYNTH_VTS)
R13_PART_NETLIST := $(R13_PART_BUILD)/synth/shs_part.v
R13_TOP_NETLIST := $(R13_TOP_BUILD)/synth/shs_top.v

$(eval $(call signature,$(R13_PART_BUILD)/synth.sig,$(R13_PART_RTL) $(R13_PART_SDC) $(SYNTH_INPUTS),\
	$(SYNTH_SETTINGS) vts=$(R13_SYNTH_VTS)))
$(eval $(call signature,$(R13_TOP_BUILD)/synth.sig,$(R13_TOP_RTL) $(R13_TOP_SDC) $(SYNTH_INPUTS),\
	$(SYNTH_SETTINGS) vts=$(R13_SYNTH_VTS)))

$(R13_PART_NETLIST): $(R13_PART_BUILD)/synth.sig
	$(call synthesize,shs_part,$(@D),$(R13_PART_RTL),,$(R13_PART_SDC),$(R13_SYNTH_VTS))

$(R13_TOP_NETLIST): $(R13_TOP_BUILD)/synth.sig
	$(call synthesize,shs_top,$(@D),$(R13_TOP_RTL),,$(R13_TOP_SDC),$(R13_SYNTH_VTS))

.PHONY: r13-rtl r13-synth
r13-rtl: $(R13_COPY)/applied
r13-synth: $(R13_PART_NETLIST) $(R13_TOP_NETLIST)
	@for netlist in $^; do python3 scripts/cell_report.py $$netlist --top $$(basename $$netlist .v) | sed -n 1p; done

# Every stage signs the whole settings file, both constraint files and the spare scripts.
R13_PART_VARS = PART_BUILD=$(R13_PART_BUILD) PART_NETLIST=$(R13_PART_NETLIST) PART_SETTINGS=$(R13_PART_SETTINGS) \
	PART_SDC=$(R13_PART_LAYOUT_SDC) PLATFORM_DIR=$(R13_KIT) PART_KIT_DONT_USE=$(R13_DONT_USE) \
	PART_SIGNED='$(KIT_STAMP) $(R13_PART_SDC) $(R13_PART_SETTINGS) $(SPARE_FLOW)' PART_CPUS=$(R13_PART_CPUS)
R13_TOP_VARS = $(R13_PART_VARS) TOP_BUILD=$(R13_TOP_BUILD) TOP_NETLIST=$(R13_TOP_NETLIST) TOP_SETTINGS=$(R13_TOP_SETTINGS) \
	TOP_SDC=$(R13_TOP_SDC) PLATFORM_DIR=$(R13_KIT) PART_VIEWS=$(R13_PART_BUILD)/views \
	PART_GDS=$(R13_PART_BUILD)/final/shs_part.gds TOP_KIT_DONT_USE=$(R13_DONT_USE) \
	TOP_SIGNED='$(KIT_STAMP) doc/pins/shs_top_pins.csv $(R13_TOP_SETTINGS) $(SPARE_FLOW)' TOP_CPUS=$(R13_TOP_CPUS)

.PHONY: r13-part r13-top r13-layout r13-part-place r13-top-place r13-part-spares r13-top-spares

# Layouts
r13-part-place: $(R13_PART_NETLIST) $(KIT_STAMP)
	$(MAKE) --no-print-directory $(R13_PART_VARS) part-place $(R13_PART_BUILD)/reports/spares_5_place.txt

r13-part: $(R13_PART_NETLIST) $(KIT_STAMP)
	$(MAKE) --no-print-directory $(R13_PART_VARS) part-gds part-views part-picture r13-part-spares

r13-top-place: $(R13_TOP_NETLIST) $(KIT_STAMP)
	$(MAKE) --no-print-directory $(R13_TOP_VARS) $(R13_TOP_BUILD)/5_place.odb $(R13_TOP_BUILD)/reports/spares_5_place.txt

r13-top: r13-part $(R13_TOP_NETLIST)
	$(MAKE) --no-print-directory $(R13_TOP_VARS) top-flow r13-top-spares

r13-layout: r13-top

# Spares kept by every stage, as in release 1.2
$(foreach stage,$(R12_PART_STAGES),$(eval $(call spare_stage_check,$(R13_PART_BUILD),$(stage),$(R13_PART_BUILD)/$(stage).def,$(R13_PART_BUILD)/$(stage).odb)))
$(foreach stage,$(R12_TOP_STAGES),$(eval $(call spare_stage_check,$(R13_TOP_BUILD),$(stage),$(R13_TOP_BUILD)/$(stage).def,$(R13_TOP_BUILD)/$(stage).odb)))
$(eval $(call spare_stage_check,$(R13_PART_BUILD),final,$(R13_PART_BUILD)/final/shs_part.def,$(R13_PART_BUILD)/final/shs_part.def))
$(eval $(call spare_stage_check,$(R13_TOP_BUILD),final,$(R13_TOP_BUILD)/final/shs_top.def,$(R13_TOP_BUILD)/final/shs_top.def))

$(R13_PART_BUILD)/6_cts.odb: | $(R13_PART_BUILD)/reports/spares_5_place.txt
$(R13_PART_BUILD)/7_groute.odb: | $(R13_PART_BUILD)/reports/spares_6_cts.txt
$(R13_PART_BUILD)/8_route.odb: | $(R13_PART_BUILD)/reports/spares_7_groute.txt
$(R13_PART_BUILD)/8_eco.odb: | $(R13_PART_BUILD)/reports/spares_8_route.txt
$(R13_PART_BUILD)/final/shs_part.def: | $(R13_PART_BUILD)/reports/spares_8_eco.txt
$(R13_PART_BUILD)/final/shs_part.gds $(R13_PART_BUILD)/sig/views: | $(R13_PART_BUILD)/reports/spares_final.txt
$(R13_TOP_BUILD)/6_cts.odb: | $(R13_TOP_BUILD)/reports/spares_5_place.txt
$(R13_TOP_BUILD)/7_groute.odb: | $(R13_TOP_BUILD)/reports/spares_6_cts.txt
$(R13_TOP_BUILD)/8_route.odb: | $(R13_TOP_BUILD)/reports/spares_7_groute.txt
$(R13_TOP_BUILD)/8_eco.odb: | $(R13_TOP_BUILD)/reports/spares_8_route.txt
$(R13_TOP_BUILD)/final/shs_top.def: | $(R13_TOP_BUILD)/reports/spares_8_eco.txt
$(R13_TOP_BUILD)/final/shs_top.gds: | $(R13_TOP_BUILD)/reports/spares_final.txt

$(eval $(call spare_record,$(R13_PART_BUILD),shs_part,$(PART_LEFS),$(R13_PART_CPUS),1.5))
$(eval $(call spare_record,$(R13_TOP_BUILD),shs_top,$(TOP_LEFS),$(R13_TOP_CPUS),4.0))

r13-part-spares: $(R13_PART_BUILD)/reports/spares.rpt $(R13_PART_BUILD)/shs_part_spares.png
r13-top-spares: $(R13_TOP_BUILD)/reports/spares.rpt $(R13_TOP_BUILD)/shs_top_spares.png

# Trial of the ECO reserve (not a release): the grade's floorplan, settings and reserve
# laid out on revision 1's netlist, synthesized at 909 ps, and revision 2 made on that
# layout by release 1.2's metal-only ECO. The reserve holds if the ECO layout meets
# setup at SS at the layout's timer, with the grade's sign-off constraints.
R13_TRIAL_BASE := $(BUILD)/shs_part_1100_trial
R13_TRIAL_ECO := $(BUILD)/shs_part_1100_trial_eco
R13_TRIAL_NETLIST := $(R13_TRIAL_BASE)/synth/shs_part.v
R13_TRIAL_CPUS ?= 4-7

$(eval $(call signature,$(R13_TRIAL_BASE)/synth.sig,$(PART_RTL) $(R13_PART_SDC) $(SYNTH_INPUTS),\
	$(SYNTH_SETTINGS) vts=$(R13_SYNTH_VTS)))
$(R13_TRIAL_NETLIST): $(R13_TRIAL_BASE)/synth.sig
	$(call synthesize,shs_part,$(@D),$(PART_RTL),,$(R13_PART_SDC),$(R13_SYNTH_VTS))

R13_TRIAL_VARS = $(R13_PART_VARS) PART_BUILD=$(R13_TRIAL_BASE) PART_NETLIST=$(R13_TRIAL_NETLIST) PART_CPUS=$(R13_TRIAL_CPUS)

$(foreach stage,$(R12_PART_STAGES),$(eval $(call spare_stage_check,$(R13_TRIAL_BASE),$(stage),$(R13_TRIAL_BASE)/$(stage).def,$(R13_TRIAL_BASE)/$(stage).odb)))
$(eval $(call spare_stage_check,$(R13_TRIAL_BASE),final,$(R13_TRIAL_BASE)/final/shs_part.def,$(R13_TRIAL_BASE)/final/shs_part.def))
$(R13_TRIAL_BASE)/6_cts.odb: | $(R13_TRIAL_BASE)/reports/spares_5_place.txt
$(R13_TRIAL_BASE)/7_groute.odb: | $(R13_TRIAL_BASE)/reports/spares_6_cts.txt
$(R13_TRIAL_BASE)/8_route.odb: | $(R13_TRIAL_BASE)/reports/spares_7_groute.txt
$(R13_TRIAL_BASE)/8_eco.odb: | $(R13_TRIAL_BASE)/reports/spares_8_route.txt
$(R13_TRIAL_BASE)/final/shs_part.def: | $(R13_TRIAL_BASE)/reports/spares_8_eco.txt

# The trial's base layout, then release 1.2's ECO of the partition on it
$(eval $(call eco12_level,shs_part,$(R13_TRIAL_BASE),$(R13_TRIAL_ECO),$(ECO12_PART_LEFS),M2 M6))

R13_TRIAL_TIMING_ENV = PART_FLOW=$(PART_FLOW) PART_SETTINGS=$(R13_PART_SETTINGS) PART_SDC=$(R13_PART_SDC) \
	PLATFORM_DIR=$(ECO12_KIT) KIT_DONT_USE=$(KIT_BUILD)/dont_use.tcl ECO_TIMING_REGISTERS='$(ECO12_PART_REGISTERS)'

# Timing of the trial's base and ECO layout, each from its final database and parasitics
$(foreach kind,base eco,$(eval $(call signature,$(R13_TRIAL_ECO)/sig/timing_$(kind),\
	$(if $(filter base,$(kind)),$(R13_TRIAL_BASE),$(R13_TRIAL_ECO))/final/shs_part.spef eco/r12/timing_part.tcl \
	$(KIT_STAMP) $(R13_PART_SDC) $(PART_FLOW)/setup.tcl $(R13_PART_SETTINGS),$(PNR_VERSION) $(ECO12_PART_REGISTERS))))
$(R13_TRIAL_ECO)/timing/%/slack.rpt: $(R13_TRIAL_ECO)/sig/timing_%
	$(call eco12_run,eco/r12/timing_part.tcl,$(R13_TRIAL_ECO),$(R13_TRIAL_TIMING_ENV) PART_BUILD=$(R13_TRIAL_ECO)/timing/$* \
	  ECO_TIMING_FINAL=$(if $(filter base,$*),$(R13_TRIAL_BASE),$(R13_TRIAL_ECO))/final ECO_TIMING_OUT=$(abspath $(@D)),timing_$*)

.PHONY: r13-trial r13-trial-base r13-trial-timing
r13-trial-base: $(R13_TRIAL_NETLIST) $(KIT_STAMP)
	$(MAKE) --no-print-directory $(R13_TRIAL_VARS) part-final

r13-trial: r13-trial-base
	$(MAKE) --no-print-directory ECO12_CPUS=$(R13_TRIAL_CPUS) $(R13_TRIAL_ECO)/final/shs_part.def
	$(MAKE) --no-print-directory r13-trial-timing

# The trial's verdict: setup at SS, in func, on the ECO layout, and the changed registers'
# worst slack before and after the ECO
r13-trial-timing: $(R13_TRIAL_ECO)/timing/base/slack.rpt $(R13_TRIAL_ECO)/timing/eco/slack.rpt
	@for kind in base eco; do echo "trial $$kind:"; cat $(R13_TRIAL_ECO)/timing/$$kind/slack.rpt; \
	  awk -F'\t' 'NR > 1 && ($$2 < worst || worst == "") {worst = $$2; pin = $$1} END {print "  worst changed register: " pin " " worst " ps"}' \
	    $(R13_TRIAL_ECO)/timing/$$kind/changed_endpoints_ss.tsv; done
	@awk '$$1 == "func" && $$2 == "ss" {if ($$3 < 0) {print "r13-trial: the ECO layout misses setup at SS by " -$$3 " ps"; exit 1} \
	  else {print "r13-trial: the ECO layout meets setup at SS with " $$3 " ps"; found = 1}} END {if (!found) exit 1}' \
	  $(R13_TRIAL_ECO)/timing/eco/slack.rpt

# Own checks of the grade's databases, by the ECO checks' targets pointed at them, with
# the grade's top constraints and IR split
R13_IR_SPLIT := --part-max-pct 0.75 --top-max-pct 2.25 --total-max-pct 3
R13_CHECK_VARS = ECO_PART_FINAL=$(R13_PART_BUILD)/final ECO_TOP_FINAL=$(R13_TOP_BUILD)/final \
	ECO_PLATFORM_DIR=$(R13_KIT) ECO_PART_REPORT=$(BUILD)/signoff/shs_part_1100/report.json \
	ECO_TOP_REPORT=$(BUILD)/signoff/shs_top_1100/report.json \
	ECO_SCAN_PART_CHAINS=$(R13_PART_BUILD)/scan_chains_cts.txt \
	ECO_SCAN_TOP_CHAINS=$(R13_TOP_BUILD)/reports/scan_chains_cts.txt \
	ECO_CHECKS_BUILD=$(R13_CHECKS) FLAT_BUILD=$(R13_CHECKS)/flat ECO_TOP_SDC=$(R13_TOP_SDC) \
	ECO_IR_SPLIT='$(R13_IR_SPLIT)'

.PHONY: r13-spare-check-bad r13-part-check r13-part-check-routed r13-part-check-routed-bad r13-flat-timing r13-ir-split \
	r13-check-scan-part r13-check-scan-top r13-cell-reports r13-cell-classes r13-equivalence \
	r13-pin-order-check r13-pin-order-check-bad r13-pictures

# Floorplan checks of the placed partition and its routed utilization, 54% within two points
r13-part-check r13-part-check-routed r13-part-check-routed-bad: r13-%:
	$(MAKE) --no-print-directory $(R13_PART_VARS) $*

# Flat timing at 909 ps, IR split, scan shift through the reordered chains, cell reports
r13-flat-timing r13-ir-split r13-check-scan-part r13-check-scan-top r13-cell-reports: r13-%:
	$(MAKE) --no-print-directory $(R13_CHECK_VARS) eco-$*

# Standard cells by origin at each level
r13-cell-classes:
	@mkdir -p $(R13_CHECKS)
	@for level in shs_part shs_top; do \
	  netlist=$(BUILD)/$${level}_1100/final/$$level.v; \
	  $(CELL_CLASSES) $$netlist $(CELL_CLASSES_LEFS) --json $(R13_CHECKS)/cell_classes_$$level.json \
	    > $(R13_CHECKS)/cell_classes_$$level.txt.new || exit 1; \
	  mv $(R13_CHECKS)/cell_classes_$$level.txt.new $(R13_CHECKS)/cell_classes_$$level.txt; \
	  grep -E '^(hold|setup rebuffer|standard cells) +[0-9]' $(R13_CHECKS)/cell_classes_$$level.txt | sed "s/^/$$level: /"; \
	done

# Equivalence of the routed partition, with its chains reordered and its spares in,
# against the grade's RTL (revision 2 from the patched copy)
$(eval $(call signature,$(R13_CHECKS)/equivalence.sig,$(R13_PART_BUILD)/final/shs_part.v $(R13_PART_NETLIST) \
	$(R13_PART_RTL) $(EQUIVALENCE_INPUTS),$(EQUIVALENCE_SETTINGS)))
$(R13_CHECKS)/equivalence/passed: $(R13_CHECKS)/equivalence.sig
	$(call equivalence,shs_part,$(R13_PART_BUILD)/final/shs_part.v,$(R13_PART_RTL),$(R13_PART_BUILD)/synth/stages,$(@D),fakeram7_64x256)
	touch $@

r13-equivalence: $(R13_CHECKS)/equivalence/passed

# Drop-in: both levels keep the edges, order and layers of release 1.0's pin tables,
# which the 1.2 base keeps too (sign-off's frozen check holds them to the 1.2 base)
r13-pin-order-check:
	@failed=0; \
	for level in shs_part shs_top; do \
	  python3 scripts/pin_order.py --def $(BUILD)/$${level}_1100/final/$$level.def --level $$level \
	    --check-order $(PIN_DOCS)/$${level}_pins.csv || failed=1; \
	done; \
	test $$failed -eq 0

# Bad input: release 1.1's, two pins of the partition's north edge traded, on the grade's DEF
r13-pin-order-check-bad: $(R13_PART_BUILD)/final/shs_part.def
	$(MAKE) --no-print-directory r11-pin-order-check-bad R11_PART_BUILD=$(R13_PART_BUILD) R11_CHECKS=$(R13_CHECKS)

# Small copies of the grade's pictures for the documents
r13-pictures:
	@for file in $(R13_TOP_BUILD)/shs_top_route.png $(R13_PART_BUILD)/shs_part.png; do \
	  test -s $$file || { echo "r13-pictures: $$file is missing; make r13-layout draws it"; exit 1; }; done
	convert $(R13_PART_BUILD)/shs_part.png -resize 600x doc/images/shs_part_1100.png
	convert $(R13_TOP_BUILD)/shs_top_route.png -resize 640x doc/images/shs_top_1100.png

# Bad input of the spare check, as in release 1.2: the grade's placed partition with one
# spare taken out and another given a banned master, on which the check must name both
R13_SPARE_BAD_DEF := $(R13_CHECKS)/shs_part_spares_bad.def

r13-spare-check-bad: $(R13_PART_BUILD)/reports/spares_5_place.txt
	@mkdir -p $(R13_CHECKS)
	awk '$$1 == "-" && $$2 == "spare_c00_nand2_0" {skip = 1} skip {if ($$NF == ";") skip = 0; next} \
	  $$1 == "-" && $$2 == "spare_c01_inv_0" {$$3 = "INVxp33_ASAP7_75t_SL"} {print}' \
	  $(R13_PART_BUILD)/5_place.def > $(R13_SPARE_BAD_DEF)
	@if $(SPARE_CHECK) --def $(R13_SPARE_BAD_DEF) --spares $(R13_PART_BUILD)/spares/spares.csv \
	  > $(R13_CHECKS)/spares_bad.txt; then \
	  cat $(R13_CHECKS)/spares_bad.txt; echo "r13-spare-check-bad: the DEF with a lost and a banned spare passed"; exit 1; fi
	@cat $(R13_CHECKS)/spares_bad.txt
	@grep -q '^FAIL spare_c00_nand2_0: missing' $(R13_CHECKS)/spares_bad.txt \
	  && grep -q '^FAIL spare_c01_inv_0: INVxp33_ASAP7_75t_SL is banned' $(R13_CHECKS)/spares_bad.txt \
	  || { echo "r13-spare-check-bad: the check did not name both spares"; exit 1; }
	@echo "r13-spare-check-bad: the DEF with a lost and a banned spare failed as expected"


# Power at TT on the workload by kind, from the instance tables of the whole sign-off
# runs of the 1.2 base and of the grade; the total adds the SRAMs' fixed estimates,
# which the tables leave out. Every table must be there, with its header.
R13_POWER_RUNS := shs_part_r12 shs_part_1100 shs_top_r12 shs_top_1100

.PHONY: r13-power
r13-power:
	@printf '%-16s %10s %10s %10s %10s\n' run internal switching leakage cells_mW
	@for run in $(R13_POWER_RUNS); do \
	  table=$(BUILD)/signoff/$$run/power/instances.tsv; \
	  head -n 1 $$table 2>/dev/null | grep -q '^instance	cell	internal_w	switching_w	leakage_w	total_w$$' \
	    || { echo "r13-power: $$table is missing or has another header"; exit 1; }; \
	  awk -F'\t' -v run=$$run 'NR > 1 { if (NF != 6) { bad = 1; exit } i += $$3; s += $$4; l += $$5; t += $$6 } \
	    END { if (bad || NR < 2) { print "r13-power: " run ": unreadable table"; exit 1 } \
	      printf "%-16s %10.3f %10.3f %10.4f %10.3f\n", run, i * 1e3, s * 1e3, l * 1e3, t * 1e3 }' $$table || exit 1; \
	done

# What the grade partition's hold margin costs (a record, not a stage): the routed ECO's
# hold repair run again at release 1.2's 12 ps and at the grade's 18 ps on the routed
# database and its extracted wires, with the hold endpoints under each margin before the
# repair. It writes only reports, under R13_HOLD_WHATIF; the layout is not touched.
R13_HOLD_WHATIF := $(R13_CHECKS)/hold_whatif
R13_HOLD_WHATIF_MARGINS := 12 18
R13_HOLD_WHATIF_CPUS ?= 12-14

.PHONY: r13-hold-whatif
r13-hold-whatif: $(R13_PART_BUILD)/8_eco.odb
	@test -n "$(PNR)" || { echo "r13-hold-whatif: PNR names no router; tools/tools.mk sets it"; exit 1; }
	@rm -rf $(R13_HOLD_WHATIF) && mkdir -p $(R13_HOLD_WHATIF)
	@for margin in $(R13_HOLD_WHATIF_MARGINS); do \
	  PART_FLOW=flow/part PART_SETTINGS=$(R13_PART_SETTINGS) PART_BUILD=$(R13_PART_BUILD) PART_NETLIST=$(R13_PART_NETLIST) \
	  PART_SDC=$(R13_PART_LAYOUT_SDC) PLATFORM_DIR=$(R13_KIT) KIT_DONT_USE=$(R13_DONT_USE) \
	  HOLD_WHATIF_MARGIN=$$margin HOLD_WHATIF_MARGINS='$(subst $(space),$(comma),$(R13_HOLD_WHATIF_MARGINS))' \
	  HOLD_WHATIF_DIR=$(R13_HOLD_WHATIF)/margin_$$margin \
	  taskset -c $(R13_HOLD_WHATIF_CPUS) $(PNR) -exit -no_init flow/part/hold_whatif.tcl \
	    > $(R13_HOLD_WHATIF)/margin_$$margin.log 2>&1 & done; wait
	@python3 scripts/hold_whatif.py $(R13_HOLD_WHATIF) $(R13_HOLD_WHATIF_MARGINS) --power $(BUILD)/signoff/shs_part_1100/power/instances.tsv | tee $(R13_HOLD_WHATIF)/report.txt
