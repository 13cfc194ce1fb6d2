# MASK LAYERS
MASKS_BEFORE  ?= $(BUILD)/8_patch.gds
MASKS_AFTER   ?= $(BUILD)/9_metal.gds
MASKS_DIR     ?= $(BUILD)/masks
MASKS_BAD     := $(MASKS_DIR)/bad
# Placement site width of the cell library
MASKS_SITE_UM := 0.054
MASKS_COMPARE  = $(PYTHON_EXE) scripts/gds_layers.py --top cgm --technology $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: masks masks-bad
masks: $(MASKS_BEFORE) $(MASKS_AFTER)
	@mkdir -p $(MASKS_DIR)
	$(MASKS_COMPARE) --before $(MASKS_BEFORE) --after $(MASKS_AFTER) --out $(MASKS_DIR)/layers.csv

# One logic cell of MASKS_BEFORE moved by one site
masks-bad: $(MASKS_BEFORE)
	@mkdir -p $(MASKS_BAD)
	$(PYTHON_EXE) tests/cases/move_cell_gds.py $(MASKS_BEFORE) $(MASKS_BAD)/moved_cell.gds --top cgm --step $(MASKS_SITE_UM)
	@status=0; $(MASKS_COMPARE) --before $(MASKS_BEFORE) --after $(MASKS_BAD)/moved_cell.gds --out $(MASKS_BAD)/layers.csv \
	  > $(MASKS_BAD)/layers.log 2>&1 || status=$$?; \
	cat $(MASKS_BAD)/layers.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  frozen layers differ: [A-Za-z]' $(MASKS_BAD)/layers.log; then \
	  echo "pass  gds_layers.py rejects a logic cell moved by one site"; \
	else \
	  echo "FAIL  gds_layers.py did not reject a logic cell moved by one site (exit $$status, $(MASKS_BAD)/layers.log)"; false; \
	fi
