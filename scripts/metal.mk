# EXPIRED DELETE MARKERS AND THE REVISION REGISTER (release 1.3)
# The change stands as a second set of patches in eco/, applied after release
# 1.2's to copies under build/, so that rtl/, tb/ and release 1.2's copies still
# build releases 1.1 and 1.2.
METAL_BUILD := build/cgm_metal
METAL_SRC   := $(METAL_BUILD)/src
METAL_COPIES := $(METAL_SRC)/cgm_resolver.sv $(METAL_SRC)/cgm_ring.sv $(METAL_SRC)/cgm_ref_model.sv $(METAL_SRC)/cgm_tb.sv
METAL_RTL_FILES := $(patsubst $(ECO_SRC)/cgm_resolver.sv,$(METAL_SRC)/cgm_resolver.sv,$(patsubst rtl/cgm_ring.sv,$(METAL_SRC)/cgm_ring.sv,$(ECO_RTL_FILES)))

$(METAL_SRC)/cgm_resolver.sv: $(ECO_SRC)/cgm_resolver.sv eco/metal_resolver.patch
$(METAL_SRC)/cgm_ring.sv: rtl/cgm_ring.sv eco/metal_ring.patch
$(METAL_SRC)/cgm_ref_model.sv: $(ECO_SRC)/cgm_ref_model.sv eco/metal_ref_model.patch
$(METAL_SRC)/cgm_tb.sv: $(ECO_SRC)/cgm_tb.sv eco/metal_tb.patch

# A copy is rewritten only when its content changes, so that synthesis follows content
$(METAL_COPIES):
	@mkdir -p $(@D)
	patch --quiet --force --output=- $(word 1,$^) $(word 2,$^) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: metal-src
metal-src: eco-src $(METAL_COPIES)

# PATCHED SYNTHESIS
# The reference of the metal ECO's equivalence proof, at the grade of the layout
METAL_SYNTH := $(METAL_BUILD)/synth/cgm_synth.v

.PHONY: metal-synth
metal-synth: $(METAL_SRC)/cgm_resolver.sv $(METAL_SRC)/cgm_ring.sv
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_BUILD)/synth RTL_FILES="$(METAL_RTL_FILES)"

# RELEASE 1.2 DATABASE
# The metal ECO starts only from the routed database, DEF and netlist of release 1.2
METAL_START_SUMS := eco/release_1.2.sha256

.PHONY: metal-start-check
metal-start-check: $(BUILD)/8_patch.odb $(BUILD)/8_patch.def $(BUILD)/8_patch.v
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(METAL_START_SUMS)

# NETS OF THE CHANGE
# The expiry compare of each resolver and the ring's read terms, found by
# simulation of release 1.2's netlist
METAL_NETS := $(BUILD)/metal/nets.tcl
export METAL_NETS

$(METAL_NETS): $(BUILD)/8_patch.v scripts/metal_nets.py scripts/eco_covers.py
	@mkdir -p $(@D)
	python3 scripts/metal_nets.py --netlist $< --liberty $(ECO_COVER_LIBS) --out $@.new > $(@D)/nets.log 2>&1 \
	  || { cat $(@D)/nets.log; rm -f $@.new; exit 1; }
	@cat $(@D)/nets.log
	@mv $@.new $@

# The search must fail on release 1.2's netlist with family 2's expiry compare broken
.PHONY: metal-nets-bad
metal-nets-bad: $(BUILD)/8_patch.v
	@mkdir -p $(BUILD)/check/metal_nets_bad
	python3 scripts/edit_netlist.py $< tests/cases/metal_expiry_broken.edit $(BUILD)/check/metal_nets_bad/netlist.v
	@status=0; python3 scripts/metal_nets.py --netlist $(BUILD)/check/metal_nets_bad/netlist.v --liberty $(ECO_COVER_LIBS) \
	  --out $(BUILD)/check/metal_nets_bad/nets.tcl > $(BUILD)/check/metal_nets_bad/nets.log 2>&1 || status=$$?; \
	grep '^FAIL' $(BUILD)/check/metal_nets_bad/nets.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  family 2: no net .* carries the expiry compare' $(BUILD)/check/metal_nets_bad/nets.log; then \
	  echo "metal nets: a broken expiry compare was rejected as expected"; \
	else \
	  echo "metal nets: a broken expiry compare was not rejected (exit $$status)"; exit 1; \
	fi

# METAL STAGE
METAL := $(BUILD)/9_metal

$(BUILD)/9_metal.inputs: $(BUILD)/8_patch.odb $(METAL_NETS) $(ECO_SDC) $(COMMON) flow/scripts/place_settings.tcl \
  flow/scripts/route_settings.tcl flow/scripts/finish_settings.tcl flow/scripts/eco_settings.tcl \
  flow/scripts/patch_settings.tcl flow/scripts/metal_settings.tcl flow/scripts/9_metal.tcl FORCE
	$(inputs)

$(BUILD)/9_metal.odb: | metal-start-check
$(BUILD)/9_metal.def $(BUILD)/9_metal.v: $(BUILD)/9_metal.odb
$(BUILD)/metal/spare_cells.csv $(BUILD)/metal/spare_units.csv: $(BUILD)/9_metal.odb

.PHONY: metal
metal: $(METAL).odb $(METAL).def $(METAL).gds
