# COVERED DELETE MARKERS
# The change of release 1.2 stands as patches in eco/. They are applied to
# copies under build/, so that rtl/ and tb/ still build release 1.1.
ECO_BUILD := build/cgm_eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_COPIES := $(ECO_SRC)/cgm_resolver.sv $(ECO_SRC)/cgm_ref_model.sv $(ECO_SRC)/cgm_tb.sv
ECO_RTL_FILES := $(patsubst rtl/cgm_resolver.sv,$(ECO_SRC)/cgm_resolver.sv,$(RTL_FILES))

$(ECO_SRC)/cgm_resolver.sv: rtl/cgm_resolver.sv eco/cgm_resolver.patch
$(ECO_SRC)/cgm_ref_model.sv: tb/cgm_ref_model.sv eco/cgm_ref_model.patch
$(ECO_SRC)/cgm_tb.sv: tb/cgm_tb.sv eco/cgm_tb.patch

# A copy is rewritten only when its content changes, so that synthesis follows content
$(ECO_COPIES):
	@mkdir -p $(@D)
	patch --quiet --force --output=- $(word 1,$^) $(word 2,$^) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco-src
eco-src: $(ECO_COPIES)

# PATCHED SYNTHESIS
# The reference of the ECO's equivalence proof, at the grade of the layout
ECO_SYNTH := $(ECO_BUILD)/synth/cgm_synth.v

.PHONY: eco-synth
eco-synth: $(ECO_SRC)/cgm_resolver.sv
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL_FILES)"

# RELEASE 1.1 DATABASE
# The ECO starts only from the routed database, DEF and netlist of release 1.1
ECO_START_SUMS := eco/release_1.1.sha256

.PHONY: eco-start-check
eco-start-check: $(BUILD)/7_eco.odb $(BUILD)/7_eco.def $(BUILD)/7_eco.v
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(ECO_START_SUMS)

# COVER NETS
ECO_COVER_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))
PATCH_COVERS := $(BUILD)/eco/covers.tcl
export PATCH_COVERS

$(PATCH_COVERS): $(BUILD)/7_eco.v scripts/eco_covers.py
	@mkdir -p $(@D)
	python3 scripts/eco_covers.py --netlist $< --liberty $(ECO_COVER_LIBS) --out $@.new > $(@D)/covers.log 2>&1 \
	  || { cat $(@D)/covers.log; rm -f $@.new; exit 1; }
	@cat $(@D)/covers.log
	@mv $@.new $@

# PATCH STAGE
PATCH := $(BUILD)/8_patch

$(BUILD)/8_patch.inputs: $(BUILD)/7_eco.odb $(PATCH_COVERS) $(ECO_SDC) $(COMMON) flow/scripts/place_settings.tcl \
  flow/scripts/route_settings.tcl flow/scripts/finish_settings.tcl flow/scripts/eco_settings.tcl \
  flow/scripts/patch_settings.tcl flow/scripts/patch_repair.tcl flow/scripts/8_patch.tcl FORCE
	$(inputs)

$(BUILD)/8_patch.odb: | eco-start-check
$(BUILD)/8_patch.def $(BUILD)/8_patch.v: $(BUILD)/8_patch.odb

.PHONY: patch
patch: $(PATCH).odb $(PATCH).def $(PATCH).gds

# ECO CHECKS
# The cover search must fail on release 1.1's netlist with family 0's cell
# cover broken, and the clock nets must keep their wiring through the ECO.
.PHONY: eco-covers-bad clock-wiring clock-wiring-bad
eco-covers-bad: $(BUILD)/7_eco.v
	@mkdir -p $(BUILD)/check/eco_covers_bad
	python3 scripts/edit_netlist.py $< tests/cases/eco_cell_cover_broken.edit $(BUILD)/check/eco_covers_bad/netlist.v
	@status=0; python3 scripts/eco_covers.py --netlist $(BUILD)/check/eco_covers_bad/netlist.v --liberty $(ECO_COVER_LIBS) \
	  --out $(BUILD)/check/eco_covers_bad/covers.tcl > $(BUILD)/check/eco_covers_bad/covers.log 2>&1 || status=$$?; \
	grep '^FAIL' $(BUILD)/check/eco_covers_bad/covers.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  family 0: no net .* carries the cell cover' $(BUILD)/check/eco_covers_bad/covers.log; then \
	  echo "eco covers: a broken cell cover was rejected as expected"; \
	else \
	  echo "eco covers: a broken cell cover was not rejected (exit $$status)"; exit 1; \
	fi

# Each ECO's layout against the database that it starts from
CLOCK_WIRING_BEFORE ?= $(if $(filter %9_metal,$(FINAL)),$(BUILD)/8_patch.def,$(BUILD)/7_eco.def)

clock-wiring: $(CLOCK_WIRING_BEFORE) $(FINAL).def
	python3 scripts/clock_wiring.py --before $(CLOCK_WIRING_BEFORE) --after $(FINAL).def

# The bad case moves one point of the first clock net's wiring by one grid step
clock-wiring-bad: $(FINAL).def
	@mkdir -p $(BUILD)/check
	python3 tests/cases/move_clock_wire.py $< $(BUILD)/check/clock_wiring_bad.def
	@status=0; python3 scripts/clock_wiring.py --before $(CLOCK_WIRING_BEFORE) --after $(BUILD)/check/clock_wiring_bad.def \
	  > $(BUILD)/check/clock_wiring_bad.txt 2>&1 || status=$$?; \
	cat $(BUILD)/check/clock_wiring_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '1 rewired' $(BUILD)/check/clock_wiring_bad.txt; then \
	  echo "clock wiring: a moved clock wire was rejected as expected"; \
	else \
	  echo "clock wiring: a moved clock wire was not rejected (exit $$status)"; exit 1; \
	fi

# PATH CLASSES
# The worst end of each class of path, mode func at SS, before and after the
# ECO at both grades, on the layout tool's own extraction
CLASS_STAGES ?= 7_eco 8_patch 9_metal
CLASS_GRADES ?= 900 1000

.PHONY: path-classes
path-classes: $(foreach stage,$(CLASS_STAGES),$(BUILD)/$(stage).odb)
	@mkdir -p $(LOGS)
	@for stage in $(CLASS_STAGES); do \
	  for grade in $(CLASS_GRADES); do \
	    sdc=flow/sdc/cgm_func.sdc; [ $$grade = 900 ] || sdc=flow/sdc/cgm_$${grade}_func.sdc; \
	    STAGE=$$stage MODE_SDC=$$sdc CLASS_LABEL=$$grade $(PNR_RUN) flow/scripts/path_classes.tcl \
	      > $(LOGS)/classes_$${stage}_$$grade.log 2>&1 || { tail -20 $(LOGS)/classes_$${stage}_$$grade.log; exit 1; }; \
	    grep '^classes:' $(LOGS)/classes_$${stage}_$$grade.log; \
	  done; \
	done
