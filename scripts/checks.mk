# NETLIST CHECKS
PLATFORM_DIR   ?= /opt/orfs/flow/platforms/asap7
BUILD          ?= build/cgm
CHECK_GRADE    ?= $(FLOW_GRADE)
GRADE_SUFFIX   := $(if $(filter 1000,$(CHECK_GRADE)),_1000,)
GRADE_DESIGN   := design$(GRADE_SUFFIX).json
GRADE_LIMITS   := signoff/cgm$(GRADE_SUFFIX).limits.toml
CHECK_DIR      ?= build/nsim$(GRADE_SUFFIX)
CHECK_NETLIST  ?= $(BUILD)/3_place.v
CHECK_DEF      ?= $(CHECK_NETLIST:.v=.def)
XPROP_NETLISTS ?= $(SYNTH_NETLIST) $(CHECK_NETLIST)
MACRO_MODEL    := model/fakeregfile_128x64.sv
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(GRADE_DESIGN)"))["clocks"][0]["period_ns"])')
MACRO_MW       := $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(GRADE_LIMITS)", "rb"))["power"]["macro_mw"]["fakeregfile_128x64"])')
SCAN_PERIOD_NS := 10
SLVT_LIMIT     := 28
PIN_ORDER      ?= $(BUILD)/cgm_pin_order.csv

stem = $(notdir $(basename $(1)))

# A check whose input is missing fails, and the layout stages are never started from here
need = @for file in $(1); do test -s $$file || { echo "FAIL  missing $$file"; exit 1; }; done

# CELL MODELS
# The kit models its RVT cells only. The LVT and SLVT models are renamed copies without the shared primitives.
KIT_MODELS   := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
NETSIM_CELLS := $(foreach flavour,R L SL,$(CHECK_DIR)/cells/$(flavour).v)

$(CHECK_DIR)/cells/R.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	cat $^ > $@

$(CHECK_DIR)/cells/L.v $(CHECK_DIR)/cells/SL.v: $(CHECK_DIR)/cells/%.v: $(CHECK_DIR)/cells/R.v
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< \
	  | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' > $@

# SIMULATION RUNS
# $(call simulate,WORD,FILES,TOP,PLUSARGS,LOG) passes on exit 0 with "WORD PASS" as the last line.
# $(call simulate_bad,WORD,FILES,TOP,PLUSARGS,LOG,TEXT) passes only when the run fails and its log holds TEXT.
simulate = mkdir -p $(dir $(5)) && status=0 && \
  { $(call netsim,$(NETSIM_CELLS),$(2),tests,$(3),$(4),$(5)) || status=$$?; } && \
  { grep -v 'warning\|^ *Time:' $(5) | tail -40 || true; } && \
  if [ $$status -eq 0 ] && [ "$$(tail -1 $(5))" = "$(1) PASS" ]; then \
    echo "pass  $(3) on $(lastword $(2))"; \
  else \
    echo "FAIL  $(3) on $(lastword $(2)) (exit $$status, $(5))"; false; \
  fi

simulate_bad = mkdir -p $(dir $(5)) && status=0 && \
  { $(call netsim,$(NETSIM_CELLS),$(2),tests,$(3),$(4),$(5)) || status=$$?; } && \
  { grep -v 'warning\|^ *Time:' $(5) | tail -40 || true; } && \
  if [ $$status -ne 0 ] && tail -1 $(5) | grep -q '^$(1) FAIL' && grep -q '$(6)' $(5); then \
    echo "pass  $(3) rejects $(lastword $(2)) ($(6))"; \
  else \
    echo "FAIL  $(3) did not reject $(lastword $(2)) as expected (exit $$status, $(5))"; false; \
  fi

# SCAN SHIFT
# Chain lengths and polarities come from the DEF, so an edited netlist is judged against its layout
SCAN_RUN   = $(CHECK_DIR)/scan-$(call stem,$(CHECK_NETLIST))
SCAN_FILES = $(MACRO_MODEL) tests/scan_tb.sv
SCAN_ARGS  = $$(cat $(1)) +period_ns=$(SCAN_PERIOD_NS)

.PHONY: scan-sim scan-sim-bad
scan-sim: $(NETSIM_CELLS)
	$(call need,$(CHECK_NETLIST) $(CHECK_DEF))
	@mkdir -p $(SCAN_RUN)
	python3 scripts/scan_chains.py $(CHECK_DEF) --plusargs $(SCAN_RUN)/chains.txt
	@$(call simulate,SCAN,$(SCAN_FILES) $(CHECK_NETLIST),scan_tb,$(call SCAN_ARGS,$(SCAN_RUN)/chains.txt),$(SCAN_RUN)/sim.log)

scan-sim-bad: $(NETSIM_CELLS)
	$(call need,$(CHECK_NETLIST) $(CHECK_DEF))
	@mkdir -p $(CHECK_DIR)/bad/scan
	python3 scripts/edit_netlist.py $(CHECK_NETLIST) tests/cases/scan_broken_chain.edit $(CHECK_DIR)/bad/scan.v
	python3 scripts/scan_chains.py $(CHECK_DEF) --plusargs $(CHECK_DIR)/bad/scan/chains.txt > /dev/null
	@$(call simulate_bad,SCAN,$(SCAN_FILES) $(CHECK_DIR)/bad/scan.v,scan_tb,$(call SCAN_ARGS,$(CHECK_DIR)/bad/scan/chains.txt),$(CHECK_DIR)/bad/scan/sim.log,SCAN FAIL: 1 of 16 chains)

# FOUR-STATE RESET
XPROP_FILES = $(MACRO_MODEL) tests/xprop_tb.sv
XPROP_ARGS  = +period_ns=$(CORE_PERIOD_NS)

.PHONY: xprop-sim xprop-sim-bad
xprop-sim: $(NETSIM_CELLS)
	$(call need,$(XPROP_NETLISTS))
	@failed=0; \
	$(foreach netlist,$(XPROP_NETLISTS),{ $(call simulate,XPROP,$(XPROP_FILES) $(netlist),xprop_tb,$(XPROP_ARGS),$(CHECK_DIR)/xprop-$(call stem,$(netlist))/sim.log); } || failed=1;) \
	[ $$failed -eq 0 ]

xprop-sim-bad: $(NETSIM_CELLS)
	$(call need,$(CHECK_NETLIST))
	@mkdir -p $(CHECK_DIR)/bad
	python3 scripts/edit_netlist.py $(CHECK_NETLIST) tests/cases/xprop_reset_tied.edit $(CHECK_DIR)/bad/xprop.v
	@$(call simulate_bad,XPROP,$(XPROP_FILES) $(CHECK_DIR)/bad/xprop.v,xprop_tb,$(XPROP_ARGS),$(CHECK_DIR)/bad/xprop/sim.log,fam0_tvalid is x)

# MBIST AND TAP
MBIST_FILES = $(MACRO_MODEL) tests/mbist_tb.sv
MBIST_ARGS  = +period_ns=$(CORE_PERIOD_NS)

.PHONY: mbist-sim mbist-sim-bad
mbist-sim: $(NETSIM_CELLS)
	$(call need,$(CHECK_NETLIST))
	@$(call simulate,MBIST,$(MBIST_FILES) $(CHECK_NETLIST),mbist_tb,$(MBIST_ARGS),$(CHECK_DIR)/mbist-$(call stem,$(CHECK_NETLIST))/sim.log)

# Fail bit 5 is the high half of lane 2, the macro that the case gives a stuck read bit
mbist-sim-bad: $(NETSIM_CELLS)
	$(call need,$(CHECK_NETLIST))
	@mkdir -p $(CHECK_DIR)/bad
	python3 scripts/edit_netlist.py $(CHECK_NETLIST) tests/cases/mbist_stuck_macro.edit $(CHECK_DIR)/bad/mbist.v
	@$(call simulate_bad,MBIST,tests/cases/fakeregfile_128x64_stuck.sv $(MBIST_FILES) $(CHECK_DIR)/bad/mbist.v,mbist_tb,$(MBIST_ARGS),$(CHECK_DIR)/bad/mbist/sim.log,macros 0000100000)

# SLVT SHARE
.PHONY: slvt-share slvt-share-bad
slvt-share:
	$(call need,$(CHECK_NETLIST))
	python3 scripts/slvt_share.py $(CHECK_NETLIST) --limit $(SLVT_LIMIT)

slvt-share-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@status=0; python3 scripts/slvt_share.py tests/cases/slvt_heavy.v --limit $(SLVT_LIMIT) \
	  > $(CHECK_DIR)/bad/slvt.txt 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/bad/slvt.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL SLVT share' $(CHECK_DIR)/bad/slvt.txt; then \
	  echo "pass  slvt-share rejects tests/cases/slvt_heavy.v"; \
	else \
	  echo "FAIL  slvt-share did not reject tests/cases/slvt_heavy.v (exit $$status)"; exit 1; \
	fi

# PIN ORDER
.PHONY: pin-order pin-order-bad
pin-order:
	$(call need,$(CHECK_DEF))
	python3 scripts/pin_order.py $(CHECK_DEF) $(PIN_ORDER)

# The case has two pins on one spot, a pin inside the die and an unplaced pin
pin-order-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@rm -f $(CHECK_DIR)/bad/pins.csv
	@status=0; python3 scripts/pin_order.py tests/cases/bad_pins.def $(CHECK_DIR)/bad/pins.csv \
	  > $(CHECK_DIR)/bad/pins.txt 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/bad/pins.txt; \
	if [ $$status -eq 1 ] && [ ! -e $(CHECK_DIR)/bad/pins.csv ] && \
	   [ "$$(grep -c '^FAIL' $(CHECK_DIR)/bad/pins.txt)" -eq 3 ]; then \
	  echo "pass  pin-order rejects tests/cases/bad_pins.def"; \
	else \
	  echo "FAIL  pin-order did not reject tests/cases/bad_pins.def (exit $$status)"; exit 1; \
	fi

# ALL
.PHONY: netlist-checks netlist-checks-bad
netlist-checks: scan-sim xprop-sim mbist-sim slvt-share pin-order
netlist-checks-bad: scan-sim-bad xprop-sim-bad mbist-sim-bad slvt-share-bad pin-order-bad
