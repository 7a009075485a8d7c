# Revision 2 of the specification: an ECO on the frozen RTL, whose change is the patch
# eco/r2/revision2.patch. rtl/ keeps its freeze text; the patch is applied to a copy of
# it, from which both levels are synthesized, and the cells that it adds over revision 1
# are counted. Every other target builds revision 1 from rtl/ itself.

# $(call rtl_copy,NAME,PATCHES): $(BUILD)/rtl_NAME/rtl, a copy of rtl/ with the patches
# applied in order. It is made again when rtl/ or a patch changes in content. The
# copy's files are named from rtl/, so that they can be listed before the copy exists.
FROZEN_RTL := $(sort $(wildcard rtl/lib/*.sv rtl/part/*.sv rtl/top/*.sv))
define rtl_copy
$$(eval $$(call signature,$(BUILD)/rtl_$(1).sig,$(FROZEN_RTL) $(2),copy))
$(BUILD)/rtl_$(1)/applied: $(BUILD)/rtl_$(1).sig
	rm -rf $(BUILD)/rtl_$(1) && mkdir -p $(BUILD)/rtl_$(1) && cp -r rtl $(BUILD)/rtl_$(1)/
	for patch in $(2); do \
	  patch -d $(BUILD)/rtl_$(1) -p1 -s --forward --no-backup-if-mismatch < $$$$patch \
	  || { echo "rtl_copy: $$$$patch does not apply to the copy $(1)"; exit 1; }; done
	@test -z "$$$$(find $(BUILD)/rtl_$(1) -name '*.rej' -o -name '*.orig')" || { echo "rtl_copy: rejects left"; exit 1; }
	touch $$@
$(patsubst rtl/%,$(BUILD)/rtl_$(1)/rtl/%,$(FROZEN_RTL)): $(BUILD)/rtl_$(1)/applied ;
endef

R2_PATCHES := eco/r2/revision2.patch
$(eval $(call rtl_copy,r2,$(R2_PATCHES)))
R2_COPY := $(BUILD)/rtl_r2
# The macro SHS_REVISION_2 selects revision 2's expectations in the bench
# (designs/shs_*_r2.json); the RTL has none, so synthesis and the checks take no macro.
R2_PART_RTL := $(patsubst rtl/%,$(R2_COPY)/rtl/%,$(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv)))
R2_TOP_RTL := $(R2_PART_RTL) $(patsubst rtl/%,$(R2_COPY)/rtl/%,$(sort $(wildcard rtl/top/*.sv)))

.PHONY: rtl-r2
rtl-r2: $(R2_COPY)/applied
R2_PART_NETLIST := $(BUILD)/shs_part_r2/synth/shs_part.v
R2_TOP_NETLIST := $(BUILD)/shs_top_r2/synth/shs_top.v
R1_PART_NETLIST ?= $(BUILD)/shs_part/synth/shs_part.v
R1_TOP_NETLIST ?= $(BUILD)/shs_top/synth/shs_top.v

.PHONY: r2-synth r2-synth-part r2-synth-top r2-cost r2-equivalence r2-equivalence-bad
r2-synth: r2-synth-part r2-synth-top
r2-synth-part: $(R2_PART_NETLIST)
r2-synth-top: $(R2_TOP_NETLIST)

$(eval $(call signature,$(BUILD)/shs_part_r2/synth.sig,$(R2_PART_RTL) constraints/shs_part.sdc $(SYNTH_INPUTS),\
	$(SYNTH_SETTINGS)))
$(eval $(call signature,$(BUILD)/shs_top_r2/synth.sig,$(R2_TOP_RTL) constraints/shs_top.sdc $(SYNTH_INPUTS),\
	$(SYNTH_SETTINGS)))

$(R2_PART_NETLIST): $(BUILD)/shs_part_r2/synth.sig
	$(call synthesize,shs_part,$(@D),$(R2_PART_RTL))

$(R2_TOP_NETLIST): $(BUILD)/shs_top_r2/synth.sig
	$(call synthesize,shs_top,$(@D),$(R2_TOP_RTL))

# Cells of each synthesized level by type (drive strength kept, threshold voltage
# dropped) and by unit, revision 2 less revision 1
R2_COST := $(BUILD)/revision2/cost.txt

# $(call r2_cell_types,NETLIST): count and type of every standard cell instance
r2_cell_types = grep -oE '^  [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' $(1) | sed -E 's/^ +//; s/_ASAP7_75t_[A-Z]+ $$//' | sort | uniq -c

# $(call r2_difference,LEVEL,REV1_NETLIST,REV2_NETLIST): lines of the report for one level
define r2_difference
	$(call r2_cell_types,$(2)) | awk '{print $$2, $$1}' | sort > $(@D)/$(1)_r1.types
	$(call r2_cell_types,$(3)) | awk '{print $$2, $$1}' | sort > $(@D)/$(1)_r2.types
	python3 scripts/cell_report.py $(2) --top $(1) | sed -n 's/^unit //p' | sort > $(@D)/$(1)_r1.units
	python3 scripts/cell_report.py $(3) --top $(1) | sed -n 's/^unit //p' | sort > $(@D)/$(1)_r2.units
	{ join -a1 -a2 -e0 -o 0,1.2,2.2 $(@D)/$(1)_r1.types $(@D)/$(1)_r2.types \
	    | awk -v level=$(1) '{ r1 += $$2; r2 += $$3; if ($$3 != $$2) { added += ($$3 > $$2) ? $$3 - $$2 : 0; \
	        removed += ($$3 < $$2) ? $$2 - $$3 : 0; printf "%s type %-14s %6d %6d %+6d\n", level, $$1, $$2, $$3, $$3 - $$2 } } \
	      END { if (r1 == 0 || r2 == 0) { print level ": no standard cells found"; exit 1 } \
	        printf "%s total %d %d %+d (types that grew: %d cells, that shrank: %d cells)\n", level, r1, r2, r2 - r1, added, removed }'; \
	  join -a1 -a2 -e0 -o 0,1.2,2.2 $(@D)/$(1)_r1.units $(@D)/$(1)_r2.units \
	    | awk -v level=$(1) '$$3 != $$2 { printf "%s unit %-14s %6d %6d %+6d\n", level, $$1, $$2, $$3, $$3 - $$2 }'; \
	} >> $@.new
endef

# Resynthesis moves cells in units that the change does not touch, so the changed
# modules are also synthesized alone, untimed, and counted once for each instance.
R2_UNIT_FILES := rtl/part/shs_part_ref_convert.sv rtl/part/shs_part_compare_lane.sv rtl/top/shs_top_ahb.sv

# $(call r2_unit,LEVEL,MODULE,INSTANCES,FILES): one line of the report for a changed
# module, from the frozen files and from the patched copy's
define r2_unit
	$(call synthesize_unit,$(2),$(@D)/units/$(2)_r1,$(4))
	$(call synthesize_unit,$(2),$(@D)/units/$(2)_r2,$(patsubst rtl/%,$(R2_COPY)/rtl/%,$(4)))
	@r1=$$($(call r2_cell_types,$(@D)/units/$(2)_r1/$(2).v) | awk '{ n += $$1 } END { print n + 0 }'); \
	r2=$$($(call r2_cell_types,$(@D)/units/$(2)_r2/$(2).v) | awk '{ n += $$1 } END { print n + 0 }'); \
	test "$$r1" -gt 0 -a "$$r2" -gt 0 || { echo "$(2): no standard cells found"; exit 1; }; \
	printf '%s alone %-21s %6d %6d %+6d x %d = %+d\n' $(1) $(2) $$r1 $$r2 $$((r2 - r1)) $(3) $$(((r2 - r1) * $(3))) >> $@.new
endef

r2-cost: $(R2_COST)
	cat $<

$(R2_COST): $(R1_PART_NETLIST) $(R1_TOP_NETLIST) $(R2_PART_NETLIST) $(R2_TOP_NETLIST) scripts/cell_report.py \
	$(R2_UNIT_FILES) $(patsubst rtl/%,$(R2_COPY)/rtl/%,$(R2_UNIT_FILES))
	@mkdir -p $(@D)
	@echo "level what name rev1 rev2 difference" > $@.new
	@$(call r2_difference,shs_part,$(R1_PART_NETLIST),$(R2_PART_NETLIST))
	@$(call r2_difference,shs_top,$(R1_TOP_NETLIST),$(R2_TOP_NETLIST))
	$(call r2_unit,shs_part,shs_part_ref_convert,4,rtl/part/shs_part_ref_convert.sv)
	$(call r2_unit,shs_part,shs_part_compare_lane,16,rtl/part/shs_part_compare_lane.sv)
	$(call r2_unit,shs_top,shs_top_ahb,1,rtl/top/shs_top_ahb.sv rtl/lib/shs_sync.sv)
	@mv $@.new $@

# Equivalence of a revision-2 partition netlist (by default its synthesis) with
# revision 2's RTL, and the bad input: revision 1's netlist against the same RTL must fail
R2_EQUIVALENCE_NETLIST ?= $(R2_PART_NETLIST)
R2_EQUIVALENCE_STAGES ?= $(BUILD)/shs_part_r2/synth/stages
R2_EQUIVALENCE ?= $(BUILD)/revision2/equivalence

r2-equivalence: $(R2_EQUIVALENCE_NETLIST) $(R2_PART_NETLIST)
	$(call equivalence,shs_part,$(R2_EQUIVALENCE_NETLIST),$(R2_PART_RTL),$(R2_EQUIVALENCE_STAGES),\
	  $(R2_EQUIVALENCE),fakeram7_64x256)

r2-equivalence-bad: $(R1_PART_NETLIST) $(R2_PART_NETLIST)
	@mkdir -p $(BUILD)/revision2
	@if $(MAKE) --no-print-directory r2-equivalence R2_EQUIVALENCE_NETLIST=$(R1_PART_NETLIST) \
	  R2_EQUIVALENCE_STAGES=$(BUILD)/shs_part/synth/stages R2_EQUIVALENCE=$(BUILD)/revision2/equivalence_bad \
	  > $(BUILD)/revision2/equivalence_bad.log 2>&1; then \
	  tail -n 15 $(BUILD)/revision2/equivalence_bad.log; \
	  echo "r2-equivalence-bad: revision 1's netlist proved equal to revision 2's RTL"; exit 1; fi
	@tail -n 15 $(BUILD)/revision2/equivalence_bad.log
	@echo "r2-equivalence-bad: revision 1's netlist failed against revision 2's RTL as expected"
