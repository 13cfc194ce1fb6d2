# METAL ECO BENCH
# Every run of release 1.3's bench on release 1.3's RTL in the simulator. The
# bad cases are a resolver that also drops a marker at the threshold, and the
# row-delete term of review finding E-01 on release 1.3's resolver: the resolve
# run must fail on the bench's masked-set check with each.
METAL_BENCH_DIR   ?= $(METAL_BUILD)/sim
METAL_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_metal.json"))["bench"]["files"]))')
METAL_BENCH_RUNS  := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design_metal.json"))["bench"]["plusargs"]))')

METAL_BAD_DIR     := build/metal_bench_bad
METAL_BAD_CASES   := metal_threshold_kept metal_row_delete_term

.PHONY: metal-bench metal-bench-bad
metal-bench: $(METAL_COPIES)
	$(MAKE) --no-print-directory sim RTL_FILES="$(METAL_RTL_FILES)" BENCH_FILES="$(METAL_BENCH_FILES)" \
	  BENCH_RUNS="$(METAL_BENCH_RUNS)" SIM_DIR=$(METAL_BENCH_DIR)

# Each run must fail, end in BENCH FAIL and print the masked-set check's own line
metal-bench-bad: $(METAL_COPIES)
	@failed=0; \
	for bad in $(METAL_BAD_CASES); do \
	  dir=$(METAL_BAD_DIR)/$$bad; log=$$dir/sim/test_resolve.log; \
	  mkdir -p $$dir; rm -f $$log; \
	  patch --quiet --force --output=- $(METAL_SRC)/cgm_resolver.sv tests/cases/$$bad.patch > $$dir/cgm_resolver.sv \
	    || { echo "FAIL  tests/cases/$$bad.patch does not apply to $(METAL_SRC)/cgm_resolver.sv"; failed=1; continue; }; \
	  status=0; $(MAKE) --no-print-directory sim \
	    RTL_FILES="$(patsubst $(METAL_SRC)/cgm_resolver.sv,$$dir/cgm_resolver.sv,$(METAL_RTL_FILES))" \
	    BENCH_FILES="$(METAL_BENCH_FILES)" BENCH_RUNS=+test=resolve SIM_DIR=$$dir/sim > $$dir/sim.txt 2>&1 || status=$$?; \
	  grep -m 3 '^MASKED SET ' $$log; \
	  if [ $$status -ne 0 ] && grep -q '^BENCH FAIL$$' $$log && grep -q '^MASKED SET ' $$log; then \
	    echo "metal bench: $$bad was rejected by the masked-set check as expected"; \
	  else \
	    echo "FAIL  metal bench: $$bad was not rejected by the masked-set check (exit $$status, $$log)"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
