# POWER AND STATIC IR DROP
# Activity comes from the simulator on the routed netlist, and power from the layout tool at TT on its own
# extraction of the routed database. The layout is read as it stands, and no layout stage is started from here.
POWER_DIR     ?= $(BUILD)/power$(GRADE_SUFFIX)
IR_DIR        ?= $(BUILD)/ir/virus$(GRADE_SUFFIX)
IR_MAP_DIR    ?= doc
POWER_SIM_DIR ?= build/nsim-power/$(notdir $(BUILD))$(GRADE_SUFFIX)
POWER_NETLIST ?= $(FINAL).v
POWER_INPUTS   = $(FINAL).odb $(POWER_NETLIST)
POWER_FILES    = $(firstword $(RTL_FILES)) $(MACRO_MODEL) $(BENCH_FILES) tests/power_window.sv $(POWER_NETLIST)
POWER_TOPS     = cgm_tb power_window
power_args     = +test=$(1) +period_ns=$(CORE_PERIOD_NS)
POWER_THREADS ?= 4
IDLE_LIMIT    := 15
IR_LIMIT      := 3
IR_SCALE      := 1.25

# $(call power_activity,TEST) finds the start of the test's window in a first run and writes the activity
# from there to the window's end in a second
define power_activity
	@mkdir -p $(POWER_SIM_DIR)/$(1)
	@rm -f $(POWER_SIM_DIR)/$(1)/activity.saif
	@$(call netsim_tops,$(NETSIM_CELLS),$(POWER_FILES),tests,$(POWER_TOPS),$(call power_args,$(1)) +power_probe,$(POWER_SIM_DIR)/$(1)/probe.log) \
	  || { tail -20 $(POWER_SIM_DIR)/$(1)/probe.log; echo "FAIL  $(1) run ended before its power window"; exit 1; }
	@start=$$(sed -n 's/^POWER WINDOW START \([0-9]*\) ps$$/\1/p' $(POWER_SIM_DIR)/$(1)/probe.log); \
	test -n "$$start" || { echo "FAIL  no window start in $(POWER_SIM_DIR)/$(1)/probe.log"; exit 1; }; \
	$(call netsim_activity,$(NETSIM_CELLS),$(POWER_FILES),tests,$(POWER_TOPS),$(call power_args,$(1)),$(POWER_SIM_DIR)/$(1)/sim.log,$(POWER_SIM_DIR)/$(1)/activity.saif,$$start) \
	  || { tail -20 $(POWER_SIM_DIR)/$(1)/sim.log; echo "FAIL  $(1) activity run"; exit 1; }; \
	grep "^POWER WINDOW $(1) from $$start to" $(POWER_SIM_DIR)/$(1)/sim.log \
	  || { echo "FAIL  $(1) window does not start at $$start ps in $(POWER_SIM_DIR)/$(1)/sim.log"; exit 1; }
endef

# $(call power_run,SCRIPT,RUN,FOLDER,ACTIVITY) leaves RUN.txt, RUN.power.rpt and RUN.log in FOLDER
power_run = mkdir -p $(3) && rm -f $(3)/$(2).txt && \
  POWER_RUN=$(2) POWER_DIR=$(3) POWER_ACTIVITY=$(4) POWER_SDC=flow/sdc/cgm$(GRADE_SUFFIX)_func.sdc MACRO_MW=$(MACRO_MW) \
  IR_SCALE=$(IR_SCALE) IR_BUMPS=$(BUILD)/bumps.txt \
  $(PNR) -exit -no_init -threads $(POWER_THREADS) $(1) > $(3)/$(2).log 2>&1

# IDLE AGAINST WORKLOAD
.PHONY: power-ratio power-ratio-bad
power-ratio: $(NETSIM_CELLS)
	$(call need,$(POWER_INPUTS))
	$(call power_activity,idle)
	$(call power_activity,workload)
	@for run in idle workload; do \
	  $(call power_run,scripts/power.tcl,$$run,$(POWER_DIR),$(POWER_SIM_DIR)/$$run/activity.saif) \
	    || { tail -20 $(POWER_DIR)/$$run.log; echo "FAIL  $$run power"; exit 1; }; \
	  grep '^power:' $(POWER_DIR)/$$run.log; \
	done
	python3 scripts/power_ratio.py --idle $(POWER_DIR)/idle.txt --workload $(POWER_DIR)/workload.txt \
	  --limit $(IDLE_LIMIT) --out $(POWER_DIR)/power_ratio.txt

# The workload's figures given as the idle run's must fail the limit, and the workload's activity with
# every other net of the block taken out must stop the power run at its coverage check
power-ratio-bad:
	$(call need,$(POWER_INPUTS) $(POWER_DIR)/workload.txt $(POWER_SIM_DIR)/workload/activity.saif)
	@mkdir -p $(POWER_DIR)/bad
	@status=0; python3 scripts/power_ratio.py --idle $(POWER_DIR)/workload.txt --workload $(POWER_DIR)/workload.txt \
	  --limit $(IDLE_LIMIT) --out $(POWER_DIR)/bad/power_ratio.txt > $(POWER_DIR)/bad/ratio.txt 2>&1 || status=$$?; \
	cat $(POWER_DIR)/bad/ratio.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL idle power is 100.00%' $(POWER_DIR)/bad/ratio.txt; then \
	  echo "pass  power-ratio rejects the workload's figures as idle"; \
	else \
	  echo "FAIL  power-ratio did not reject the workload's figures as idle (exit $$status)"; exit 1; \
	fi
	@awk '/^\(INSTANCE dut$$/ {block = 1} /^\(INSTANCE g_/ {block = 0} block && /^\(.* \(TC [0-9]+\)\)$$/ && ++nets % 2 {next} {print}' \
	  $(POWER_SIM_DIR)/workload/activity.saif > $(POWER_DIR)/bad/half.saif
	@status=0; $(call power_run,scripts/power.tcl,half,$(POWER_DIR)/bad,$(POWER_DIR)/bad/half.saif) || status=$$?; \
	grep '^power:\|under 95%' $(POWER_DIR)/bad/half.log; \
	if [ $$status -ne 0 ] && grep -q 'under 95%' $(POWER_DIR)/bad/half.log && [ ! -e $(POWER_DIR)/bad/half.txt ]; then \
	  echo "pass  the power run rejects an activity file with half the nets"; \
	else \
	  echo "FAIL  the power run did not reject an activity file with half the nets (exit $$status)"; exit 1; \
	fi

# IR MAPS
.PHONY: ir-maps ir-maps-bad
ir-maps: $(NETSIM_CELLS)
	$(call need,$(POWER_INPUTS) $(BUILD)/bumps.txt)
	$(call power_activity,virus)
	@$(call power_run,scripts/ir_drop.tcl,virus,$(IR_DIR),$(POWER_SIM_DIR)/virus/activity.saif) \
	  || { tail -20 $(IR_DIR)/virus.log; echo "FAIL  grid analysis"; exit 1; }
	@grep '^power:\|^ir:\|Worstcase IR drop\|Percentage drop' $(IR_DIR)/virus.log
	@failed=0; rm -f $(IR_DIR)/ir_result.txt; \
	for rail in VDD VSS; do \
	  map=$(IR_DIR)/ir_$$(echo $$rail | tr A-Z a-z).png; \
	  python3 scripts/ir_map.py $(IR_DIR)/$$rail.voltage.csv --rail $$rail --outline $(IR_DIR)/outline.txt \
	    --limit-pct $(IR_LIMIT) --scale $(IR_SCALE) --png $$map >> $(IR_DIR)/ir_result.txt || failed=1; \
	  if [ -s $$map ]; then cp $$map $(IR_MAP_DIR)/; fi; \
	done; \
	cat $(IR_DIR)/ir_result.txt; \
	ls -l $(IR_MAP_DIR)/ir_vdd.png $(IR_MAP_DIR)/ir_vss.png; \
	[ $$failed -eq 0 ]

# A copy of the VDD file with one instance at 0.670 V (4.3%) must fail the limit, and one with a cut line
# must fail as unparsed
ir-maps-bad:
	$(call need,$(IR_DIR)/VDD.voltage.csv $(IR_DIR)/outline.txt)
	@mkdir -p $(IR_DIR)/bad
	@awk -F, -v OFS=, 'NR == 2 {$$6 = "0.670000"} {print}' $(IR_DIR)/VDD.voltage.csv > $(IR_DIR)/bad/deep.csv
	@awk 'NR == 3 {print substr($$0, 1, 20); next} {print}' $(IR_DIR)/VDD.voltage.csv > $(IR_DIR)/bad/cut.csv
	@for case in deep:'^FAIL VDD worst static drop 30.00 mV' cut:'^FAIL .*cut.csv:3: unparsed line'; do \
	  name=$${case%%:*}; expect=$${case#*:}; status=0; \
	  python3 scripts/ir_map.py $(IR_DIR)/bad/$$name.csv --rail VDD --outline $(IR_DIR)/outline.txt \
	    --limit-pct $(IR_LIMIT) > $(IR_DIR)/bad/$$name.txt 2>&1 || status=$$?; \
	  cat $(IR_DIR)/bad/$$name.txt; \
	  if [ $$status -eq 1 ] && grep -q "$$expect" $(IR_DIR)/bad/$$name.txt; then \
	    echo "pass  ir-maps rejects $(IR_DIR)/bad/$$name.csv"; \
	  else \
	    echo "FAIL  ir-maps did not reject $(IR_DIR)/bad/$$name.csv (exit $$status)"; exit 1; \
	  fi; \
	done
