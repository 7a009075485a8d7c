# Standard cells of the frozen routed levels by origin
# The netlists are read as they stand and checked against their checksums first, so
# that the baseline never starts a layout run.

CELL_CLASSES := python3 scripts/cell_classes.py
CELL_CLASSES_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
CELL_CLASSES_LEFS := $(foreach vt,R L SL,--lef $(CELL_CLASSES_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_CLASSES_LEVELS := shs_part shs_top
CELL_CLASSES_SUMS ?= runs/frozen.sha256

.PHONY: cell-classes-baseline cell-classes-bad

cell-classes-baseline:
	@mkdir -p $(BUILD)/checks
	grep -E ' (shs_part/final/shs_part|shs_top/final/shs_top)\.v$$' $(CELL_CLASSES_SUMS) | (cd $(BUILD) && sha256sum --strict -c -)
	@for level in $(CELL_CLASSES_LEVELS); do \
	  $(CELL_CLASSES) $(BUILD)/$$level/final/$$level.v $(CELL_CLASSES_LEFS) --json $(BUILD)/checks/cell_classes_$$level.json \
	    > $(BUILD)/checks/cell_classes_$$level.txt.new; \
	  mv $(BUILD)/checks/cell_classes_$$level.txt.new $(BUILD)/checks/cell_classes_$$level.txt; \
	  grep -E '^(hold|setup rebuffer|standard cells) +[0-9]' $(BUILD)/checks/cell_classes_$$level.txt | sed "s/^/$$level: /"; \
	done

# The bad netlist must fail on its unplaced instance, not on anything else
cell-classes-bad:
	@if message="$$($(CELL_CLASSES) tests/cases/cell_classes_bad.v $(CELL_CLASSES_LEFS) 2>&1)"; then \
	  echo "cell-classes-bad: the bad netlist passed"; exit 1; fi; \
	  if ! grep -q 'instance spare_buffer .* has no class' <<< "$$message"; then \
	  echo "$$message"; echo "cell-classes-bad: the bad netlist failed for another reason"; exit 1; fi; \
	  echo "cell-classes-bad: the bad netlist failed as expected ($$message)"
