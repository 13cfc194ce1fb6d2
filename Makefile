SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk

# PATHS
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build/cgm
LOGS         := $(BUILD)/logs
NETLIST      ?= $(SYNTH_NETLIST)
FLOW_SDC     ?= flow/sdc/cgm.sdc
MODES        := func shift mbist
REPORTED     := 3_place 4_cts 5_route 6_final 7_eco 8_spares
# The layout that sign-off, the own checks and the hand-off take: the routed
# database after the hold ECO, with the spare cells
FINAL        ?= $(BUILD)/8_spares
export FINAL_ODB = $(FINAL).odb

ECO_SDC      := $(BUILD)/eco/cgm_ideal_inputs.sdc
export PLATFORM_DIR NETLIST FLOW_SDC ECO_SDC
export BUILD_DIR := $(BUILD)

# GRADE
# Synthesis and the layout flow close clk_core at this grade in MHz (900 or
# 1000), which the flow's constraints take from the environment. A layout
# closed at 1,000 MHz serves both grades.
FLOW_GRADE ?= 1000
export FLOW_GRADE

# Every layout run takes eight threads, so that results repeat, and runs alone
PNR_RUN = $(PNR) -exit -no_init -threads 8
.NOTPARALLEL:
SUMMARY = grep -hE '^(outline|floorplan|power|scan|timing|ir|cts|route|finish|eco|spares):'

# STAGE INPUTS
# A stage reruns only when the content of its inputs changes. Its .inputs file
# holds their checksums and is rewritten only when one of them differs.
.PHONY: FORCE
.SECONDARY: $(foreach stage,$(REPORTED),$(foreach mode,$(MODES),$(BUILD)/reports/$(stage)_$(mode).inputs))
define inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON := flow/scripts/common.tcl flow/scripts/libraries.tcl flow/scripts/floorplan_settings.tcl $(BUILD)/flow_grade.txt

$(BUILD)/flow_grade.txt: FORCE
	@mkdir -p $(@D)
	@echo $(FLOW_GRADE) | cmp -s - $@ || echo $(FLOW_GRADE) > $@

$(BUILD)/1_floorplan.inputs: $(NETLIST) $(FLOW_SDC) $(COMMON) flow/scripts/1_floorplan.tcl FORCE
	$(inputs)
$(BUILD)/2_power.inputs: $(BUILD)/1_floorplan.odb $(COMMON) flow/scripts/power_settings.tcl flow/scripts/2_power.tcl FORCE
	$(inputs)
$(BUILD)/3_place.inputs: $(BUILD)/2_power.odb $(FLOW_SDC) $(COMMON) flow/scripts/place_settings.tcl flow/scripts/3_place.tcl FORCE
	$(inputs)
$(BUILD)/4_cts.inputs: $(BUILD)/3_place.odb $(FLOW_SDC) $(COMMON) flow/scripts/place_settings.tcl flow/scripts/cts_settings.tcl flow/scripts/4_cts.tcl FORCE
	$(inputs)
$(BUILD)/5_route.inputs: $(BUILD)/4_cts.odb $(FLOW_SDC) $(COMMON) flow/scripts/place_settings.tcl flow/scripts/route_settings.tcl flow/scripts/5_route.tcl FORCE
	$(inputs)
$(BUILD)/6_final.inputs: $(BUILD)/5_route.odb $(FLOW_SDC) $(COMMON) flow/scripts/finish_settings.tcl flow/scripts/6_finish.tcl FORCE
	$(inputs)
$(BUILD)/7_eco.inputs: $(BUILD)/6_final.odb $(ECO_SDC) $(COMMON) flow/scripts/place_settings.tcl flow/scripts/route_settings.tcl \
  flow/scripts/finish_settings.tcl flow/scripts/eco_settings.tcl flow/scripts/7_eco.tcl FORCE
	$(inputs)
$(BUILD)/8_spares.inputs: $(BUILD)/7_eco.odb $(ECO_SDC) $(COMMON) flow/scripts/place_settings.tcl flow/scripts/route_settings.tcl \
  flow/scripts/finish_settings.tcl flow/scripts/eco_settings.tcl flow/scripts/spare_settings.tcl flow/scripts/patch_repair.tcl \
  flow/scripts/8_spares.tcl FORCE
	$(inputs)

# The ECO repairs against the constraints of the hand-off views: the flow's
# constraints without the inputs' driving cell, so that an input meets hold
# with an ideal transition and the chip's own driver only adds margin
$(ECO_SDC): $(FLOW_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.new
	@if cmp -s $< $@.new; then echo "FAIL  $< sets no driving cell for the ECO to leave out"; rm $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/ir/estimate.inputs: $(BUILD)/3_place.odb $(BUILD)/bumps.txt $(FLOW_SDC) $(COMMON) scripts/ir_estimate.tcl FORCE
	$(inputs)

# LAYOUT STAGES
$(BUILD)/%.odb: $(BUILD)/%.inputs
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/scripts/$*.tcl > $(LOGS)/$*.log 2>&1 || { tail -30 $(LOGS)/$*.log; exit 1; }
	@$(SUMMARY) $(LOGS)/$*.log || true

$(BUILD)/1_floorplan.def: $(BUILD)/1_floorplan.odb
$(BUILD)/3_place.def $(BUILD)/3_place.v: $(BUILD)/3_place.odb
$(BUILD)/bumps.txt: $(BUILD)/2_power.odb

$(BUILD)/6_final.odb: $(BUILD)/6_final.inputs
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/scripts/6_finish.tcl > $(LOGS)/6_final.log 2>&1 || { tail -30 $(LOGS)/6_final.log; exit 1; }
	@$(SUMMARY) $(LOGS)/6_final.log || true

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb
$(BUILD)/7_eco.def $(BUILD)/7_eco.v: $(BUILD)/7_eco.odb
$(BUILD)/8_spares.def $(BUILD)/8_spares.v $(BUILD)/spares/spare_cells.csv: $(BUILD)/8_spares.odb

# GDS
# KLayout streams a routed DEF and puts each library cell's own layout in. The
# register file has no layout and stays an empty cell.
PYTHON_EXE ?= python3
GDS_LIBS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BUILD)/%.gds: $(BUILD)/%.def scripts/merge_gds.py
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(CHECK_VIEWS) $(addprefix --gds ,$(GDS_LIBS)) --empty fakeregfile_128x64 --top cgm --out $@ \
	  > $(LOGS)/$*_gds.log 2>&1 || { tail -20 $(LOGS)/$*_gds.log; exit 1; }
	@cat $(LOGS)/$*_gds.log

# TIMING REPORTS
# One report a mode for each stage, with the mode's own constraints at the flow's grade
MODE_SDC_PREFIX := $(if $(filter 1000,$(FLOW_GRADE)),cgm_1000_,cgm_)
define stage_reports
$(BUILD)/reports/$(1)_%.inputs: $(BUILD)/$(1).odb flow/sdc/$(MODE_SDC_PREFIX)%.sdc $(FLOW_SDC) $(COMMON) flow/scripts/report_timing.tcl FORCE
	$$(inputs)

$(BUILD)/reports/$(1)_%.rpt: $(BUILD)/reports/$(1)_%.inputs
	@mkdir -p $(LOGS)
	STAGE=$(1) MODE=$$* MODE_SDC=flow/sdc/$(MODE_SDC_PREFIX)$$*.sdc $(PNR_RUN) flow/scripts/report_timing.tcl \
	  > $(LOGS)/$(1)_$$*.log 2>&1 || { tail -30 $(LOGS)/$(1)_$$*.log; exit 1; }
	@$(SUMMARY) $(LOGS)/$(1)_$$*.log
endef
$(foreach stage,$(REPORTED),$(eval $(call stage_reports,$(stage))))
stage_timing = $(foreach mode,$(MODES),$(BUILD)/reports/$(1)_$(mode).rpt)

.PHONY: floorplan place
floorplan: $(BUILD)/2_power.odb
place: $(BUILD)/3_place.odb $(call stage_timing,3_place)

.PHONY: cts route finish eco spares
cts: $(BUILD)/4_cts.odb $(call stage_timing,4_cts)
route: $(BUILD)/5_route.odb $(call stage_timing,5_route)
finish: $(BUILD)/6_final.odb $(BUILD)/6_final.def
eco: $(BUILD)/7_eco.odb $(BUILD)/7_eco.def $(call stage_timing,7_eco)
spares: $(BUILD)/8_spares.odb $(BUILD)/8_spares.def $(BUILD)/8_spares.gds $(call stage_timing,8_spares)

# EQUIVALENCE OF THE PLACED NETLIST
# The placed netlist has its scan chains, so scan_en is held at 0 and scan_out
# leaves both designs, as for the synthesized netlist.
.PHONY: equiv-place
equiv-place: $(BUILD)/3_place.v
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/3_place.v EQUIV_DIR=$(BUILD)/equiv-place

# EARLY SIGN-OFF
# Constraints and taps of every mode of both grades on the placed DEF, before the tree
EARLY_DEF ?= $(BUILD)/3_place.def
.PHONY: early
early: $(EARLY_DEF) macro-views synth
	$(SIGNOFF) run signoff/cgm.toml --early $(EARLY_DEF) --out build/signoff-early
	$(SIGNOFF) run signoff/cgm_1000.toml --early $(EARLY_DEF) --out build/signoff-early-1000

# IR ESTIMATE
.PHONY: ir-estimate
ir-estimate: $(BUILD)/ir/estimate.txt

$(BUILD)/ir/estimate.txt: $(BUILD)/ir/estimate.inputs
	@mkdir -p $(LOGS)
	$(PNR_RUN) scripts/ir_estimate.tcl > $(LOGS)/ir_estimate.log 2>&1 || { tail -30 $(LOGS)/ir_estimate.log; exit 1; }
	$(SUMMARY) $(LOGS)/ir_estimate.log > $@
	@cat $@

# FLOORPLAN AND SCAN CHECK
CHECK_VIEWS = --lef '$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef' \
              --lef '$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
              --lef '$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef'

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(BUILD)/3_place.def $(BUILD)/1_floorplan.def
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --floorplan-def $(BUILD)/1_floorplan.def \
	  $(CHECK_VIEWS) --settings 'flow/scripts/*_settings.tcl'

# The bad case must fail on its wrong pin side, its turned macro and its
# routing layers, and the check itself must not break on it
check-floorplan-bad:
	@mkdir -p $(BUILD)/check
	@status=0; python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
	  --floorplan-def tests/cases/bad_floorplan.def $(CHECK_VIEWS) --settings tests/cases/bad_settings.tcl \
	  > $(BUILD)/check/bad_floorplan.txt 2>&1 || status=$$?; \
	cat $(BUILD)/check/bad_floorplan.txt; \
	if [ $$status -ne 1 ]; then echo "bad floorplan: exit $$status, not 1"; exit 1; fi; \
	for item in 'pin sides' 'macro orientation' 'routing layers'; do \
	  grep -q "^FAIL $$item" $(BUILD)/check/bad_floorplan.txt || { echo "bad floorplan: $$item passed"; exit 1; }; \
	done; \
	echo "bad floorplan: rejected as expected"

# FROZEN OUTLINE
# The floorplan must stop when the netlist fills more of the frozen core than the limit, here set
# under the present netlist's utilization
.PHONY: outline-bad
outline-bad: $(NETLIST)
	@mkdir -p $(BUILD)/check/outline_bad
	@status=0; FLOORPLAN_OVERRIDE=tests/cases/low_utilization_limit.tcl BUILD_DIR=$(BUILD)/check/outline_bad \
	  $(PNR_RUN) flow/scripts/1_floorplan.tcl > $(BUILD)/check/outline_bad.log 2>&1 || status=$$?; \
	grep '^outline:\|of the frozen core' $(BUILD)/check/outline_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'of the frozen core, over 50.0%' $(BUILD)/check/outline_bad.log \
	  && [ ! -e $(BUILD)/check/outline_bad/1_floorplan.odb ]; then \
	  echo "outline: a netlist over the limit was stopped as expected"; \
	else \
	  echo "outline: a netlist over the limit was not stopped (exit $$status)"; exit 1; \
	fi

# ECO CONSTRAINTS
# The ECO's copy of the constraints must leave out the inputs' driving cell; a
# flow constraint file that sets none must be rejected
.PHONY: eco-sdc-bad
eco-sdc-bad:
	@mkdir -p $(BUILD)/check
	@status=0; $(MAKE) --no-print-directory FLOW_SDC=tests/cases/no_driving_cell.sdc \
	  ECO_SDC=$(BUILD)/check/eco_bad/cgm_ideal_inputs.sdc $(BUILD)/check/eco_bad/cgm_ideal_inputs.sdc \
	  > $(BUILD)/check/eco_sdc_bad.txt 2>&1 || status=$$?; \
	grep '^FAIL' $(BUILD)/check/eco_sdc_bad.txt; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  tests/cases/no_driving_cell.sdc sets no driving cell' $(BUILD)/check/eco_sdc_bad.txt \
	  && [ ! -e $(BUILD)/check/eco_bad/cgm_ideal_inputs.sdc ]; then \
	  echo "eco: constraints without a driving cell rejected as expected"; \
	else \
	  echo "eco: constraints without a driving cell were not rejected (exit $$status)"; exit 1; \
	fi

# PORT BUFFERS
# The placement stage runs this check too; the bad case is the power grid's
# database, whose ports have no buffers yet, and must be rejected
.PHONY: port-buffers port-buffers-bad
PORT_ODB ?= $(BUILD)/3_place.odb
port-buffers: $(PORT_ODB)
	@mkdir -p $(BUILD)/check
	CHECK_ODB=$< $(PNR_RUN) flow/scripts/check_ports.tcl > $(BUILD)/check/port_buffers.txt 2>&1 \
	  || { tail -5 $(BUILD)/check/port_buffers.txt; exit 1; }
	@grep '^ports:' $(BUILD)/check/port_buffers.txt

port-buffers-bad: $(BUILD)/2_power.odb
	@mkdir -p $(BUILD)/check
	@status=0; CHECK_ODB=$< $(PNR_RUN) flow/scripts/check_ports.tcl > $(BUILD)/check/port_buffers_bad.txt 2>&1 || status=$$?; \
	grep '^ports:' $(BUILD)/check/port_buffers_bad.txt; \
	if [ $$status -eq 0 ] || ! grep -q 'ports without a buffer' $(BUILD)/check/port_buffers_bad.txt; then \
	  echo "port buffers: the unbuffered database was not rejected (exit $$status)"; exit 1; fi; \
	echo "port buffers: unbuffered database rejected as expected"

# UNCONSTRAINED ENDPOINTS
# The placement stage's check must stop on a single unconstrained endpoint as
# on several: the bad case drops the output delays of scan_out[15] alone
UNCONSTRAINED_BAD := $(BUILD)/check/unconstrained_bad

.PHONY: unconstrained-bad
unconstrained-bad: $(BUILD)/3_place.odb
	@mkdir -p $(UNCONSTRAINED_BAD)
	@grep -v 'set_output_delay .*scan_out\[15\]' $(FLOW_SDC) > $(UNCONSTRAINED_BAD)/one_unconstrained.sdc
	@dropped=$$(( $$(wc -l < $(FLOW_SDC)) - $$(wc -l < $(UNCONSTRAINED_BAD)/one_unconstrained.sdc) )); \
	if [ $$dropped -ne 2 ]; then echo "FAIL  the edit dropped $$dropped lines of $(FLOW_SDC), not the two of scan_out[15]"; exit 1; fi
	@status=0; CHECK_ODB=$< CHECK_SDC=$(UNCONSTRAINED_BAD)/one_unconstrained.sdc BUILD_DIR=$(UNCONSTRAINED_BAD) \
	  $(PNR_RUN) flow/scripts/check_unconstrained.tcl > $(UNCONSTRAINED_BAD)/check.log 2>&1 || status=$$?; \
	grep -m 2 'unconstrained endpoint' $(UNCONSTRAINED_BAD)/check.log; \
	if [ $$status -ne 0 ] && grep -q '1 unconstrained endpoint after placement' $(UNCONSTRAINED_BAD)/check.log; then \
	  echo "unconstrained: one endpoint without constraints was stopped as expected"; \
	else \
	  echo "FAIL  unconstrained: one endpoint without constraints was not stopped (exit $$status)"; exit 1; \
	fi

# PICTURE
# The layout tool draws no pictures, so the placed DEF is drawn by openroad
.PHONY: picture
picture: doc/floorplan.png

doc/floorplan.png: $(BUILD)/3_place.def scripts/picture.tcl
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(BUILD)/3_place.def PICTURE=$@ \
	  $(OPENROAD) -exit -no_init -threads 8 scripts/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }

.PHONY: layout-picture
LAYOUT_PICTURE ?= doc/layout.png
# The eco view marks the spare clusters and the ECO's cells
LAYOUT_VIEW    ?= density
layout-picture: $(LAYOUT_PICTURE)

# Macro column, placement density and pins of the final layout, without
# routing. The router's database is of a newer schema than openroad reads, so
# the final DEF is drawn.
$(LAYOUT_PICTURE): $(FINAL).def scripts/picture.tcl
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FINAL).def PICTURE=$@ PICTURE_WIDTH=405 PICTURE_VIEW=$(LAYOUT_VIEW) \
	  PICTURE_SPARES=$(BUILD)/spares/spare_cells.csv \
	  $(OPENROAD) -gui -no_init -threads 4 scripts/picture.tcl > $(LOGS)/layout_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/layout_picture.log; exit 1; }

# MACRO VIEWS
# Sign-off reads the register file's timing without its placeholder power
# tables, so that the specification's 1.8 mW per macro stands alone (DR-12)
MACRO_LIB := $(BUILD)/views/fakeregfile_128x64.lib
.PHONY: macro-views
macro-views: $(MACRO_LIB)

$(MACRO_LIB): $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib scripts/macro_lib_nopower.py
	@mkdir -p $(@D)
	python3 scripts/macro_lib_nopower.py $< $@

# SIGN-OFF
# The whole flow, every check of the sign-off command in each configuration on
# the one layout, then the project's own checks on the final netlist and
# database, each with its bad case. A check with a grade runs at that clock
# (CHECK_GRADE). Every step runs to its verdict even when an earlier one fails,
# and the target fails if any did. SIGNOFF_FLAGS=--record writes the figures
# to runs/signoff.csv. A layout closed at 900 MHz (FLOW_GRADE=900) is signed
# off as cgm alone.
SIGNOFF_FLAGS   ?=
SIGNOFF_CONFIGS ?= cgm $(if $(filter 1000,$(FLOW_GRADE)),cgm_1000)
SIGNOFF_LAYOUT  ?= spares
OWN_CHECKS = outline-bad eco-sdc-bad unconstrained-bad port-buffers port-buffers-bad netlist-checks:$(FLOW_GRADE) \
  netlist-checks-bad:$(FLOW_GRADE) power-ratio:900 $(if $(filter 1000,$(FLOW_GRADE)),power-ratio:1000) \
  power-ratio-bad:$(FLOW_GRADE) ir-maps:$(FLOW_GRADE) ir-maps-bad:$(FLOW_GRADE) \
  handoff:$(FLOW_GRADE) handoff-bad:$(FLOW_GRADE)
SIGNOFF_SUMMARY := build/signoff-summary.txt

.PHONY: signoff
signoff: $(SIGNOFF_LAYOUT) macro-views bench-src
	@failed=; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || failed="$$failed signoff:$$config"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  target=$${check%%:*}; grade=$${check#$$target}; grade=$${grade#:}; \
	  $(MAKE) --no-print-directory $$target FINAL=$(FINAL) CHECK_NETLIST=$(FINAL).v PORT_ODB=$(FINAL).odb \
	    $${grade:+CHECK_GRADE=$$grade} || failed="$$failed $$check"; \
	done; \
	{ echo "commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; \
	  echo "layout $(FINAL)"; \
	  for config in $(SIGNOFF_CONFIGS); do \
	    python3 -c 'import json, sys; print(sys.argv[1], "sign-off verdict:", json.load(open(sys.argv[2]))["verdict"])' \
	      $$config build/signoff/$$config/report.json 2>/dev/null || echo "$$config sign-off: no report"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "failed:$$failed"; else echo "own checks: all passed"; fi; } > $(SIGNOFF_SUMMARY); \
	cat $(SIGNOFF_SUMMARY); \
	[ -z "$$failed" ]

# CI
# The flow through placement stops on a constraint that matches nothing, an
# illegal macro, an unconnected supply or an unconstrained endpoint.
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci-bench ci-flow ci
ci-bench: macro-views bench-src
	$(SIGNOFF) run signoff/cgm.toml --only $(CI_CHECKS) --out build/signoff-ci
	$(SIGNOFF) run signoff/cgm_1000.toml --only lock,design,bench --out build/signoff-ci-1000

ci-flow: place check-floorplan check-floorplan-bad outline-bad eco-sdc-bad port-buffers port-buffers-bad \
  unconstrained-bad

ci: ci-bench ci-flow equiv-place early netlist-checks extra-bench fault-bench-bad

include scripts/checks.mk
include scripts/extra_bench.mk
include scripts/fault_bench.mk
include scripts/bench_src.mk
include tools/power.mk
include scripts/power.mk
include scripts/handoff.mk
