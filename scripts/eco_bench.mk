# ECO BENCH
# Every run of the patched bench on the patched RTL in the simulator. The bad
# case is the row-delete term of review finding E-01 on the patched resolver:
# its resolve run must fail on the bench's masked-set check.
ECO_BENCH_DIR   ?= build/cgm_eco/sim
ECO_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_eco.json"))["bench"]["files"]))')
ECO_BENCH_RUNS  := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design_eco.json"))["bench"]["plusargs"]))')

ECO_BAD_DIR   := build/eco_bench_bad
ECO_BAD_PATCH := tests/cases/eco_row_delete_term.patch
ECO_BAD_RTL   := $(patsubst $(ECO_SRC)/cgm_resolver.sv,$(ECO_BAD_DIR)/cgm_resolver.sv,$(ECO_RTL_FILES))
ECO_BAD_LOG   := $(ECO_BAD_DIR)/sim/test_resolve.log

.PHONY: eco-bench eco-bench-bad
eco-bench: $(ECO_COPIES)
	$(MAKE) --no-print-directory sim RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" \
	  BENCH_RUNS="$(ECO_BENCH_RUNS)" SIM_DIR=$(ECO_BENCH_DIR)

# The run must fail, end in BENCH FAIL and print the masked-set check's own line
eco-bench-bad: $(ECO_COPIES)
	@mkdir -p $(ECO_BAD_DIR)
	@rm -f $(ECO_BAD_LOG)
	@patch --quiet --force --output=- $(ECO_SRC)/cgm_resolver.sv $(ECO_BAD_PATCH) > $(ECO_BAD_DIR)/cgm_resolver.sv \
	  || { echo "FAIL  $(ECO_BAD_PATCH) does not apply to $(ECO_SRC)/cgm_resolver.sv"; exit 1; }
	@status=0; $(MAKE) --no-print-directory sim RTL_FILES="$(ECO_BAD_RTL)" BENCH_FILES="$(ECO_BENCH_FILES)" \
	  BENCH_RUNS=+test=resolve SIM_DIR=$(ECO_BAD_DIR)/sim > $(ECO_BAD_DIR)/sim.txt 2>&1 || status=$$?; \
	grep -m 3 '^MASKED SET ' $(ECO_BAD_LOG); \
	if [ $$status -ne 0 ] && grep -q '^BENCH FAIL$$' $(ECO_BAD_LOG) && grep -q '^MASKED SET ' $(ECO_BAD_LOG); then \
	  echo "eco bench: the row-delete term was rejected by the masked-set check as expected"; \
	else \
	  echo "FAIL  eco bench: the row-delete term was not rejected by the masked-set check (exit $$status, $(ECO_BAD_LOG))"; \
	  exit 1; \
	fi
