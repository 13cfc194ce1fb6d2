# TOOLS
SYNTH    ?= gatesyn
PNR      ?= laypnr
OPENROAD ?= openroad
SIM      ?= poppy
EQUIV    ?= eqcheck
SIGNOFF  ?= signoff
THREADS  ?= 6

# DESIGN
DESIGN_TOP := cgm
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC   := flow/sdc/cgm.sdc

# Empty keeps the default of rtl/cgm.sv
FANIN ?=

# LIBRARIES
# Slow corner. The first file sets the units, so the cells come first and the register file, in ns, last.
# SLVT is offered too, and synthesis prices its leakage, so it goes only where the lane loops need it.
ASAP7_LIB_DIR ?= /opt/orfs/flow/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)) \
              $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
              $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
              $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# SYNTHESIS
SYNTH_DIR     ?= build/cgm/synth
SYNTH_NETLIST := $(SYNTH_DIR)/cgm_synth.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Rewritten only when FANIN, the grade, the file list or the libraries change, so that the netlist follows them
SYNTH_SETTINGS = FANIN=$(FANIN) FLOW_GRADE=$(FLOW_GRADE) $(RTL_FILES) $(SYNTH_LIBS)

$(SYNTH_DIR)/settings: tools-settings-check
	@mkdir -p $(@D)
	@echo '$(SYNTH_SETTINGS)' | cmp -s - $@ || echo '$(SYNTH_SETTINGS)' > $@

.PHONY: tools-settings-check
tools-settings-check:

$(SYNTH_NETLIST): $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl $(SYNTH_DIR)/settings
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl out $(SYNTH_DIR) top $(DESIGN_TOP) fanin '$(FANIN)' threads $(THREADS) \
	  sdc $(FLOW_SDC) libs '$(SYNTH_LIBS)' files '$(RTL_FILES)' > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cgm_synth.area

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder with
# its inputs in in/. Scan outputs are tied low until the chains are stitched, so they leave both designs.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR     ?= build/cgm/equiv
EQUIV_BUDGET  ?= 7200
EQUIV_HINTS   ?= $(SYNTH_DIR)/stages

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN_TOP) $(if $(FANIN),-G FANIN=$(FANIN)) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/reference.findings \
	  -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v scan_out
	$(if $(wildcard $(EQUIV_HINTS)),cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages)
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(realpath $(lib))'))|" \
	    -e "s|@HINTS@|$(if $(wildcard $(EQUIV_HINTS)),'in/stages')|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && start=$$(date +%s) && status=0 && \
	  { $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	  echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt && \
	  tail -5 run.log && exit $$status

comma := ,
space := $() $()

# SIMULATION
# Every run of the bench in design.json, from the sources that sign-off builds, plus the macro model and the
# kit's sequential cells for the clock gate. A run passes on exit 0 with BENCH PASS as its last line.
SIM_DIR     ?= build/cgm/sim
SIM_CELLS   ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MODELS  := model/fakeregfile_128x64.sv
BENCH_TOP   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS  := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(firstword $(RTL_FILES)) $(SIM_MODELS) '-v $(SIM_CELLS)' $(wordlist 2,999,$(RTL_FILES)) \
	  $(BENCH_FILES) > $(SIM_DIR)/sim.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	  status=0; \
	  $(SIM) sim -f $(SIM_DIR)/sim.f --top $(BENCH_TOP) $${run//,/ } +period_ns=$(SIM_PERIOD) \
	    --threads $(THREADS) --cache $(SIM_DIR)/cache > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	    echo "pass  $$run"; \
	  else \
	    echo "FAIL  $$run (exit $$status, $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]

include tools/netsim.mk

# TOOL CHECK
# CI fails at once, with the name, when a tool of the flow is not installed
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(SIGNOFF) $(OPENROAD); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
