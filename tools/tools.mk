# Flow tools and the recipes that call them

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

SYNTH_THREADS := 2
SYNTH_VTS := LVT RVT
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)
SYNTH_SETTINGS = $(SYNTH_VERSION) threads=$(SYNTH_THREADS) vts=$(SYNTH_VTS)
EQUIVALENCE_SETTINGS = $(EQCHECK_VERSION) $(SYNTH_VERSION)
EQUIVALENCE_INPUTS := tools/equivalence.yaml tools/drop_output.py tools/tools.mk
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk

.PHONY: tools
tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	  $$tool --version | head -n 1; \
	done

# $(call synthesize,LEVEL,OUT_DIR,RTL_FILES[,DEFINES[,SDC[,VTS]]]): SDC and VTS default to
# constraints/LEVEL.sdc and SYNTH_VTS
define synthesize
	rm -rf $(2) && mkdir -p $(2)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VTS='$(or $(6),$(SYNTH_VTS))' SYNTH_DEFINES='$(strip $(4))' SYNTH_SDC='$(5)' \
	  $(SYNTH) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
	  || { tail -n 40 $(2)/synth.log; echo "synthesis of $(1) failed, see $(2)/synth.log"; exit 1; }
	grep -h 'FLOW-040' $(2)/synth.log
endef

# $(call synthesize_unit,MODULE,OUT_DIR,RTL_FILES[,DEFINES]): one module alone, untimed,
# on the SS libraries of SYNTH_VTS, for a count of its cells
SYNTH_UNIT_LIBS = $(foreach vt,$(SYNTH_VTS),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

define synthesize_unit
	rm -rf $(2) && mkdir -p $(2)
	$(SYNTH) --top $(1) $(foreach lib,$(SYNTH_UNIT_LIBS),--lib $(lib)) --threads $(SYNTH_THREADS) --same-polarity \
	  --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' $(foreach define,$(4),-D $(define)) -o $(2)/$(1).v $(3) \
	  > $(2)/synth.log 2>&1 || { tail -n 20 $(2)/synth.log; echo "synthesis of $(1) failed, see $(2)/synth.log"; exit 1; }
endef

# Equivalence of a netlist with scan against the RTL
# Every threshold voltage is read, since repair in the layout may add SLVT buffers.
# The checker refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below. scan_out is taken off
# both sides, since the RTL ties it low and the netlist drives it from the chains.
EQCHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

comma := ,
empty :=
space := $(empty) $(empty)

# $(call equivalence,LEVEL,NETLIST,RTL_FILES,STAGES_DIR,WORK_DIR,MACROS[,DEFINES])
# DEFINES are the RTL's macros, as given to the synthesis of the netlist.
define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	$(SYNTH) ref --top $(1) $(foreach define,$(7),-D $(define)) $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) \
	  $(foreach macro,$(6),--lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib) --remove-port scan_out \
	  --findings $(5)/in/ref.findings -o $(5)/in/ref.v $(3) > $(5)/ref.log 2>&1 \
	  || { tail -n 20 $(5)/ref.log; exit 1; }
	python3 tools/drop_output.py scan_out < $(2) > $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	{ sed 's|@TOP@|$(1)|g' tools/equivalence.yaml; \
	  printf 'liberty_files: [%s]\n' '$(subst $(space),$(comma)$(space),$(strip $(realpath $(EQCHECK_LIBS) $(foreach macro,$(6),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib))))'; } > $(5)/job.yaml
	cd $$(cd $(5) && pwd -P) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; } ; \
	  tail -n 15 eqcheck.out; exit $${status:-0}
endef

# $(call eco_patch,TOP,RTL,OUT,CELLS[,SDC]): an ECO patch synthesized onto the spare mix
# alone, against the SDC's arrivals where one is given
define eco_patch
	@mkdir -p $(dir $(3))
	ECO_KIT=$(abspath $(KIT_BUILD)/asap7) ECO_PATCH_SDC=$(5) $(SYNTH) tools/eco_patch.tcl $(1) $(3) $(subst $(space),$(comma),$(strip $(4))) $(2) > $(basename $(3)).log 2>&1 \
	  || { tail -n 20 $(basename $(3)).log; echo "ECO patch synthesis of $(1) failed"; exit 1; }
	@grep -E '^ +[0-9]+ +[0-9.]+ +cells' $(basename $(3)).cells.txt
endef
